# Global placement

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/3_scan_swap.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained -unstitched

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Connect the supplies of the cells that placement added
global_connect

check_constrained -unstitched
check_macros
check_supplies -floorplanning
write_db $layout_dir/4_global_place.odb
