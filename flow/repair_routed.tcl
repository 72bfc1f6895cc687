# Timing repair on the routed layout

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/11_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
router_options
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer

# Extract the routed wires and time them at both corners
proc extract_routes {} {
  global platform layout_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/routed.spef
  }
}
extract_routes
report_figures "repair routed: before"

# Count the pins over their slew or load limit
proc electrical_misses {} {
  set misses 0
  foreach check {-max_slew -max_capacitance} {
    tee -quiet -variable text [list report_check_types $check -violators]
    incr misses [regexp -all -line {VIOLATED} $text]
  }
  return $misses
}

# Repair on the extracted wires and reroute what changed, in two rounds or more
# A buffer that repair adds has no route yet and is priced by placement, so the later rounds repair the slews of
# the new wires, which can run long around the register files. On release 1.0's outline the second round's buffers
# left one output path with a 45 fF wire and 365 ps of slew, so rounds go on while pins are over their limits.
reserve_sram_setup
reserve_register_setup
for {set round 1} {$round <= 4} {incr round} {
  if {$round > 1} {
    extract_routes
    if {$round > 2 && [electrical_misses] == 0} { break }
  }
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  if {$round == 1} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/repair_routed_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "repair routed: round $round, [detailed_route_num_drvs] violations left by the router"
}

# Write the database before extraction, which drops the router's patches
global_connect
check_macros
check_supplies
write_db $layout_dir/12_repaired_routed.odb

# Time the new wires with the constraints as written
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
extract_routes
report_figures "repair routed: after"
foreach check {-max_slew -max_capacitance} {
  tee -quiet -variable text [list report_check_types $check -violators]
  puts "repair routed: [regexp -all -line {VIOLATED} $text] pins over the $check limit"
}
