# Timing repair on the routed layout

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/11_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports

# Time the routed wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/routed.spef
}
report_figures "repair routed: before"

# Repair on the extracted parasitics, then reroute the nets that changed
reserve_sram_setup
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/repair_routed_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "repair routed: $violations violations left by the router"

# Write the database before extraction, which drops the router's patches
global_connect
check_macros
check_supplies
write_db $layout_dir/12_repaired_routed.odb

# Time the new wires with the constraints as written
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/routed.spef
}
report_figures "repair routed: after"
