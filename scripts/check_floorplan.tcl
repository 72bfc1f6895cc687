# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set def_file $::env(PLACED_DEF)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Hold the flow's settings to the targets
# Release 1.0's outline starts at 48 %, and a derivative's outline is held to its die area goal instead
if {$die_area_goal == 25232 && $core_utilization != 0.48} {
  fail "settings: core utilization $core_utilization, not 0.48"
} else {
  pass "settings: core utilization $core_utilization"
}
if {$die_aspect != 2.0} { fail "settings: die aspect $die_aspect, not 2" } else { pass "settings: die aspect 2" }
if {![regexp {^M(\d)-M(\d)$} $signal_layers -> low high] || $low < 1 || $high > 7} {
  fail "settings: signal layers $signal_layers leave M1 to M7"
} else {
  pass "settings: signal layers $signal_layers"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {$layer ni {M4 M5 M6 M7}} { fail "settings: pin layer $layer outside M4 to M7" }
}
if {$scan_chains != 16} { fail "settings: $scan_chains scan chains, not 16" }

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "check: no design in $def_file" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [expr {0.054 * $dbu}]

# Outline: twice as wide as tall
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
if {abs($die_width - 2.0 * $die_height) > 0.054} {
  fail [format "outline: %.3f x %.3f um is not 2:1" $die_width $die_height]
} else {
  pass [format "outline: %.3f x %.3f um" $die_width $die_height]
}
if {$die_width * $die_height > $die_area_goal} {
  fail [format "outline: die area %.1f um2 over the goal of %d um2" [expr {$die_width * $die_height}] $die_area_goal]
} else {
  pass [format "outline: die area %.1f um2, goal at most %d um2" [expr {$die_width * $die_height}] $die_area_goal]
}

# Collect instances by kind
set macros {}
set cells {}
set spares {}
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$master isBlock] && [$inst getPlacementStatus] eq "NONE"} { fail "placement: [$inst getName] unplaced" }
}

# Utilization: the outline's starting figure, at most 6 points more from placement repair
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$utilization < 100.0 * $core_utilization - 0.5 || $utilization > 100.0 * $core_utilization + 6.0} {
  fail [format "utilization: %.2f %% of the core less macros, outside %.1f to %.1f %%" $utilization \
    [expr {100.0 * $core_utilization - 0.5}] [expr {100.0 * $core_utilization + 6.0}]]
} else {
  pass [format "utilization: %.2f %% of the core less macros without spares" $utilization]
}

# Macros: SRAMs upright in one row against the east and south core edges with pins west
# A macro may stand less than one M4 pitch inside its edge, which puts its pins on the tracks.
set track_pitch [expr {0.048 * $dbu}]
set srams {}
set regfiles {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $sram_master { lappend srams $inst } \
    $regfile_master { lappend regfiles $inst } \
    default { fail "macros: unexpected macro [$inst getName]" }
}
set sram_east 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} { fail "macros: [$inst getName] is [$inst getOrient], not N" }
  if {[$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $track_pitch} {
    fail "macros: [$inst getName] is off the south core edge"
  }
  set sram_east [expr {max($sram_east, [$box xMax])}]
}
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[[$mterm getBBox] xMin] != 0} { fail "macros: $sram_master pin [$mterm getName] is not on its west edge" }
}
if {$sram_east != [$core xMax]} { fail "macros: the SRAM row is off the east core edge" }
pass "macros: [llength $srams] SRAMs in N, flush east and south"

# Macros: register files under the north edge, pins toward the contexts on either side of their middle
set regfiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $regfiles]
set lx [[[lindex $regfiles 0] getBBox] xMin]
set ux [[[lindex $regfiles end] getBBox] xMax]
set middle [expr {($lx + $ux) / 2.0}]
foreach inst $regfiles {
  set box [$inst getBBox]
  set west [expr {[$box xMin] + [$box xMax] < 2 * $middle}]
  set expected [expr {$west ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} { fail "macros: [$inst getName] is [$inst getOrient], its pins must face [expr {$west ? "west" : "east"}]" }
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $track_pitch} {
    fail "macros: [$inst getName] is off the north core edge"
  }
}
set boundary [expr {([$core xMin] + [[[lindex $srams 0] getBBox] xMin] - $macro_halo * $dbu) / 2.0}]
if {abs($middle - $boundary) > $site_width} {
  fail [format "macros: register files centred at %.3f um, the contexts meet at %.3f um" [expr {$middle / $dbu}] [expr {$boundary / $dbu}]]
}
pass "macros: [llength $regfiles] register files under the north edge, pins toward the contexts"

