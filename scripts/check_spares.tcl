# Spare cell check of the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set def_file $::env(SPARE_DEF)
set failures 0

# The requirements ask for about 2 % of the instances, read here as 1.5 to 2.5 %, and a cluster within 15 um.
set share_low 1.5
set share_high 2.5
set reach_limit 15.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc note {message} {
  puts "     $message"
}

proc step {message} {
  puts "check_spares: $message"
}

# Read the routed design
step "reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "check_spares: no design in $def_file" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the list of spares that B0 used, beside the DEF unless SPARE_USED names one
set used_file [file join [file dirname $def_file] spare_cells_used.rst]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_file $::env(SPARE_USED)
  if {![file exists $used_file]} { error "check_spares: no list of used spares at $used_file" }
}
set used_rows {}
if {[file exists $used_file]} {
  set in [open $used_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^(spare_(\d+)_\w+)\s+(\S+)\s+([-0-9.]+),\s*([-0-9.]+)\s+\d+\s} $line -> name cluster master x y]} {
      lappend used_rows [list $name $cluster $master $x $y]
    }
  }
  close $in
  if {[llength $used_rows] == 0} { error "check_spares: no spare cell read from $used_file" }
  step "B0 layout, [llength $used_rows] used spares listed in $used_file"
  note "used: the share counts used and free spares, the mix and the reach judge the free ones alone,"
  note "used: the clock and scan steps judge every spare flop"
} else {
  step "no list of used spares beside the DEF, so every spare is taken as free"
}

# Collect standard cells, spares and flops
# A spare is named spare_<cluster>_<cell>_<k>. Its tie cell (spare_<cluster>_tie) holds no function and is not counted.
set standard_cells 0
set macros {}
set ties 0
set spares [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} { continue }
  incr standard_cells
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_tie$} $name]} {
    incr ties
  } elseif {[regexp {^spare_(\d+)_[A-Za-z0-9]+_\d+$} $name -> cluster]} {
    dict set spares $name [list $inst $cluster 0]
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} { lappend flops $inst }
}

# Mark the used spares, and find those that B0 renamed by master and place
foreach row $used_rows {
  lassign $row name cluster master x y
  if {[dict exists $spares $name]} {
    dict set spares $name [lreplace [dict get $spares $name] 2 2 1]
    continue
  }
  set found ""
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] eq $master && $inst_x == round($x * $dbu) && $inst_y == round($y * $dbu)} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "used: $name ($master at $x, $y) is not in the layout"
    continue
  }
  dict set spares [$found getName] [list $found $cluster 1]
  note "used: $name is [$found getName] in this layout"
}

# Name each spare by its cell type, without the threshold voltage
proc cell_type {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} type
  return $type
}

# Share of instances
step "share of instances"
set spare_count [dict size $spares]
set used_count [llength [lsearch -all -index 2 [dict values $spares] 1]]
set share [expr {100.0 * $spare_count / $standard_cells}]
note "share: spare cells over every standard cell, macros, TAPCELL*, FILLER* and DECAP* left out"
note "share: the $ties spare tie cells count as standard cells but not as spares"
set per_cluster [dict create]
dict for {name entry} $spares {
  dict incr per_cluster [lindex $entry 1]
}
set line {}
foreach cluster [lsort -integer [dict keys $per_cluster]] {
  lappend line "$cluster:[dict get $per_cluster $cluster]"
  if {[llength $line] == 12} {
    note "share: cells by cluster [join $line]"
    set line {}
  }
}
if {[llength $line] > 0} { note "share: cells by cluster [join $line]" }
set message [format "share: %d spare cells (%d used, %d free) in %d clusters, %.2f %% of %d standard cells" \
  $spare_count $used_count [expr {$spare_count - $used_count}] [dict size $per_cluster] $share $standard_cells]
append message [format ", band %.1f to %.1f %%" $share_low $share_high]
if {$share < $share_low || $share > $share_high} { fail $message } else { pass $message }

