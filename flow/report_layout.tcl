# Routed design reports

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}

# Hold scan_en low as the functional mode does at sign-off, since the flow's constraints leave it free
set_case_analysis 0 [get_ports scan_en]

set reports $layout_dir/reports
file mkdir $reports
set block [ord::get_db_block]
report_figures "routed"

# Report the worst paths at both corners
foreach corner {slow fast} path_delay {max min} {
  tee -quiet -file $reports/routed_${corner}_$path_delay.rpt [list report_checks -path_delay $path_delay -scene $corner \
    -group_path_count 5 -fields {slew cap fanout} -digits 1]
}

# Report the worst paths of each loop cycle and of the crossbars at the slow corner
foreach {name selection} $report_groups {
  set option [lindex $selection 0]
  set objects [get_cells [lindex $selection 1]]
  tee -quiet -file $reports/routed_$name.rpt [list report_checks -path_delay max -scene slow $option $objects \
    -group_path_count 10 -endpoint_path_count 1 -digits 1]
  tee -quiet -variable summary [list report_checks -path_delay max -scene slow $option $objects -format end \
    -group_path_count 3]
  puts "routed: worst $name paths"
  puts $summary
}

# Check the B0 hooks: named nets and register, and the slack of the next-state paths through them
set missing {}
foreach pattern $eco_nets {
  if {[llength [get_nets -quiet $pattern]] == 0} { lappend missing $pattern }
}
foreach name {u_engine.key_hit[0] u_engine.key_hit[1] u_engine.key_hit[2] u_engine.key_hit[3] u_engine.take_default} {
  if {[$block findNet $name] eq "NULL"} { lappend missing $name }
}
if {[llength [get_cells -quiet u_engine.key_past_end_q*]] == 0} { lappend missing u_engine.key_past_end_q }
if {[llength $missing] > 0} {
  puts "routed: B0 hooks missing: $missing"
} else {
  puts "routed: B0 hooks present: [llength [get_nets $eco_nets]] nets, register [get_full_name [get_cells u_engine.key_past_end_q*]]"
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
tee -quiet -file $reports/routed_b0_next_state.rpt [list report_checks -path_delay max -scene slow \
  -through [get_nets {u_engine.key_hit* u_engine.take_default}] -to $sram_inputs -digits 1]
tee -quiet -variable summary [list report_checks -path_delay max -scene slow \
  -through [get_nets {u_engine.key_hit* u_engine.take_default}] -to $sram_inputs -format end -group_path_count 3]
puts "routed: next-state paths through the B0 hooks, which keep 60 ps for the B0 change"
puts $summary

# Report paths into and out of the register files at both corners
set regfile_cells [get_cells -filter "ref_name == $regfile_master"]
foreach corner {slow fast} path_delay {max min} {
  foreach option {-to -from} {
    tee -quiet -variable summary [list report_checks -path_delay $path_delay -scene $corner $option $regfile_cells \
      -format end -group_path_count 2]
    puts "routed: register files, $corner $path_delay $option"
    puts $summary
  }
}

# Count the cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
puts [format "routed: %d cells, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
tee -file $reports/routed_area.rpt {report_design_area}
