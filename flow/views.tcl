# Hand-off views of one corner

set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

set corner $::env(VIEW_CORNER)
set views $layout_dir/views
file mkdir $views

read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# Read the constraints without the ports' driving cells, which a timing model would count into every arc
set constraints [open $::env(SYNTH_SDC)]
set text [read $constraints]
close $constraints
set copy [open $views/constraints_$corner.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy
set ::clock_tree_built 1
read_constraints $views/constraints_$corner.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
report_figures "views: $corner"

# Write the timing model of this corner
write_timing_model -corner $corner -library_name maturin_prs_$corner $views/maturin_prs_$corner.lib
puts "views: wrote $views/maturin_prs_$corner.lib"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/maturin_prs.lef
  write_sdc $views/maturin_prs.sdc
  file copy -force $layout_dir/final.v $views/maturin_prs.v
  file copy -force $layout_dir/final.spef $views/maturin_prs.spef
  puts "views: wrote the LEF abstract, constraints, netlist and parasitics in $views"
}
