# Register file clock gate timing

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

set stage [expr {[info exists ::env(GATE_REPORT_STAGE)] ? $::env(GATE_REPORT_STAGE) : "9_repaired"}]
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final.spef
  }
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
set reports $layout_dir/reports
file mkdir $reports

# Return the rising clk arrival at a pin, midway between early and late
proc clock_arrival {pin_name scene} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "gate report: no rising clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Show each gate's clock arrival and delay at the slow corner
set mean [mean_clock_arrival clk slow]
puts [format "gate report: %s, mean flop arrival %.1f ps at the slow corner" $stage $mean]
foreach gate [get_cells -quiet u_header_buffer.u_bank*.u_*_gate.u_icg] {
  set name [get_full_name $gate]
  set pin [expr {[string match *write* $name] ? "wclk" : "rclk"}]
  set macro_pin [string map {u_write_gate.u_icg u_macro u_read_gate.u_icg u_macro} $name]/$pin
  set at_gate [clock_arrival $name/CLK slow]
  set at_pin [clock_arrival $macro_pin slow]
  puts [format "gate report: %-45s %s, gate clock %6.1f ps, pin %6.1f ps (%+.1f from the mean), gate delay %5.1f ps" \
    $macro_pin [get_property $gate ref_name] $at_gate $at_pin [expr {$at_pin - $mean}] [expr {$at_pin - $at_gate}]]
}

# Report the worst paths through the register file pins and gate enables
set groups {
  read_gate_enable {-to {u_header_buffer.u_bank*.u_read_gate.u_icg/ENA}}
  write_gate_enable {-to {u_header_buffer.u_bank*.u_write_gate.u_icg/ENA}}
  read_request {-to {u_header_buffer.u_bank*.u_macro/ren_in}}
  read_address {-to {u_header_buffer.u_bank*.u_macro/raddr_in*}}
  write_request {-to {u_header_buffer.u_bank*.u_macro/wen_in}}
  write_address_data {-to {u_header_buffer.u_bank*.u_macro/waddr_in* u_header_buffer.u_bank*.u_macro/wdata_in*}}
  read_data {-from {u_header_buffer.u_bank*.u_macro/rdata_out*}}
}
foreach {name selection} $groups {
  lassign $selection option pattern
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} { error "gate report: no pins for $name ($pattern)" }
  foreach {scene kind} {slow max fast min} {
    tee -quiet -variable text [list report_checks -scene $scene -path_delay $kind $option $pins -format end -digits 1 -group_path_count 1]
    set slack ""
    foreach line [split $text "\n"] {
      if {[regexp {([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> value]} { set slack $value }
    }
    if {$slack eq ""} { error "gate report: no $kind path for $name at $scene" }
    puts [format "gate report: %-18s %s %s slack %7.1f ps" $name $scene [expr {$kind eq "max" ? "setup" : "hold "}] $slack]
    tee -quiet -file $reports/gates_${stage}_${name}_$kind.rpt [list report_checks -scene $scene -path_delay $kind $option $pins -digits 1 -fields {slew cap fanout}]
  }
}
