# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] read_routed.tcl]

# Resolve the port budgets against the routed clock tree
# The mode's SDC takes each budget from the register nearest the mean clock arrival, through a helper that it
# sources. Written back after reading, the constraints name that register's clock pin and hold every figure, so the
# chip reads them without the helper.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"

# Print each register's signed distance from its clock's mean arrival at this corner
# One file must name one register for both corners, and a session of two corners gives the control clock the slow
# latency up to its gate at the fast corner too. Each corner is therefore measured in a session of its own, through
# the helper's own measure of the arrivals, and views_reference.py picks the register from both.
set offsets [open $::env(VIEW_OFFSETS) w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "views: $name has [dict size $means] corners of arrivals, not one"
  }
  set mean [lindex [dict values $means] 0]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} { continue }
    set time [lindex [dict values [dict get $rising $name]] 0]
    puts $offsets [format "%s %s %.6f" $name [get_full_name $pin] [sta::time_sta_ui [expr {$time - $mean}]]]
  }
}
close $offsets
puts "views: wrote $::env(VIEW_OFFSETS)"
