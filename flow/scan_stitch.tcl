# Scan chain stitching

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/5_spare_cells.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow the asynchronous inputs through buffers and inverters to the first stages of their synchronizers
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

# Find the scan flops
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst findITerm D] getNet] in $asynchronous_nets} {
    lappend first_stages $inst
  }
}
puts "scan stitch: [llength $flops] scan flops, [llength $first_stages] synchronizer first stages"

# Order the chains' ports from south to north by the middle of their two pins
set ports {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no port pair for chain $i" }
  set middle [expr {([[$scan_in getBBox] yMin] + [[$scan_out getBBox] yMin]) / 2}]
  lappend ports [list $i $middle]
}
set ports [lsort -integer -index 1 $ports]

# Cut the core into one band per chain with equal counts; each chain runs east low in its band and back west high
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set start 0
set lengths {}
for {set band 0} {$band < $scan_chains} {incr band} {
  set stop [expr {($band + 1) * $total / $scan_chains}]
  set members [lsort -integer -index 2 [lrange $flops $start [expr {$stop - 1}]]]
  set start $stop
  set half [expr {[llength $members] / 2}]
  set chain [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
  set chain [lmap item $chain {lindex $item 0}]

  # Keep synchronizer first stages off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k > 0 && [lindex $chain $last] in $first_stages} {incr k -1} {
    if {[lindex $chain $k] ni $first_stages} {
      set held [lindex $chain $k]
      set chain [lreplace $chain $k $k [lindex $chain $last]]
      set chain [lreplace $chain $last $last $held]
    }
  }
  if {[lindex $chain end] in $first_stages} { error "scan stitch: chain of band $band ends on a synchronizer" }

  # Connect scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set index [lindex $ports $band 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$inst findITerm QN] connect $net
    }
    incr position
  }

  # Take scan_out off its constant, and remove the tie and buffers that then drive nothing
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set dead [$scan_out getNet]
  if {$dead ne "NULL"} { $scan_out disconnect }
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$dead getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    set driver [lindex $drivers 0]
    if {$loads > 0 || [llength $drivers] != 1 || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} { break }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    set dead $upstream
  }
  $scan_out connect $net
  lappend lengths [llength $chain]
}
puts "scan stitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

check_constrained
write_db $layout_dir/6_scan_stitch.odb
