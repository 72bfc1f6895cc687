# Hand-off views of one corner

set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

set corner $::env(VIEW_CORNER)
set views $layout_dir/views
file mkdir $views

read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# Read the functional constraints as sign-off reads them, less the ports' driving cells
# A driving cell would be counted into every arc of the timing model, and the chip puts its own drivers there.
set constraints [open $::env(VIEW_SDC)]
set text [read $constraints]
close $constraints
set copy [open $views/model_constraints_$corner.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy
set ::clock_tree_built 1
read_constraints $views/model_constraints_$corner.sdc
set_propagated_clock [all_clocks]
report_figures "views: $corner"

# Set the model writer's own options, which the tools folder keeps
if {[info exists ::env(MODEL_HOOK)] && $::env(MODEL_HOOK) ne ""} {
  source $::env(MODEL_HOOK)
  model_options
}

# Write the timing model of this corner
write_timing_model -corner $corner -library_name maturin_prs_$corner $views/maturin_prs_$corner.lib
puts "views: wrote $views/maturin_prs_$corner.lib"

# Write the LEF abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/maturin_prs.lef
  puts "views: wrote $views/maturin_prs.lef"
}
