# Placed design reports

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/7_placed.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Hold scan_en low as the functional mode does at sign-off, since the flow's constraints leave it free
set_case_analysis 0 [get_ports scan_en]

set reports $layout_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Report slack at the slow corner
tee -quiet -file $reports/placed_timing.rpt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
puts "placed: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "placed: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps (ideal clocks)"

# Report the worst paths of each loop cycle and of the crossbars
foreach {name selection} $report_groups {
  set option [lindex $selection 0]
  set objects [get_cells -quiet [lindex $selection 1]]
  if {[llength $objects] == 0} {
    puts "placed: no cells for $name ([lindex $selection 1])"
    continue
  }
  tee -quiet -file $reports/placed_$name.rpt [list report_checks -path_delay max $option $objects -group_path_count 10 -endpoint_path_count 1 -digits 1]
  tee -quiet -variable summary [list report_checks -path_delay max $option $objects -format end -group_path_count 5]
  puts "placed: worst $name paths"
  puts $summary
}

# Count the cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { continue }
    dict incr counts $vt
    incr total
  }
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
puts [format "placed: %d cells, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%%s" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * $slvt_share}] [expr {$slvt_share > $slvt_share_limit ? ", above the limit" : ""}]]
tee -file $reports/placed_area.rpt {report_design_area}

# Estimate congestion by a trial global route
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
