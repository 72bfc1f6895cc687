# Timing of the routed block in a plain session

source flow/read_routed.tcl
source [file join [file dirname [info script]] interfaces.tcl]

# Read the constraints once the clock tree is built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Print the totals, each interface's worst paths and the clock arrival at each reference register
report_totals
report_interfaces $::env(VIEW_INTERFACES)
report_references $::env(VIEW_REFERENCES)

# Print each interface again without the credit for the clock path that a port's reference register shares with
# the register at the other end, which a timing model cannot hold
set sta_crpr_enabled 0
report_interfaces $::env(VIEW_INTERFACES) uncredited
if {$::env(VIEW_PORTS)} {
  report_ports
}
