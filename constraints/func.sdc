# Maturin-PRS functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Control clock
# ctl_clk starts at the output of the ICG cell in u_ctl_clock. The layout is read flat, so the clock is put on the
# leaf pin, which only a clock gate has, rather than on a module pin.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_ctl_clock*/GCLK]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two memory macros come with a typical Liberty view only, so they carry a 10% derate in place of the 5% of the
# characterized cells.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Scan enable
# scan_en is held low in functional mode. The layout sets flow_scan_free to keep the scan paths timed, so that
# they also get hold repair.
if {![info exists flow_scan_free]} {
    # Keep scan enable off in functional mode
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en switches only between shift and capture, with the shift clock at 10 ns, so its setup is not held to
    # the core period. Its hold check stays.
    set_false_path -setup -from [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# Packet input
set packet_in [get_ports {pkt_valid pkt_data[*] pkt_sop pkt_eop pkt_empty[*]}]
set_input_delay {*}$core -max 425 $packet_in
set_input_delay {*}$core -min 0 $packet_in
set_output_delay {*}$core -max 425 [get_ports pkt_ready]
set_output_delay {*}$core -min 0 [get_ports pkt_ready]

# Header vector
set vector_out [get_ports {hv_valid hv_data[*] hv_hdr_valid[*] hv_error}]
set_input_delay {*}$core -max 375 [get_ports hv_ready]
set_input_delay {*}$core -min 0 [get_ports hv_ready]
set_output_delay {*}$core -max 375 $vector_out
set_output_delay {*}$core -min 0 $vector_out

# AXI4-Lite on the control clock
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
    s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$control -max 1040 $axil_in
set_input_delay {*}$control -min 0 $axil_in
set_output_delay {*}$control -max 1040 $axil_out
set_output_delay {*}$control -min 0 $axil_out

# Control clock enable and scan
set other_in [get_ports {ctl_clk_en scan_en scan_in[*]}]
set_input_delay {*}$core -max 375 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
set resets [get_ports {core_rst_n ctl_rst_n}]
set_input_delay {*}$core -max 375 $resets
set_input_delay {*}$core -min 0 $resets
# Both resets are asynchronous and enter through a synchronizer of their own domain. Bound the path to the first
# stage by one core period so that the synchronizer sees a clean edge.
set_max_delay 943 -ignore_clock_latency -from $resets
# Asynchronous resets have no hold requirement
set_false_path -hold -from $resets
