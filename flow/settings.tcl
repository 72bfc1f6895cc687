# Layout settings

# Floorplan
# The core is frozen at the outline that 48 % gave for the netlist of the frozen RTL. The floorplan still derives
# the size from the netlist and prints it, and the utilization it reports must stay near 48 %.
set core_utilization 0.48
set core_rows 408
set core_sites 4120
set die_area_goal 25232
set die_aspect 2.0
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Table SRAMs and header-buffer register files
set sram_master fakeram_256x128
set sram_orient R0
set sram_channel 4.32
set regfile_master fakeregfile_64x64
set regfile_orients {R0 R0 MY MY}
set regfile_channel 4.32
set macro_halo 1.08

# Row pieces narrower than this get no tap and stay empty
set short_row_width 14.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups {
  top    {pkt_*}
  bottom {hv_*}
  left   {s_axil_* clk core_rst_n ctl_rst_n ctl_clk_en scan_*}
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 40.0
set bump_offset 20.0
set bump_pad 16.0
set strap_width_m5 0.12
set strap_pitch_m5 5.4
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_width_m8 1.6
set strap_pitch_m8 10.0
set strap_width_m9 1.6
set strap_pitch_m9 8.0
set regfile_strap_width 0.216
set regfile_strap_pitch 1.08
set regfile_upper_straps {}

# Placement
set place_density 0.60
set scan_chains 16
set asynchronous_inputs {core_rst_n ctl_rst_n}

# Clock tree
# The tree is estimated on M5, where it is routed, rather than by the platform's slower clock wire.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_trim {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Skew limit between flops of a domain, for the tree and its check, and a macro pin's distance from its plan, in ps
set clock_skew_limit 40

# Skew that the tree builder aims at, in ps; empty for the limit itself
set clock_tree_skew {}

# Whether the buffer in front of each register file gate stands beside the tree driver that it hangs on, rather than
# at its macro
set gate_buffer_at_source 0
set macro_clock_tolerance 15

# Macro clock pins and their arrival against the mean flop, in ps at the slow corner
set sram_clock_pins {clk -50}
set regfile_clock_pins {wclk -50 rclk 0}

# Register file clock gates of a derivative, which the tree hangs in place of the register file clock pins, their
# cell, and whether each pin's planned arrival holds at the pin or at its gate's clock pin
set regfile_clock_gates 0
set regfile_gate_cell {}
set regfile_gate_reference {wclk pin rclk pin}

# Nets kept whole for the metal-only change
set eco_nets {u_engine.key_hit* u_engine.take_default u_regs.error_clear*}

# Flops whose input mux the metal-only change rewires, kept with their inverter and mux where an outline names them
set eco_flop_inputs {}

# Whether the metal-only change parts the load of a spare inverter whose estimated slew is high
set eco_slew_check 0

# Timing repair
# Paths into the table SRAMs are repaired to a further 60 ps, which the B0 change may spend on the next-state select.
set setup_margin 10
set hold_margin 10
set sram_setup_reserve 60
set register_setup_reserve {}
set net_setup_reserve {}

# Cell area, in percent, that repair may spend for 1 % of the period, and the repair's effort; empty for the
# router's defaults
set repair_area_for_speed {}
set repair_effort {}

# Input buffers
# On release 1.0's outline relaid with the mended RTL, repair moved the buffer of s_axil_wdata[16] 49 um into the
# core, and the slow timing model then asked up to 2.0 ps less hold than the block at the AXI4-Lite write ports.
# Holding the port buffers at their pins left repair free to hang buffers of its own on the pins' nets, 49 um in on
# release 1.0's outline and 92 um on the compact one, and the model still asked up to 2.4 ps less hold there. Every
# outline now puts each input pin's buffer beside its pin and holds the pin's net, as the derivative did first.
set input_buffers_at_pins 1
set hold_port_nets 1

# The held buffers were then legalized with the logic, which pushed those of close pins up to 40 um into the core
# (s_axil_wdata[30] on release 1.0's layout of run r23, whose slow timing model asked 1.38 ps less hold than the
# block there). Each is now put on the free sites nearest its pin before the logic is legalized.
set port_buffers_on_sites 1

# A pin on the north edge above the register files has no row beneath it, and its buffer stood 12 to 25 um away on
# run r23's layouts (the compact slow timing model asked 18.2 ps less hold than the block at pkt_data[150]). That
# stretch of the edge is kept free of pins.
set top_pins_clear_of_regfiles 1

# Share of the slew and load limits, in percent, that repair on global routes keeps for detailed routing
set electrical_margin 15

# Routing
# Global routing keeps the full track count. With about 30 % of the tracks in use, a derating only turns the crowd
# at the register files' pin edges into overflow. Detailed routing clears that crowd either way, faster with one.
set layer_adjustment 0.0
set fill_cells {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# Reports
set report_groups {
  L1 {-from u_state_table*}
  L2 {-to u_state_table*}
  crossbar_select {-to *u_crossbar*}
  crossbar_write {-from *u_crossbar*}
}
set slvt_share_limit 0.32

# Spare cells
set spare_share 0.02
set spare_growth 1.0
set spare_pitch 21.0
set spare_reach 15.0
# The spare stage puts a cluster's cells on one point and legalization spreads them round it; the reach is judged
# from the mean of the legalized cells, which on run r23's compact layout stood far enough off for a row point
# measured at 14.81 um at the stage to lie 15.16 um from the cells. The stage aims this much inside the reach.
set spare_reach_margin 1.0
set spare_vt L
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 3 AOI22x1 2 OAI22x1 2 XOR2x1 2 BUFx2 2 SDFHx1 4}
set spare_tie TIELOx1
set spare_firm 0
set spare_anchors {
  engine {u_engine.key_hit* u_engine.take_default u_engine.key_past_end_q*}
  error_register {u_regs.error_q* u_regs.error_clear* u_regs.read_data_q?7?*}
}
set clock_port clk

# Outline of a derivative, whose settings replace those above
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  source [file join [file dirname [info script]] outline_$::env(OUTLINE).tcl]
}
