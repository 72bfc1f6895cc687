# Global route

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/9_repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
router_options
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports
file delete -force $reports/global_route_congestion.rpt

# Route on the gcell grid, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
tee -variable log [list global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+ /\s+\d+ /\s+(\d+)$} $log -> usage overflow]} {
  error "global route: no congestion report"
}
puts "global route: $usage % of the tracks used, overflow $overflow"
if {$overflow > 0} { error "global route: overflow on $overflow tracks" }
estimate_parasitics -global_routing
report_figures "global route: routed"

# Repair on the routes' parasitics, then reroute what moved
reserve_sram_setup
reserve_register_setup
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose

# Time with the constraints as written
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_figures "global route: repaired"

# Check antennas; the technology LEF of this kit states no antenna rules
set antennas [check_antennas]
puts "global route: $antennas antenna violations"
if {$antennas > 0} { error "global route: antenna violations, with no diode cell in the kit" }

global_connect
check_constrained
check_macros
check_supplies
write_db $layout_dir/10_global_route.odb
