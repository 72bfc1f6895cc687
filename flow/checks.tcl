# Stage checks

# Read constraints and stop on any that match nothing
proc read_constraints {path} {
  tee -quiet -variable log [list read_sdc $path]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]

  # Pass over STA-1122, which the timer gives when it first times the fast RVT library's XOR2x2 and XNOR2x2. Once
  # the tree is built, the constraints time the design as they are read.
  set misses [lsearch -all -inline -not $misses {*STA-1122*}]
  if {[llength $misses] > 0} {
    foreach line $misses { puts "  $line" }
    error "constraints: [llength $misses] warnings in $path, each a constraint that matches nothing or is ignored"
  }
  puts "constraints: $path read clean"
}

# Stop on endpoints that no constraint reaches
# Until the chains are stitched, the scan inputs (SI) float, so -unstitched passes them.
# Inputs that drive nothing are passed, since once the tree is built the timer lists them as endpoints. So is
# STA-1122 on the fast RVT library, which may come with the first timing.
proc check_constrained {args} {
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unread [$bterm getName]
    }
  }
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  set items {}
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line] || [string match "*STA-1122*" $line] || $line in $unread} {
      continue
    }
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

# Ask repair for more setup slack at the table SRAMs, in this session only
# A pin's uncertainty replaces the clock's, so the clock's is read off a path into the SRAMs and the reserve added.
proc reserve_sram_setup {} {
  global sram_master sram_setup_reserve
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "is_clock"]
  tee -quiet -variable text [list report_checks -path_delay max -to [get_cells -filter "ref_name == $sram_master"]]
  if {![regexp -line {^\s*(-[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "constraints: no clock uncertainty on the paths into $sram_master"
  }
  set_clock_uncertainty -setup [expr {$sram_setup_reserve - $uncertainty}] $clock_pins
  puts "constraints: setup uncertainty [expr {$sram_setup_reserve - $uncertainty}] ps at [llength $clock_pins] SRAM clock pins"
}

# Keep further setup slack on the paths into the registers that a metal-only change lengthens
# Each entry of register_setup_reserve names registers, and each of net_setup_reserve nets whose loads reach
# registers, with the slack in ps that their paths keep above the margin. The SRAMs keep their own reserve.
proc reserve_register_setup {} {
  global register_setup_reserve net_setup_reserve sram_master
  set groups {}
  foreach {pattern reserve} $register_setup_reserve {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} { error "constraints: no register matches $pattern" }
    lappend groups $pattern $cells $reserve
  }
  foreach {pattern reserve} $net_setup_reserve {
    set nets [get_nets $pattern]
    if {[llength $nets] == 0} { error "constraints: no net matches $pattern" }
    set cells [get_cells -of_objects [get_fanout -from $nets -endpoints_only -flat] -filter "ref_name != $sram_master"]
    if {[llength $cells] == 0} { error "constraints: no register behind $pattern" }
    lappend groups "the registers behind $pattern" $cells $reserve
  }
  foreach {name cells reserve} $groups {
    set clock_pins [get_pins -of_objects $cells -filter "is_clock"]
    tee -quiet -variable text [list report_checks -path_delay max -to $cells]
    if {![regexp -line {^\s*(-[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
      error "constraints: no clock uncertainty on the paths into $name"
    }
    set_clock_uncertainty -setup [expr {$reserve - $uncertainty}] $clock_pins
    puts "constraints: setup uncertainty [expr {$reserve - $uncertainty}] ps at [llength $clock_pins] clock pins of $name"
  }
}

# Print a stage's figures: worst slack at each corner, total negative slack, cells and area
proc report_figures {stage} {
  global timing_corners
  set line "$stage:"
  foreach corner $timing_corners {
    foreach {path_delay check} {max setup min hold} {
      tee -quiet -variable text [list report_checks -path_delay $path_delay -scene $corner -format end -group_path_count 1]
      set slacks [regexp -all -inline -line {[-0-9.]+(?= \((?:MET|VIOLATED)\)$)} $text]
      if {[llength $slacks] == 0} { error "$stage: no $check paths at the $corner corner" }
      append line [format " %s %s %.1f," $check $corner [tcl::mathfunc::min {*}$slacks]]
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s TNS setup %s hold %s ps, %d cells, %.1f um2" $line \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    $cells $area]
}