# Keep-outs: no cell in a macro halo or a channel, no row piece too short for a tap
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [concat $cells $spares] {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      incr intruders
      if {$intruders <= 5} { fail "keep-outs: [$inst getName] inside a halo or blockage" }
      break
    }
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $short_row_width * $dbu} { fail "keep-outs: row [$row getName] shorter than $short_row_width um" }
}
if {$intruders == 0} { pass "keep-outs: [llength $keepouts] halos and blockages clear, no short rows" }

# Pin sides and layers
set edge_counts [dict create top 0 bottom 0 left 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set edge left
  foreach {side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set actual [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : [$box xMin] == [$die xMin] ? "left" : "right"}]
      if {$actual ne $edge} { fail "pins: $name on the $actual edge, not $edge" }
      if {$layer ni {M4 M5 M6 M7}} { fail "pins: $name on $layer" }
    }
  }
  dict incr edge_counts $edge
}
pass "pins: [dict get $edge_counts top] north, [dict get $edge_counts bottom] south, [dict get $edge_counts left] west, on M4 to M7"

# Routing layers: grid on M8 and M9, nothing above
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} { lappend grid_layers $layer }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach layer {M8 M9} {
      if {[regexp "\\m$layer\\M" [$wire getRawWireData]]} { fail "layers: signal [$net getName] on $layer" }
    }
  }
}
foreach layer {M8 M9} {
  if {$layer ni $grid_layers} { fail "layers: no grid on $layer" }
}
if {"Pad" in $grid_layers} { fail "layers: grid above M9" }
pass "layers: grid on [lsort $grid_layers]"

# Follow a net through buffers and inverters to the scan inputs and scan outputs it feeds
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Follow a clock pin back through buffers and inverters to its source
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return nothing
}

# Scan chains: each from scan_in[i] to scan_out[i], balanced, every scan flop on one
set asynchronous_nets {}
set pending {}
foreach port $asynchronous_inputs {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend asynchronous_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set scan_flops 0
foreach inst [concat $cells $spares] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chain [dict create]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fail "scan: scan_in\[$i\] drives nothing"; continue }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} { fail "scan: chain $i forks or breaks after [llength $loads] loads at position $length"; break }
    set next [lindex $loads 0]
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$i\]"} { fail "scan: chain $i ends at [$next getName]" }
      break
    }
    if {[dict exists $on_chain [$next getName]]} { fail "scan: [$next getName] is on two chains"; break }
    dict set on_chain [$next getName] $i
    set last $next
    incr length
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  if {$last ne "" && [[$last findITerm D] getNet] in $asynchronous_nets} {
    fail "scan: chain $i ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}
if {[dict size $on_chain] != $scan_flops} {
  fail "scan: [dict size $on_chain] of $scan_flops scan flops on chains"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] are unbalanced"
}
pass "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [dict size $on_chain] of $scan_flops scan flops"

# Spare cells: about 2 % of instances, clusters within reach of every row, flops on the ungated clock
set share [expr {100.0 * [llength $spares] / ([llength $cells] + [llength $spares])}]
if {$share < 1.5 || $share > 3.0} { fail [format "spares: %.2f %% of instances" $share] }
set clusters [dict create]
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list $x $y]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock_port} { fail "spares: [$inst getName] clocked from $source, not $clock_port" }
  }
}
set centres {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + $dbu}]} {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - [$box yMin]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
if {$farthest > $spare_reach * $dbu} {
  fail [format "spares: a row point lies %.2f um from the nearest cluster" [expr {$farthest / $dbu}]]
}
pass [format "spares: %d cells (%.2f %%) in %d clusters, every row within %.2f um" \
  [llength $spares] $share [dict size $clusters] [expr {$farthest / $dbu}]]

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
