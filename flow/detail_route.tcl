# Detailed route

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/10_global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports
file mkdir $reports

# Route on the tracks between the signal layers
# The router goes on from the wires that a call leaves, so it is called again while that lowers the violations. On
# the compact outline the crowded pin edges of the register files left 275 violations after one call and 78 after
# two.
lassign [split $signal_layers -] bottom_layer top_layer
set violations -1
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set previous $violations
  set violations [detailed_route_num_drvs]
  puts "detail route: $violations violations left by the router after call $call"
  if {$violations == 0 || ($previous >= 0 && $violations >= $previous)} { break }
}
puts "detail route: $violations violations left by the router"

check_macros
write_db $layout_dir/11_routed.odb
