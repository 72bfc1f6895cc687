# Fill and final views

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/12_repaired_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
check_macros
check_supplies
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/final.v

# Extract and time both corners on the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}
report_figures "finish: extracted"

# Count the pins over their slew or load limit on the extracted wires
foreach check {-max_slew -max_capacitance} {
  tee -quiet -variable text [list report_check_types $check -violators]
  puts "finish: [regexp -all -line {VIOLATED} $text] pins over the $check limit"
}
check_constrained
