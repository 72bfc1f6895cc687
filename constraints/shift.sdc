# Maturin-PRS scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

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
# scan_en is held high while the chains shift. It also opens the control clock gate, so ctl_clk is not defined in
# this mode and every flip-flop shifts on clk.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ports
# Every data port is slow in this mode and gets the scan budget.
set shift_in [get_ports {ctl_clk_en pkt_valid pkt_data[*] pkt_sop pkt_eop pkt_empty[*] hv_ready
    s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready scan_en scan_in[*]}]
set_input_delay {*}$core -max 4000 $shift_in
set_input_delay {*}$core -min 0 $shift_in
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Resets
set resets [get_ports {core_rst_n ctl_rst_n}]
set_input_delay {*}$core -max 4000 $resets
set_input_delay {*}$core -min 0 $resets
# Both resets are asynchronous and enter through a synchronizer of their own domain. Bound the path to the first
# stage by one shift period, which also holds the scan budget of 4 ns in front of it.
set_max_delay 10000 -ignore_clock_latency -from $resets
# Asynchronous resets have no hold requirement
set_false_path -hold -from $resets
