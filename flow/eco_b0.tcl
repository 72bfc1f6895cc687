# B0 metal-only stepping

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Read the routed A0 database
set start_dir $::env(B0_START_DIR)
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_limit 30

# Record every A0 instance and the pins of every clock net
set a0_instances [dict create]
foreach inst [$block getInsts] {
  dict set a0_instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set spare_names [dict create]
proc clock_net_pins {} {
  global spare_names
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set names {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $spare_names $name]} { set name [dict get $spare_names $name] }
      lappend names $name/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set a0_clock_pins [clock_net_pins]
puts "eco: A0 has [dict size $a0_instances] instances and [dict size $a0_clock_pins] clock nets"

# Give the worst setup slack at the slow corner of the paths that report_checks selects
proc worst_setup {args} {
  tee -quiet -variable text [list report_checks -path_delay max -scene slow -format end -group_path_count 1 {*}$args]
  set slacks [regexp -all -inline -line {[-0-9.]+(?= \((?:MET|VIOLATED)\)$)} $text]
  if {[llength $slacks] == 0} { error "eco: no paths for report_checks $args" }
  return [tcl::mathfunc::min {*}$slacks]
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
set hit_nets [get_nets {u_engine.key_hit* u_engine.take_default}]

# Time A0 on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
proc report_limits {stage} {
  foreach check {-max_slew -max_capacitance} {
    tee -quiet -variable text [list report_check_types $check -violators]
    puts "eco: $stage has [regexp -all -line {VIOLATED} $text] pins over the $check limit"
  }
}
report_figures "eco: A0"
report_limits A0
set a0_next_state [worst_setup -through $hit_nets -to $sram_inputs]
puts [format "eco: A0 next-state paths through the hit nets, setup slack at SS %.1f ps" $a0_next_state]

# Helpers for the netlist changes
proc find_inst {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { error "eco: [llength $cells] instances match $pattern, not one" }
  return [[ord::get_db_block] findInst [get_full_name $cells]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
  }
  error "eco: [$inst getName] has no output"
}

proc output_net {inst} {
  return [[$inst findITerm [output_pin $inst]] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

# Give a net with the nets that repeat it through buffers or pairs of inverters, which timing repair may insert
proc same_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { continue }
    set next [[$cell findITerm Y] getNet]
    if {$next eq "NULL"} { continue }
    if {[string match BUF* $master]} {
      lappend found {*}[same_nets $next]
      continue
    }
    foreach second [$next getITerms] {
      if {![$second isOutputSignal] && [string match INV* [[[$second getInst] getMaster] getName]]} {
        set far [[[$second getInst] findITerm Y] getNet]
        if {$far ne "NULL"} { lappend found {*}[same_nets $far] }
      }
    }
  }
  return $found
}

# Return the net in front of a net's chain of buffers
proc buffer_root {net} {
  while 1 {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} { return $net }
    set net [[$source findITerm A] getNet]
  }
}

# Return a key of the logic that drives a net, through its buffers: the driving gate's function and its input nets,
# in any order where the gate is an AND, OR, NAND or NOR. Nets of equal keys carry equal values.
proc logic_key {net} {
  set net [buffer_root $net]
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  if {$source eq ""} { return [$net getName] }
  set gate [$source getInst]
  set function [regsub {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] ""]
  regsub {x[0-9p]+$} $function "" function
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
  if {[regexp {^N?(AND|OR)[0-9]+$} $function]} {
    set inputs [lsort [lmap pair $inputs {lindex $pair 1}]]
  }
  return [list $function {*}$inputs]
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { error "eco: $what is [$inst getName] ($master), not $pattern" }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists already" }
  return $net
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Collect the free spare cells by kind
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([A-Za-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend free_spares $kind $inst
  }
}
set used_spares {}
set dont_touch_nets {}
set dont_touch_insts {}
set touched_nets {}

# Take the free spare of a kind nearest to a point
proc take_spare {kind point change function} {
  global free_spares used_spares
  lassign $point x y
  set best {}
  set best_distance 1e9
  foreach inst [dict get $free_spares $kind] {
    lassign [location $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind left" }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  $best setDoNotTouch 0
  lappend used_spares [list $best $change $function]
  return $best
}

# Move a pin onto a net, and mark its old and new net for rerouting
# The nets and cells of the B0 hooks are dont_touch, which forbids the move, so the mark is lifted here and put back
# at the end.
proc connect_pin {inst pin net} {
  global touched_nets dont_touch_nets dont_touch_insts
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$inst isDoNotTouch]} {
    lappend dont_touch_insts $inst
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed eq "NULL"} { continue }
    if {[$changed isDoNotTouch]} {
      lappend dont_touch_nets $changed
      $changed setDoNotTouch 0
    }
    lappend touched_nets $changed
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Wire a spare gate: its inputs to the nets given, its output to a net
proc add_gate {change function kind point inputs output} {
  set inst [take_spare $kind $point $change $function]
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  connect_pin $inst Y $output
  return $inst
}

# Find the core reset nets and their polarity, from the last synchronizer stage through buffers and inverters
set reset_flop [find_inst u_core_reset.rst_q*]
set reset_polarity [dict create]
set queue [list [[$reset_flop findITerm QN] getNet] 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net polarity]
  dict set reset_polarity $net $polarity
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} { continue }
    lappend queue [output_net [$iterm getInst]] [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
  }
}
puts "eco: core reset reaches [dict size $reset_polarity] nets"

proc reset_near {point} {
  global reset_polarity
  lassign $point x y
  set best {}
  set best_distance 1e9
  dict for {net polarity} $reset_polarity {
    if {$polarity != 1} { continue }
    lassign [location [driver $net]] driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Open incremental global routing, which follows every change of a net from here on
global_route -start_incremental

# Change 1: a key past the packet's end forces the default branch
# Each hit net keeps its loads and gets a new driver, the compare result ANDed with the inverted key_past_end_q. The
# default select is the NOR of the hits in A0 already, so it follows.
set past_end_n [[[find_inst u_engine.key_past_end_q*] findITerm QN] getNet]
set hit_drivers {}
foreach bit {0 1 2 3} {
  lappend hit_drivers [driver [$block findNet "u_engine.key_hit\[$bit\]"]]
}
set point [centre $hit_drivers]
foreach bit {0 1 2 3} {
  set hit [$block findNet "u_engine.key_hit\[$bit\]"]
  set compare [driver $hit]
  set match [new_net b0_key_match_$bit]
  set hit_n [new_net b0_key_hit_n_$bit]
  connect_pin $compare [output_pin $compare] $match
  add_gate 1 "NAND of entry $bit match and not key past end" NAND2x1 $point [list A $match B $past_end_n] $hit_n
  add_gate 1 "drives u_engine.key_hit\[$bit\]" INVx1 $point [list A $hit_n] $hit
}

# Change 2: a sticky STACK_OVERFLOW in ERROR[7]
# Synthesis merged each context's overflow pulse into its hv_error term, so the pulse is rebuilt next to the context
# from the overflow bits of the six fields being selected and from the select, which A0 has active low.

# Find a context's select, active low
# Where synthesis folded the reset and the select into one complex gate, no net holds the select alone. The flop's D
# is then the select while the core is out of reset, and the register that the pulse sets is reset with the core, so
# a spare inverter of D gives the select, active low.
proc select_n {context point} {
  global reset_polarity
  set stage [find_inst "u_context\[$context\].stage_valid_q*"]
  set inverter [driver [[$stage findITerm D] getNet]]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    set select [new_net b0_context${context}_select_n]
    add_gate 2 "context $context select, active low, from [string map {\\ {}} [$stage getName]]/D" INVx1 $point \
      [list A [[$stage findITerm D] getNet]] $select
    return $select
  }
  set gate [driver [[$inverter findITerm A] getNet]]
  expect_master $gate OR2* "the reset gate of [$stage getName]"
  set inputs {}
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {![dict exists $reset_polarity $net]} { lappend inputs $net }
  }
  if {[llength $inputs] != 1} { error "eco: no single select input at [$gate getName]" }
  return [lindex $inputs 0]
}

set events {}
foreach context {0 1} {
  set clear {}
  set flops {}
  foreach field {0 1 2 3 4 5} {
    set flop [find_inst "u_context\[$context\].fields_q\[[expr {32 * $field + 1}]\]*"]
    lappend flops $flop
    lappend clear [[$flop findITerm QN] getNet]
  }
  set point [centre $flops]
  set overflow {}
  foreach pair {0 1 2} {
    set net [new_net b0_context${context}_overflow_$pair]
    add_gate 2 "context $context overflow in fields [expr {2 * $pair}] and [expr {2 * $pair + 1}]" NAND2x1 $point \
      [list A [lindex $clear [expr {2 * $pair}]] B [lindex $clear [expr {2 * $pair + 1}]]] $net
    lappend overflow $net
  }
  set clear_low [new_net b0_context${context}_clear_low]
  add_gate 2 "context $context no overflow in fields 0 to 3" NOR2x1 $point [list A [lindex $overflow 0] B [lindex $overflow 1]] \
    $clear_low
  set clear_high [new_net b0_context${context}_clear_high]
  add_gate 2 "context $context no overflow in fields 4 and 5" INVx1 $point [list A [lindex $overflow 2]] $clear_high
  set event [new_net b0_context${context}_stack_overflow]
  set select [select_n $context $point]
  add_gate 2 "context $context overflow pulse (ev_stack_overflow)" AOI22x1 $point \
    [list A1 $select A2 $select B1 $clear_low B2 $clear_high] $event
  lappend events $event
}

# Find the ERROR read select, active low, as the one net that gates every ERROR bit into the read data
# A bit is gated either in an OR-AND gate, by a net of its OR group, or in a NOR2 beside it.
set error_select {}
set bit_selects {}
foreach bit {0 1 2 3 4} {
  set states [same_nets [[[find_inst "u_regs.error_q\[$bit\]*"] findITerm QN] getNet]]
  set nets {}
  foreach state $states {
    foreach iterm [$state getITerms] {
      set gate [$iterm getInst]
      if {[string match NOR2* [[$gate getMaster] getName]]} {
        foreach other {A B} {
          set net [[$gate findITerm $other] getNet]
          if {$net ni $states} { lappend nets $net }
        }
        continue
      }
      if {![string match OA* [[$gate getMaster] getName]]} { continue }
      set group [string index [[$iterm getMTerm] getName] 0]
      foreach other [$gate getITerms] {
        set pin [[$other getMTerm] getName]
        if {[string index $pin 0] eq $group && [$other getNet] ni $states && ![$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  dict set bit_selects $bit $nets
  if {$bit == 0} {
    set error_select $nets
  } else {
    set error_select [lmap net $error_select { if {$net ni $nets} continue; set net }]
  }
}
# Repair may have buffered or cloned the select for some bits only, so where no one net gates them all, the nets are
# compared by their logic: the gate in front of their buffers and its input nets. The first bit's net is taken, and the
# equivalence check of B0 proves the choice.
if {[llength [lsort -unique $error_select]] != 1} {
  set keys {}
  set key_nets {}
  foreach bit {0 1 2 3 4} {
    set bit_roots {}
    foreach net [dict get $bit_selects $bit] {
      set key [logic_key $net]
      lappend bit_roots $key
      if {![dict exists $key_nets $key]} { dict set key_nets $key $net }
    }
    set bit_roots [lsort -unique $bit_roots]
    if {$bit == 0} {
      set roots $bit_roots
    } else {
      set roots [lmap net $roots { if {$net ni $bit_roots} continue; set net }]
    }
  }
  if {[llength $roots] != 1} {
    set seen [lmap bit {0 1 2 3 4} {
      format "bit %d: %s" $bit [join [lmap net [dict get $bit_selects $bit] {$net getName}] " "]
    }]
    error "eco: no single ERROR read select ([join $seen {; }])"
  }
  set error_select [list [dict get $key_nets [lindex $roots 0]]]
  puts "eco: the ERROR read select is [[lindex $error_select 0] getName], one of the copies that repair made"
}
set error_select [lindex $error_select 0]

# Find how the read data of bit 7 reaches its flop
# Synthesis gives either a mux (OA33) whose output an inverter drives to D, with the read value active low on a B
# input of its own, or one OAI22 whose B inputs are the flop's QN and the load enable (a read or the core reset)
# and whose A inputs hold the read value and the enable, active low, so that D is ~((A1 | A2) & (QN | load)).
set read_flop [find_inst u_regs.read_data_q\[7\]*]
set read_driver [driver [[$read_flop findITerm D] getNet]]
if {[string match OAI22* [[$read_driver getMaster] getName]]} {
  set read_mux $read_driver
  set read_loads {}
  foreach pin {B1 B2} {
    set net [[$read_mux findITerm $pin] getNet]
    if {$net ne [[$read_flop findITerm QN] getNet]} { lappend read_loads $net }
  }
  if {[llength $read_loads] != 1} {
    error "eco: [$read_mux getName] does not hold [$read_flop getName] on exactly one B input"
  }
  set read_load [lindex $read_loads 0]
  set read_pin {}
  puts "eco: read value of bit 7 on [$read_mux getName]/A1 and A2, load enable on [$read_load getName]"
} else {
  set inverter $read_driver
  expect_master $inverter INV* "the driver of [$read_flop getName]/D"
  set read_mux [driver [[$inverter findITerm A] getNet]]
  expect_master $read_mux OA33* "the read mux of [$read_flop getName]"
  set hold_nets [lmap pin {A1 A2 A3} {[$read_mux findITerm $pin] getNet}]
  if {[[$read_flop findITerm QN] getNet] ni $hold_nets} {
    error "eco: [$read_mux getName] does not hold [$read_flop getName] on its A inputs"
  }

  # Take as the read value the one B input that feeds nothing else, since the other two are read controls that every
  # bit shares. Timing repair may swap the mux's B pins: on the compact layout the value came on B3.
  set read_pins {}
  foreach pin {B1 B2 B3} {
    set net [[$read_mux findITerm $pin] getNet]
    if {[llength [$net getITerms]] == 2} { lappend read_pins $pin }
  }
  if {[llength $read_pins] != 1} {
    error "eco: [$read_mux getName] has [llength $read_pins] B inputs of its own, not one"
  }
  set read_pin [lindex $read_pins 0]
  set read_value_n [[$read_mux findITerm $read_pin] getNet]
  puts "eco: read value of bit 7 on [$read_mux getName]/$read_pin"
}

# Build the sticky bit on a spare flop beside the clear strobe
# The flop stores the bit and gives it inverted on QN, which also carries on the scan chain it already sits on.
set clear_strobe [$block findNet "u_regs.error_clear\[7\]"]
set point [location [driver $clear_strobe]]
set sticky [take_spare SDFHx1 $point 2 "sticky STACK_OVERFLOW, renamed u_regs.stack_overflow_q"]
set sticky_n [[$sticky findITerm QN] getNet]

# Give the flop the name of its RTL register, so that the equivalence checks pair the two
# Without the name, the checker found no relation between the registers of the two designs.
set spare_name [$sticky getName]
set register_name {u_regs.stack_overflow_q$_DFF_P_}
if {![$sticky rename $register_name]} { error "eco: cannot rename $spare_name to $register_name" }
dict set a0_instances $register_name [dict get $a0_instances $spare_name]
dict unset a0_instances $spare_name
dict set spare_names $register_name $spare_name
set no_event [new_net b0_no_stack_overflow]
add_gate 2 "no overflow pulse in either context" NOR2x1 $point [list A [lindex $events 0] B [lindex $events 1]] $no_event
set keep [new_net b0_stack_overflow_keep]
add_gate 2 "sticky bit set and not cleared" NOR2x1 $point [list A $sticky_n B $clear_strobe] $keep
set keep_n [new_net b0_stack_overflow_keep_n]
add_gate 2 "inverts the keep term" INVx1 $point [list A $keep] $keep_n
set sticky_next [new_net b0_stack_overflow_next]
set reset [reset_near $point]
add_gate 2 "next state of the sticky bit, cleared by core reset" AOI22x1 $point \
  [list A1 $reset A2 $reset B1 $no_event B2 $keep_n] $sticky_next
connect_pin $sticky D $sticky_next

# Read the sticky bit in ERROR[7]
set point [location $read_mux]
set error_read [new_net b0_stack_overflow_read]
add_gate 2 "STACK_OVERFLOW on an ERROR read" NOR2x1 $point [list A $error_select B $sticky_n] $error_read
if {$read_pin eq ""} {
  # The OAI22's A inputs become one net, the read value and the enable active low with STACK_OVERFLOW ORed into
  # the value on a load. Synthesis folds the core reset into the load enable, which then loads 0, so the new term
  # is also held off in reset.
  set error_read_n [new_net b0_stack_overflow_read_n]
  add_gate 2 "STACK_OVERFLOW on an ERROR read, inverted" INVx1 $point [list A $error_read] $error_read_n
  set error_load [new_net b0_stack_overflow_load]
  add_gate 2 "STACK_OVERFLOW on an ERROR read out of reset" NOR2x1 $point \
    [list A $error_read_n B [reset_near $point]] $error_load
  set read_value [new_net b0_read_value_7]
  add_gate 2 "read data bit 7 before STACK_OVERFLOW, on a load" NOR2x1 $point \
    [list A [[$read_mux findITerm A1] getNet] B [[$read_mux findITerm A2] getNet]] $read_value
  set read_value_n_b0 [new_net b0_read_value_7_n]
  add_gate 2 "read data bit 7 with STACK_OVERFLOW, and the enable, active low" AOI22x1 $point \
    [list A1 $read_value A2 $read_value B1 $read_load B2 $error_load] $read_value_n_b0
  connect_pin $read_mux A1 $read_value_n_b0
  connect_pin $read_mux A2 $read_value_n_b0
} else {
  set read_value [new_net b0_read_value_7]
  add_gate 2 "read data bit 7 before STACK_OVERFLOW" INVx1 $point [list A $read_value_n] $read_value
  set read_value_n_b0 [new_net b0_read_value_7_n]
  add_gate 2 "read data bit 7 with STACK_OVERFLOW, active low" NOR2x1 $point [list A $read_value B $error_read] \
    $read_value_n_b0
  connect_pin $read_mux $read_pin $read_value_n_b0
}

# Hold each change to the gate limit
foreach change {1 2} {
  set count [llength [lsearch -all -index 1 $used_spares $change]]
  puts "eco: change $change uses $count spare cells"
  if {$count > $gate_limit} { error "eco: change $change uses $count spare cells, over $gate_limit" }
}

# Part loads, given as {distance inst pin}, in two groups around the nearest and the farthest, and return the far one
proc far_group {loads} {
  set sorted [lsort -real -index 0 $loads]
  set near_centre [location [lindex $sorted 0 1]]
  set far_centre [location [lindex $sorted end 1]]
  for {set round 0} {$round < 10} {incr round} {
    set near {}
    set far {}
    foreach load $sorted {
      lassign [location [lindex $load 1]] x y
      set to_near [expr {hypot($x - [lindex $near_centre 0], $y - [lindex $near_centre 1])}]
      set to_far [expr {hypot($x - [lindex $far_centre 0], $y - [lindex $far_centre 1])}]
      if {$to_far < $to_near} { lappend far $load } else { lappend near $load }
    }
    if {[llength $near] == 0 || [llength $far] == 0} { error "eco: the loads do not part in two groups" }
    set near_centre [centre [lmap load $near { lindex $load 1 }]]
    set far_centre [centre [lmap load $far { lindex $load 1 }]]
  }
  return $far
}

# Relieve a spare inverter that may break the slew limit once routed
# A spare INVx1 cannot be resized in a metal-only change. Where the placement estimate puts a load pin of a spare
# inverter over 60 % of the limit, the loads are parted in two groups by place, and a spare buffer beside the group
# farther from the inverter drives that group. On the derivative the routed INVx1 of u_engine.key_hit[0] reached
# 397 ps, over the limit of 320 ps. The estimate moves the routes that the router lays, so it runs only where the
# outline asks, and the released B0 layouts are rebuilt as they were released.
set split_nets {}
if {$eco_slew_check} {
  estimate_parasitics -placement
  tee -quiet -variable text [list report_check_types -max_slew -verbose]
  if {![regexp {max slew\s+([0-9.]+)} $text -> slew_limit]} { error "eco: no max slew limit reported" }
  set overloaded {}
  set estimated {0.0 none}
  foreach entry $used_spares {
    set inst [lindex $entry 0]
    if {![string match INV* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > [lindex $estimated 0]} { set estimated [list $worst [string map {\\ {}} [$net getName]]] }
    if {$worst > 0.6 * $slew_limit} {
      puts [format "eco: [string map {\\ {}} [$net getName]] estimated at %.1f ps of slew, over 60 %% of %.1f ps" \
        $worst $slew_limit]
      lappend overloaded $net
    }
  }
  puts [format "eco: spare inverters' outputs estimated at up to %.1f ps of slew (%s)" {*}$estimated]
  if {[llength $overloaded] > 0} {
    foreach net $overloaded {
      set source [driver $net]
      lassign [location $source] source_x source_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lassign [location [$iterm getInst]] x y
        lappend loads [list [expr {hypot($x - $source_x, $y - $source_y)}] [$iterm getInst] [[$iterm getMTerm] getName]]
      }
      set far [far_group $loads]
      set half [new_net b0_load_split_[llength $split_nets]]
      set change [lindex [lsearch -index 0 -inline $used_spares $source] 1]
      set net_name [string map {\\ {}} [$net getName]]
      add_gate $change "drives [llength $far] far loads of $net_name" BUFx2 \
        [centre [lmap load $far { lindex $load 1 }]] [list A $net] $half
      foreach load $far {
        connect_pin [lindex $load 1] [lindex $load 2] $half
      }
      lappend split_nets $half
      puts "eco: $net_name split, [llength $far] of its [llength $loads] loads behind a spare buffer"
    }
    foreach change {1 2} {
      set count [llength [lsearch -all -index 1 $used_spares $change]]
      puts "eco: change $change uses $count spare cells after the split"
      if {$count > $gate_limit} { error "eco: change $change uses $count spare cells, over $gate_limit" }
    }
  }
}

# Reroute the changed nets alone
# Their old wires are removed, and the router lays new ones on the incremental global routes, moving neighbours where
# it must. The spare cells' tie nets are among them, since they lose the pins that now carry signals.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched_nets] nets to reroute"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_b0_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left by the router"

# Put the dont_touch marks back on the hook nets and cells
foreach net [lsort -unique $dont_touch_nets] {
  $net setDoNotTouch 1
}
foreach inst [lsort -unique $dont_touch_insts] {
  $inst setDoNotTouch 1
}

# Fill the gaps in the rows, of which the ECO leaves none
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that no instance was added, removed, moved, turned or resized, and that the clock nets kept their pins
# The renamed spare flop is compared under its new name.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $a0_instances $name]} {
    lappend changed "$name added"
  } elseif {$now ne [dict get $a0_instances $name]} {
    lappend changed "$name was [dict get $a0_instances $name], is $now"
  }
}
if {[llength [$block getInsts]] != [dict size $a0_instances]} {
  lappend changed "[dict size $a0_instances] instances in A0, [llength [$block getInsts]] in B0"
}
set clock_pins [clock_net_pins]
dict for {net pins} $a0_clock_pins {
  if {![dict exists $clock_pins $net] || [dict get $clock_pins $net] ne $pins} { lappend changed "clock net $net changed" }
}
if {[dict size $clock_pins] != [dict size $a0_clock_pins]} { lappend changed "the number of clock nets changed" }
if {[llength $changed] > 0} {
  foreach line [lrange $changed 0 19] { puts "  $line" }
  error "eco: [llength $changed] changes to placed instances or clock nets"
}
puts "eco: all [dict size $a0_instances] instances keep their A0 master, place and orientation, and all\
  [dict size $a0_clock_pins] clock nets their pins"

# Write the database, DEF and netlist before extraction, which drops the router's patches
check_macros
check_supplies
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/final.v

# List the spare cells used
set table $layout_dir/spare_cells_used.rst
set rows {}
foreach entry $used_spares {
  lassign $entry inst change function
  lassign [location $inst] x y
  set name [$inst getName]
  if {[dict exists $spare_names $name]} { set name [dict get $spare_names $name] }
  lappend rows [list $name [[$inst getMaster] getName] [format "%.3f, %.3f" $x $y] $change $function]
}
set rows [lsort -integer -index 3 [lsort -dictionary -index 0 $rows]]
set header {instance master {location (um)} change function}
set widths {}
foreach column {0 1 2 3 4} {
  set width [string length [lindex $header $column]]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set out [open $table w]
puts $out ".. Generated by flow/eco_b0.tcl (make layout-b0) from the A0 database $start_dir/final.odb."
puts $out ""
puts $out $rule
puts $out [string trimright [join [lmap text $header width $widths { format "%-*s" $width $text }] "  "]]
puts $out $rule
foreach row $rows {
  puts $out [string trimright [join [lmap text $row width $widths { format "%-*s" $width $text }] "  "]]
}
puts $out $rule
close $out
puts "eco: wrote the list of [llength $rows] spare cells used to $table"

# Extract and time B0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}
report_figures "eco: B0 extracted"
set hit_nets [concat $hit_nets [get_nets -quiet [lmap net $split_nets { $net getName }]]]
set b0_next_state [worst_setup -through $hit_nets -to $sram_inputs]
puts [format "eco: B0 next-state paths through the hit nets, setup slack at SS %.1f ps (A0 %.1f ps)" \
  $b0_next_state $a0_next_state]
tee -quiet -file $reports/eco_b0_next_state.rpt [list report_checks -path_delay max -scene slow \
  -through $hit_nets -to $sram_inputs -digits 1]
foreach {name pin} [list sticky [$sticky getName]/D read [$read_flop getName]/D] {
  puts [format "eco: B0 %s bit paths, setup slack at SS %.1f ps" $name [worst_setup -to [get_pins $pin]]]
  tee -quiet -file $reports/eco_b0_$name.rpt [list report_checks -path_delay max -scene slow -to [get_pins $pin] -digits 1]
}
report_limits B0

if {$violations > 0} { error "eco: the router left $violations violations, see $reports/eco_b0_drc.rpt" }
