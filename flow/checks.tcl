# Stage checks

# Read constraints and stop on any that match nothing
proc read_constraints {path} {
  tee -quiet -variable log [list read_sdc $path]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses] > 0} {
    foreach line $misses { puts "  $line" }
    error "constraints: [llength $misses] warnings in $path, each a constraint that matches nothing or is ignored"
  }
  puts "constraints: $path read clean"
}

# Stop on endpoints that no constraint reaches
# Until the chains are stitched, the scan inputs (SI) float, so -unstitched passes them.
proc check_constrained {args} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  set items {}
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} { continue }
    if {"-unstitched" in $args && [string match "*/SI" $line]} { continue }
    lappend items $line
  }
  if {[llength $items] > 0} {
    foreach item [lrange $items 0 19] { puts "  $item" }
    error "constraints: [llength $items] unconstrained or unclocked items"
  }
  puts "constraints: every endpoint constrained"
}

# Stop on macros that are unplaced, off grid, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] fixed, inside the core, on grid, apart"
}

# Stop on supply pins off their nets and on broken grids
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net" }
      }
    }
  }
  if {$loose > 0} { error "supplies: $loose supply pins unconnected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "supplies: $net grid is broken: $message"
    }
  }
  puts "supplies: every supply pin connected, grids whole"
}
