# Clock tree

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/7_placed.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires as M5
set_wire_rc -clock -layer $clock_wire_layer

# Return the clock gate that drives a macro clock pin
proc clock_gate_driver {iterm} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
        error "clock tree: $pin_name is driven by [$gate getName], not by a clock gate"
      }
      if {[[$gate findITerm CLK] getNet] eq "NULL"} { error "clock tree: the gate of $pin_name has no clock" }
      return $gate
    }
  }
  error "clock tree: $pin_name has no driver"
}

# Take the macro clock pins off the clock net
# The tree builder would put the macros on a tree of their own. They are hung on the flops' tree afterwards, each
# group at its own offset from the mean flop arrival.
set macro_groups {}
set regfile_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    set offsets $sram_clock_pins
  } elseif {$master eq $regfile_master} {
    set offsets $regfile_clock_pins
  } else {
    continue
  }
  foreach {pin offset} $offsets {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "clock tree: [$inst getName]/$pin is not on a clock net" }

    # Take a gated register file pin's gate off the tree instead, and keep the gate's net to the pin
    # The planned arrival holds at the pin, or at the gate's clock pin where the plan says so.
    set measured "[$inst getName]/$pin"
    if {$master eq $regfile_master && $regfile_clock_gates} {
      set gate [clock_gate_driver $iterm]
      $gate swapMaster [$db findMaster $regfile_gate_cell]
      set iterm [$gate findITerm CLK]
      lappend regfile_gates $gate
      if {[dict get $regfile_gate_reference $pin] eq "gate"} { set measured "[$gate getName]/CLK" }
    }
    $iterm disconnect
    dict lappend macro_groups "${master}_$pin" [list $iterm $inst $pin $measured]
    dict set macro_offsets "${master}_$pin" $offset
  }
}
puts "clock tree: [dict size $macro_groups] groups of macro clock pins taken off the tree"

# Build the tree from clk through the clock gates
# Without a skew limit the branches below the clock gates from synthesis, which hold most flops, are balanced
# against the rest only coarsely.
estimate_parasitics -placement
set tree_skew [expr {$clock_tree_skew ne "" ? $clock_tree_skew : $clock_skew_limit}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $tree_skew

# Re-read the constraints, so that port budgets count from the mean flop arrival
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin_name} {
  tee -quiet -variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the ungated tree: nets from the clk port through buffers
set tree_nets {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set mean [mean_clock_arrival clk slow]
puts [format "clock tree: %d nets in the ungated tree, mean flop arrival %.1f ps at the slow corner" \
  [llength $tree_nets] $mean]

# Give each macro clock pin a buffer of its own, just outside the macro's halo in front of the pin
set hung {}
set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
dict for {group entries} $macro_groups {
  set index 0
  foreach entry $entries {
    lassign $entry iterm macro_inst pin measured
    set box [$macro_inst getBBox]
    lassign [[$macro_inst findITerm $pin] getAvgXY] found x y
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${group}_buffer_$index]
    set net [odb::dbNet_create $block ${group}_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Put a pin's clock gate in front of the pin too, beside its buffer
    if {[$iterm getInst] ne $macro_inst} {
      [$iterm getInst] setLocation $x $y
      [$iterm getInst] setPlacementStatus PLACED
    }
    lappend hung [list $group $buffer $measured [expr {[$iterm getInst] ne $macro_inst}]]
    incr index
  }
}
detailed_placement

# Put a register file gate's buffer beside the driver of a tree net, where the outline asks
# A buffer that stands at its macro adds the wire from the tree net's driver to that net, and the flops below the net
# come later. Beside the driver, it adds one pin, and drives the long wire to the gate itself. A buffer in front of a
# macro pin stays at its macro: the placement estimate takes the net from a buffer to a macro's clock pin for a signal
# net (it follows the signal wire setting, not the clock one), and with the buffer beside its driver it gave the table
# SRAMs' long wires up to 52 ps more than the router's extraction.
proc place_at_driver {buffer net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      return
    }
  }
  error "clock tree: [$net getName] has no driver"
}

# Hang each buffer on the tree net that gives its pin the planned arrival
# The tree nets whose drivers come closest to the target, less the buffer's own delay and a little for distance,
# are tried in turn, and the best measured is kept.
foreach item $hung {
  lassign $item group buffer pin_name gated
  set at_source [expr {$gate_buffer_at_source && $gated}]
  set target [expr {$mean + [dict get $macro_offsets $group]}]
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y

  # Rank the tree nets by the arrival at their drivers
  set ranked {}
  foreach net $tree_nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { continue }
    lassign [$driver getAvgXY] found x y
    set distance [expr {hypot($x - $buffer_x, $y - $buffer_y) / $dbu}]
    set arrival [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend ranked [list $net $arrival $distance]
  }

  set buffer_delay 30.0
  set best {}
  set tried_nets {}
  foreach pass {1 2 3} {
    set order [lsort -real -index 0 [lmap candidate $ranked {
      list [expr {abs([lindex $candidate 1] + $buffer_delay - $target) + 0.2 * [lindex $candidate 2]}] {*}$candidate
    }]]
    foreach candidate [lrange $order 0 3] {
      lassign $candidate score net source distance
      if {[dict exists $tried_nets $net]} { continue }
      if {$at_source} { place_at_driver $buffer $net }
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin_name]
      set buffer_delay [expr {$arrival - $source}]
      dict set tried_nets $net $arrival
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $arrival]
      }
      [$buffer findITerm A] disconnect
    }
  }
  if {$at_source} { place_at_driver $buffer [lindex $best 0] }
  [$buffer findITerm A] connect [lindex $best 0]

  # Trim the arrival with the buffer's size, then keep repair off the buffer and its net
  set best_master [$buffer getMaster]
  foreach master_name $macro_clock_trim {
    $buffer swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name]
    if {abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list [lindex $best 0] $arrival]
      set best_master [$buffer getMaster]
    }
  }
  $buffer swapMaster $best_master
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  puts [format "clock tree: %s on %s through %s, arrival %.1f ps for a target of %.1f ps" \
    $pin_name [[lindex $best 0] getName] [$best_master getName] [lindex $best 1] $target]
}

# Keep repair off the register file clock gates and their nets to the pins
foreach gate $regfile_gates {
  set_dont_touch [get_cells [$gate getName]]
  set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}

# Legalize the tree and the macro clock buffers
detailed_placement
check_placement -verbose

# Report the tree at both corners
foreach corner {slow fast} {
  report_clock_latency -scene $corner -digits 1
  report_clock_skew -scene $corner -digits 1
}

global_connect
check_constrained
check_macros
check_supplies
write_db $layout_dir/8_clock_tree.odb
