# Spare cells

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/4_global_place.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Collect the row pieces, where clusters may stand
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Move a point to the nearest row, a little inside its ends
proc nearest_row_point {x y} {
  global row_boxes
  set best {}
  set best_distance 1e9
  foreach box $row_boxes {
    lassign $box lx ly ux uy
    set px [expr {min(max($x, $lx + 2.0), $ux - 2.0)}]
    set py [expr {min(max($y, $ly), $uy)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Lay the cluster grid over the core
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $grid_rows}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$core_lx + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_ly + ($j + 0.5) * $pitch_y}]
    set point [nearest_row_point $x $y]
    set duplicate 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1]) < $pitch_x / 3.0} {
        set duplicate 1
      }
    }
    if {!$duplicate} { lappend centres $point }
  }
}
puts [format "spare cells: grid of %d x %d at %.2f x %.2f um, %d clusters after moving off macros" \
  $columns $grid_rows $pitch_x $pitch_y [llength $centres]]

# Add a cluster beside each group of cells that a B0 change reconnects
# A group is given by instance and net names; a net stands for the cell that drives it.
foreach {anchor patterns} $spare_anchors {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend members $inst }
    }
  }
  foreach net [$block getNets] {
    foreach pattern $patterns {
      if {![string match $pattern [$net getName]]} { continue }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend members [$iterm getInst] }
      }
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] == 0} { error "spare cells: no cell of $anchor ($patterns) to stand beside" }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set point [nearest_row_point [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
  lappend centres $point
  puts [format "spare cells: cluster beside %s (%d cells) at %.2f %.2f" $anchor [llength $members] {*}$point]
}

# Find the row point farthest from every cluster
proc farthest_row_point {} {
  global row_boxes centres
  set farthest 0.0
  set worst {}
  foreach box $row_boxes {
    lassign $box lx ly ux uy
    for {set x $lx} {$x <= $ux} {set x [expr {$x + 1.0}]} {
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $ly))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set worst [list $x $ly]
      }
    }
  }
  return [list $farthest $worst]
}

# Add a cluster at the farthest row point until every row point is within reach
# Grid sites that fall on the macros merge where they move off, and on a core barely taller than the SRAMs that
# leaves holes beside them, so each hole gets a cluster of its own.
# The clusters aim the settings' margin inside the reach, for the spread of their cells once legalized.
set reach_aim [expr {$spare_reach - $spare_reach_margin}]
lassign [farthest_row_point] farthest worst
while {$farthest > $reach_aim} {
  lappend centres [nearest_row_point {*}$worst]
  puts [format "spare cells: cluster added at %.2f %.2f, %.2f um from the nearest" {*}[lindex $centres end] $farthest]
  lassign [farthest_row_point] farthest worst
}
puts [format "spare cells: every row point within %.2f um of a cluster" $farthest]

# Size each cluster for the share of instances
set instances 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} { incr instances }
}
set weight 0
foreach {cell count} $spare_mix { incr weight $count }
set per_cluster [expr {int(round($spare_share * $spare_growth * $instances / [llength $centres]))}]

# Share the cells out by weight, largest remainders first
set mix {}
set remainders {}
set given 0
foreach {cell count} $spare_mix {
  set exact [expr {double($count) * $per_cluster / $weight}]
  dict set mix $cell [expr {int($exact)}]
  lappend remainders [list $cell [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $per_cluster} { break }
  dict incr mix [lindex $pair 0]
  incr given
}
puts "spare cells: $instances instances, each cluster holds $mix"

# Find the nets that spare flops hang on
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Make the clusters with their inputs tied low
set spares 0
set index 0
foreach centre $centres {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt] spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {cell count} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${index}_${cell}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
      incr spares
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} { set_dont_touch [$inst getName] }
  }
  incr index
}
global_connect
puts [format "spare cells: %d cells in %d clusters, %.2f %% of %d instances" \
  $spares [llength $centres] [expr {100.0 * $spares / $instances}] $instances]

write_db $layout_dir/5_spare_cells.odb
