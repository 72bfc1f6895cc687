# Hand-off constraints of one mode

source [file join [file dirname [info script]] read_routed.tcl]

# Resolve the port budgets against the routed clock tree
# The mode's SDC takes each budget from the register nearest the mean clock arrival, through a helper that it
# sources. Written back after reading, the constraints name that register's clock pin and hold every figure, so the
# chip reads them without the helper. With both corners loaded, the register is the one nearest the mean at both.
# Slack is not reported here, because a session of two corners gives the control clock the slow latency up to its
# gate at the fast corner too. The view check times each corner in a session of its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