# Mix of the free spares
step "mix of gates and scan flops"
set types [dict create]
set used_types [dict create]
set free_flops [dict create]
set free_gates 0
set free_scan 0
dict for {name entry} $spares {
  lassign $entry inst cluster used
  set type [cell_type $inst]
  dict incr types $type 0
  dict incr used_types $type 0
  if {$used} {
    dict incr used_types $type
    continue
  }
  dict incr types $type
  if {[string match SDF* $type]} {
    incr free_scan
    dict incr free_flops $cluster
  } else {
    incr free_gates
  }
}
set line {}
foreach type [lsort [dict keys $types]] {
  set text "$type [dict get $types $type]"
  if {[dict get $used_types $type] > 0} { append text " (+[dict get $used_types $type] used)" }
  lappend line $text
}
note "mix: free cells by type [join $line {, }]"
set bare {}
foreach cluster [dict keys $per_cluster] {
  if {![dict exists $free_flops $cluster]} { lappend bare $cluster }
}
if {$free_gates == 0} { fail "mix: no free spare gate" }
if {$free_scan == 0} { fail "mix: no free spare scan flop" }
if {[llength $bare] > 0} { fail "mix: clusters [lsort -integer $bare] hold no free scan flop" }
set gate_types [llength [lsearch -all -not [dict keys $types] SDF*]]
if {$free_gates > 0 && $free_scan > 0 && [llength $bare] == 0} {
  pass "mix: $free_gates free gates of $gate_types types and $free_scan free scan flops, every cluster with free flops"
}

# Follow a clock net back through buffers and inverters to its port
# Returns the port and the number of stages passed, or an empty port and the reason it stopped.
proc clock_source {net} {
  set stages 0
  while {$stages < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $stages] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list "" "[$net getName] has no driver"] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [list "" "gated by [$driver getName] ($master)"] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list "" "driven by [$driver getName] ($master)"] }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq "NULL"} { return [list "" "[$driver getName] has no input net"] }
    incr stages
  }
  return [list "" "more than 64 stages from a port"]
}

# Clock of every spare flop, used or free: an existing leaf on the ungated core clock
# A leaf exists when the A0 tree drives it, so that a metal-only change wires only the flop's data pins. Where every
# functional flop nearby sits behind a clock gate, the tree gives the spares a leaf of their own; such leaves are
# counted, not failed.
step "clock leaves of the spare flops"
set spare_flops {}
dict for {name entry} $spares {
  if {[string match SDF* [cell_type [lindex $entry 0]]]} { lappend spare_flops [lindex $entry 0] }
}
set leaves [dict create]
set spare_leaves [dict create]
set bad_clocks 0
set depths {}
foreach inst $spare_flops {
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "clock: $name has no clock"
    incr bad_clocks
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} [[$load getMaster] getName]] \
      && ![dict exists $spares [$load getName]]} {
      incr others
    }
  }
  lassign [clock_source $net] port detail
  if {$port ne $clock_port} {
    set reason [expr {$port eq "" ? $detail : "reaches port $port"}]
    fail "clock: $name on [$net getName], $reason, not the ungated $clock_port"
    incr bad_clocks
  } elseif {$detail == 0} {
    fail "clock: $name on the $clock_port port net itself, not on a leaf of the tree"
    incr bad_clocks
  } else {
    dict set leaves [$net getName] $others
    if {$others == 0} { dict incr spare_leaves [$net getName] }
    lappend depths $detail
  }
}
if {[llength $spare_flops] == 0} { fail "clock: no spare flop" }
if {$bad_clocks == 0 && [llength $spare_flops] > 0} {
  pass "clock: [llength $spare_flops] spare flops on [dict size $leaves] leaves of the tree\
    ([dict size $spare_leaves] of them with spares alone), [tcl::mathfunc::min {*}$depths] to\
    [tcl::mathfunc::max {*}$depths] buffers from $clock_port and no clock gate"
}

# Follow a net through buffers, inverters and delay cells to the scan inputs and scan outputs it feeds
# Timing repair also drives chain links with clock inverters (CKINVDC), so they are followed like any inverter.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Scan chains: each from scan_in[i] to scan_out[i], with every spare flop on one
step "scan chains"
set on_chain [dict create]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan: scan_in\[$i\] drives nothing"
    lappend lengths -
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan: chain $i forks or breaks after [llength $loads] loads at position $length, short of scan_out\[$i\]"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$i\]"} { fail "scan: chain $i ends at [$next getName]" }
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "scan: chain $i meets [$next getName] a second time"
      break
    }
    dict set on_chain [$next getName] $i
    incr length
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  lappend lengths $length
}
note "scan: chain lengths $lengths"
set off_chain 0
foreach inst $spare_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    fail "scan: spare flop [$inst getName] is on no chain"
  }
}
set scan_flops [llength [lsearch -all -regexp [lmap inst $flops { [$inst getMaster] getName }] {^SDF}]]
if {$off_chain == 0} {
  pass "scan: [llength [lsearch -all -not $lengths -]] chains hold [dict size $on_chain] of $scan_flops scan flops,\
    with all [llength $spare_flops] spare flops"
}

