# Timing of the block's model in a wrapper netlist

source [file join [file dirname [info script]] interfaces.tcl]
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $::env(VIEW_CORNER)]

# Read the block as the chip sees it, and the library of the ports' driving cell
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_MODEL)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz

# Read the wrapper and the block's constraints restated against its clock pin
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Print the totals, each interface's worst paths and what every port asks of the outside
report_totals
report_interfaces $::env(VIEW_INTERFACES)
report_ports
