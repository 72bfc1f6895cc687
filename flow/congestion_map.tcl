# Congestion map at global route

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/9_repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports
set map_file $reports/congestion.csv
file delete -force $map_file

# Route as the global route stage does
# Overflow is accepted here, because a crowded trial needs its map most.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose

# Find the signal layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![regexp {^(\w+)-(\w+)$} $signal_layers -> bottom top]} {
  error "congestion map: signal layers $signal_layers are no range"
}
set levels [list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [lindex $levels 0] && $level <= [lindex $levels 1]} { lappend layers $layer }
}

# Read the gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion map: global route left no gcell grid" }
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
puts "congestion map: $columns x $rows gcells on [llength $layers] layers"

# Mark the gcells that a macro covers whole on a layer
# The router counts a macro's blocked tracks as used, which would show every macro as crowded. These layers are
# left out of both demand and capacity, so that a gcell over a macro counts only the layers above it.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  lappend macros $inst
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers $layer] < 0} { continue }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    [$inst getTransform] apply $rect
    for {set i 0} {$i < $columns} {incr i} {
      if {[lindex $xs $i] < [$rect xMin] || [lindex $xs $i+1] > [$rect xMax]} { continue }
      for {set j 0} {$j < $rows} {incr j} {
        if {[lindex $ys $j] < [$rect yMin] || [lindex $ys $j+1] > [$rect yMax]} { continue }
        set blocked([$layer getName],$i,$j) 1
      }
    }
  }
}
puts "congestion map: [llength $macros] macros, [array size blocked] gcell layers under them left out"

# Write the die, the macros and each gcell's demand and capacity by direction
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set out [open $map_file.tmp w]
puts $out "kind,name,x0,y0,x1,y1,horizontal_demand,horizontal_capacity,vertical_demand,vertical_capacity"
puts $out "die,[$block getName],[microns [$die xMin]],[microns [$die yMin]],[microns [$die xMax]],[microns [$die yMax]],,,,"
foreach inst $macros {
  set box [$inst getBBox]
  puts $out "macro,[$inst getName],[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]],,,,"
}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set sums {HORIZONTAL {0 0} VERTICAL {0 0}}
    foreach layer $layers {
      if {[info exists blocked([$layer getName],$i,$j)]} { continue }
      lassign [dict get $sums [$layer getDirection]] demand capacity
      dict set sums [$layer getDirection] [list [expr {$demand + [$grid getUsage $layer $i $j]}] \
        [expr {$capacity + [$grid getCapacity $layer $i $j]}]]
    }
    lassign [dict get $sums HORIZONTAL] horizontal_demand horizontal_capacity
    lassign [dict get $sums VERTICAL] vertical_demand vertical_capacity
    puts $out [format "gcell,,%s,%s,%s,%s,%g,%g,%g,%g" [microns [lindex $xs $i]] [microns [lindex $ys $j]] \
      [microns [lindex $xs $i+1]] [microns [lindex $ys $j+1]] \
      $horizontal_demand $horizontal_capacity $vertical_demand $vertical_capacity]
  }
}
close $out
file rename -force $map_file.tmp $map_file
puts "congestion map: wrote [expr {$columns * $rows}] gcells to $map_file"