# Place each cluster at the mean centre of its free cells
step "reach of the clusters"
set sums [dict create]
dict for {name entry} $spares {
  lassign $entry inst cluster used
  if {$used} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![dict exists $sums $cluster]} { dict set sums $cluster {0.0 0.0 0} }
  lassign [dict get $sums $cluster] sum_x sum_y count
  dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
set centres {}
dict for {cluster sum} $sums {
  lassign $sum sum_x sum_y count
  lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[llength $centres] == 0} { error "check_spares: no cluster with free cells" }

# Give the distance from a point to the nearest cluster, with that cluster
proc nearest_cluster {x y} {
  global centres
  set best 1e18
  set best_cluster ""
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {($centre_x - $x) ** 2 + ($centre_y - $y) ** 2}]
    if {$distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  return [list [expr {sqrt($best)}] $best_cluster]
}

# Sample the lower and upper edge of every row at most 1 um apart
set edges [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    dict set edges "[$box xMin] [$box xMax] $y" 1
  }
}
set farthest 0.0
set worst {}
foreach edge [dict keys $edges] {
  lassign [lmap value $edge { expr {$value / $dbu} }] x_min x_max y
  set points [expr {max(1, int(ceil($x_max - $x_min - 1e-9)))}]
  for {set k 0} {$k <= $points} {incr k} {
    set x [expr {$x_min + ($x_max - $x_min) * $k / $points}]
    lassign [nearest_cluster $x $y] distance cluster
    if {$distance > $farthest} {
      set farthest $distance
      set worst [list $x $y $cluster]
    }
  }
}
set message [format "reach: %d clusters of free cells, farthest row point (%.2f, %.2f) %.2f um from cluster %s" \
  [llength $centres] {*}[lrange $worst 0 1] $farthest [lindex $worst 2]]
append message [format ", limit %.1f um" $reach_limit]
if {$farthest > $reach_limit} { fail $message } else { pass $message }

# Report the reach over the whole core, macros included, without judging it
# No cell can be placed over a macro, so a point there has no use for a spare and the rows alone are judged.
set core [$block getCoreArea]
set x_min [expr {[$core xMin] / $dbu}]
set x_max [expr {[$core xMax] / $dbu}]
set y_min [expr {[$core yMin] / $dbu}]
set y_max [expr {[$core yMax] / $dbu}]
set columns [expr {int(ceil($x_max - $x_min))}]
set rows [expr {int(ceil($y_max - $y_min))}]
set core_farthest 0.0
set core_worst {}
for {set i 0} {$i <= $columns} {incr i} {
  set x [expr {$x_min + ($x_max - $x_min) * $i / $columns}]
  for {set j 0} {$j <= $rows} {incr j} {
    set y [expr {$y_min + ($y_max - $y_min) * $j / $rows}]
    lassign [nearest_cluster $x $y] distance cluster
    if {$distance > $core_farthest} {
      set core_farthest $distance
      set core_worst [list $x $y $cluster]
    }
  }
}
lassign $core_worst x y cluster
set over "outside the macros and their halos"
foreach inst $macros {
  set box [$inst getBBox]
  foreach {margin text} [list $macro_halo "in the halo of" 0.0 "over"] {
    set halo [expr {$margin * $dbu}]
    if {$x * $dbu >= [$box xMin] - $halo && $x * $dbu <= [$box xMax] + $halo \
      && $y * $dbu >= [$box yMin] - $halo && $y * $dbu <= [$box yMax] + $halo} {
      set over "$text [$inst getName]"
    }
  }
}
note [format "reach: over the whole core, farthest point (%.2f, %.2f) %.2f um from cluster %s, %s" \
  $x $y $core_farthest $cluster $over]
note "reach: not judged, because no cell can be placed over a macro, so only the rows need a spare within reach"

if {$failures > 0} {
  puts "check_spares: FAIL, $failures failures"
  exit 1
}
puts "check_spares: PASS"
