# Clock tree check

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Read the layout and its parasitics, at one corner
# With both corners in one session the fast corner takes the slow latency of the divided clock up to its gate, so
# each corner gets a session of its own.
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow read_design.tcl]
set database $::env(CLOCK_DB)
if {![file exists $database]} { error "clock check: no database $database" }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock check: $database at the $corner corner with $parasitics"
set block [ord::get_db_block]

# Return the arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin clock} {
  tee -quiet -variable text [list report_arrival -scene $::corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Tell whether a clock net lies below a clock gate
proc gated {net} {
  global gated_nets
  if {[info exists gated_nets($net)]} { return $gated_nets($net) }
  set result 0
  if {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set result 1
      } elseif {[set input [$driver findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
        set result [gated [$input getNet]]
      }
    }
  }
  set gated_nets($net) $result
  return $result
}

# Keep the earliest and the latest sink of each domain
set earliest {}
set latest {}
proc note_sink {domain time pin} {
  global earliest latest
  if {![dict exists $earliest $domain] || $time < [lindex [dict get $earliest $domain] 0]} {
    dict set earliest $domain [list $time [get_full_name $pin]]
  }
  if {![dict exists $latest $domain] || $time > [lindex [dict get $latest $domain] 0]} {
    dict set latest $domain [list $time [get_full_name $pin]]
  }
}

# Sort the flops by domain and by branch, leaving out clock gates and macros
set flops [dict create clk {} ctl_clk {}]
set branches [dict create ungated {} gated {} control {}]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [$master isBlock]} { continue }
  if {[set time [arrival $pin ctl_clk]] ne ""} {
    dict lappend flops ctl_clk $time
    dict lappend branches control $time
    note_sink ctl_clk $time $pin
    continue
  }
  set time [arrival $pin clk]
  if {$time eq ""} { error "clock check: no clock arrival at [get_full_name $pin] at the $corner corner" }
  dict lappend flops clk $time
  note_sink clk $time $pin
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  dict lappend branches [expr {[gated $net] ? "gated" : "ungated"}] $time
}

# Collect the macro clock pins that the tree plans, with their planned offsets
set macro_pins {}
set plans {}
foreach {master pins} [list $sram_master $sram_clock_pins $regfile_master $regfile_clock_pins] {
  foreach {pin offset} $pins {
    dict set plans "$master/$pin" $offset
    foreach inst [get_cells -filter "ref_name == $master"] {
      set macro_pin [get_pins [get_full_name $inst]/$pin]

      # Measure a gated register file pin at its gate's clock pin where the plan holds there
      if {$master eq $regfile_master && $regfile_clock_gates && [dict get $regfile_gate_reference $pin] eq "gate"} {
        set driver [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
        set gate [get_cells -of_objects $driver]
        if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
          error "clock check: [get_full_name $macro_pin] is not driven by a clock gate"
        }
        set macro_pin [get_pins [get_full_name $gate]/CLK]
      }
      dict lappend macro_pins "$master/$pin" $macro_pin
    }
  }
}
puts "clock check: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops ctl_clk]] on ctl_clk, \
[llength [concat {*}[dict values $macro_pins]]] macro clock pins"
if {[llength [dict get $flops clk]] == 0} { error "clock check: no flops on clk" }

# Check that a tree exists: no flop hangs on the clock port's own net
set port_net [[$block findBTerm $clock_port] getNet]
set on_port 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr on_port }
}
if {$on_port > 0} {
  fail "tree: $on_port flops hang on the clk port net, so no tree is built"
} else {
  pass "tree: no flop on the clk port net"
}

# Give the latency of a list of arrivals
proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Report each branch of the tree
dict for {branch times} $branches {
  if {[llength $times] == 0} { continue }
  lassign [spread $times] low high mean
  puts [format "info %s: %s flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d flops" \
    $corner $branch $low $high $mean [expr {$high - $low}] [llength $times]]
}

# Hold the flops of each domain within the skew limit
set means {}
foreach domain {clk ctl_clk} {
  set times [dict get $flops $domain]
  if {[llength $times] == 0} { continue }
  lassign [spread $times] low high mean
  dict set means $domain $mean
  set message [format "%s: %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d flops" \
    $corner $domain $low $high $mean [expr {$high - $low}] [llength $times]]
  if {$high - $low > $clock_skew_limit} { fail "$message, over $clock_skew_limit" } else { pass $message }
  puts [format "info %s: %s earliest sink %s at %.1f ps, latest %s at %.1f ps" $corner $domain \
    [lindex [dict get $earliest $domain] 1] [lindex [dict get $earliest $domain] 0] \
    [lindex [dict get $latest $domain] 1] [lindex [dict get $latest $domain] 0]]
}
puts [format "info %s: ctl_clk mean arrival %+.1f ps from the clk mean" $corner \
  [expr {[dict get $means ctl_clk] - [dict get $means clk]}]]

# Hold each macro clock pin to its planned offset from the mean flop, at the slow corner
foreach kind [dict keys $plans] {
  set pins [expr {[dict exists $macro_pins $kind] ? [dict get $macro_pins $kind] : {}}]
  if {[llength $pins] == 0} {
    fail "$corner: no $kind clock pin found"
    continue
  }
  set offsets {}
  set arrivals {}
  foreach pin $pins {
    set time [arrival $pin clk]
    if {$time eq ""} { error "clock check: no clk arrival at [get_full_name $pin] at the $corner corner" }
    lappend arrivals $time
    lappend offsets [expr {$time - [dict get $means clk]}]
  }
  lassign [spread $offsets] low high
  lassign [spread $arrivals] first last
  set plan [dict get $plans $kind]
  set message [format "%s: %s (%d) insertion %.1f to %.1f ps, %.1f to %.1f ps from the mean flop" \
    $corner $kind [llength $pins] $first $last $low $high]
  if {$corner ne "slow"} {
    pass $message
  } elseif {$low < $plan - $macro_clock_tolerance || $high > $plan + $macro_clock_tolerance} {
    fail "$message, planned $plan +- $macro_clock_tolerance"
  } else {
    pass "$message, planned $plan"
  }
}

# Trace each spare flop's clock back to the port: through buffers only, so never behind a clock gate
set spare_flops 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} { continue }
  incr spare_flops
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  set source ""
  while {$net ne "NULL" && $levels < 40} {
    if {[llength [$net getBTerms]] > 0} { set source [[lindex [$net getBTerms] 0] getName]; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set source [expr {$driver eq "" ? "nothing" : "[$driver getName] ([[$driver getMaster] getName])"}]
      break
    }
    set net [[$driver findITerm A] getNet]
    incr levels
  }
  if {$source ne $clock_port} {
    lappend stray "[$inst getName] clocked from $source"
  } elseif {$levels == 0} {
    lappend stray "[$inst getName] on the port net, off the tree"
  }
}
if {$spare_flops == 0} {
  fail "spares: no spare flops"
} elseif {[llength $stray] > 0} {
  foreach item [lrange $stray 0 4] { puts "  $item" }
  fail "spares: [llength $stray] of $spare_flops spare flops not on a leaf of the ungated tree"
} else {
  pass "spares: $spare_flops spare flops on leaves of the ungated tree"
}

if {$failures > 0} {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: passed"
