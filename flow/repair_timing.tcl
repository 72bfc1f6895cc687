# Timing repair after the clock tree

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/8_clock_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
router_options
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_figures "repair timing: before"

# Repair setup, then hold at both corners with a margin
reserve_sram_setup
reserve_register_setup
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_figures "repair timing: repaired"

# Legalize what repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures "repair timing: legalized"

global_connect
check_constrained
check_macros
check_supplies
write_db $layout_dir/9_repaired.odb
