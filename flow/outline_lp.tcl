# Low-power outline

# The compact outline's die, grid, placement and repair settings
source [file join [file dirname [info script]] outline_compact.tcl]

# Power grid
# The derivative routes with the M7 straps over the banks every 4.32 um, which keep its drop at the banks lower.
set regfile_upper_straps {M7 0.544 4.32 1.08}

# Clock tree
# Each register file clock pin has a clock gate in front of it. The tree hangs the gate's clock pin, so that the
# pin behind it arrives at the planned time, and keeps the net from the gate to the pin.
set regfile_clock_gates 1

# The wrapper's gate, an ICGx1, took 180 to 200 ps at the slow corner from its clock to the 25 fF pin on the first
# trial. An ICGx5 takes about 56 ps.
set regfile_gate_cell ICGx5_ASAP7_75t_L

# The tree builder met the 40 ps limit only coarsely on release 1.1's compact tree (40.0 ps at SS, between gated
# flops), and on the derivative's placement its tree came to 53.6 ps. Aimed at 20 ps, it gave 33.1 ps.
set clock_tree_skew 20

# Behind its gate a register file pin needs its buffer about 85 ps ahead of the pin, so the derivative hangs those
# buffers high in the tree, three of them on one net two levels below the root. Standing at the macros, the buffers
# added their long wires to those nets, the mean flop came 13 ps later and the tree 59.5 ps wide. The buffers stand
# beside the drivers that they hang on.
set gate_buffer_at_source 1

# Spare cells
# The share is counted at global placement, and the compact layout then grew from 55,211 instances at that stage to
# 63,496 routed, which left 1.74 % spares. The derivative sizes its clusters for the routed count.
set spare_growth 1.15

# Input pins
# On the derivative's layout, repair hung a buffer of its own on the pins of s_axil_wstrb[0] and [3] and
# s_axil_wdata[21], [23] and [29], up to 104 um into the core, and the slow timing model then asked up to 9.0 ps less
# hold than the block at those pins. The pins' nets are held once their buffers are in.
set hold_port_nets 1

# Metal-only change
# On the derivative's second layout, repair remapped the inverter and the mux in front of u_regs.read_data_q[7], whose
# read value change 2 of B0 rewires, and the ECO found no mux. They are kept as synthesis built them.
set eco_flop_inputs {u_regs.read_data_q\[7\]*}

# Synthesis of the gated RTL gave u_engine.key_hit[0] 18 loads over 95 um, where the released layouts have at most
# four within 9 um, and the spare INVx1 that drives it in B0 reached 397 ps of slew once routed. The ECO parts such
# a load behind a spare buffer.
set eco_slew_check 1

# Input pins and spare cells as laid out in run r23
# The derivative's layout of run r23 passes its view and spare checks with its pins' buffers legalized with the
# logic, pins above the register files and clusters on a 21 um grid aimed at the reach itself. It keeps those
# settings, and with them the layout that was signed off there.
set port_buffers_on_sites 0
set top_pins_clear_of_regfiles 0
set spare_reach_margin 0.0
set spare_pitch 21.0
