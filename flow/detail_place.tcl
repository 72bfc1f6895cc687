# Detailed placement

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/6_scan_stitch.odb
read_constraints $::env(SYNTH_SDC)
router_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer between each port and its logic
buffer_ports

# Keep each input pin's net to its buffer alone, where the outline asks, so that later repair hangs no buffer of its
# own on the pin's wire
if {$hold_port_nets} {
  set held 0
  foreach port [all_inputs -no_clocks] {
    set_dont_touch [get_nets -of_objects $port]
    incr held
  }
  puts "detailed placement: the nets of $held input pins held"
}

# Repair slew and load, the scan enable among them
estimate_parasitics -placement
repair_design

# Legalize, then improve wire length and timing in place
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Hold the spare cells where they were legalized, so that later stages do not spread the clusters
if {$spare_firm} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "detailed placement: $count spare cells held in place"
}

global_connect
check_constrained
check_macros
check_supplies
write_db $layout_dir/7_placed.odb
write_def $layout_dir/placed.def

# Leave the taps out of the netlist, since they have no timing view
write_verilog -remove_cells [list $tap_master] $layout_dir/placed.v
