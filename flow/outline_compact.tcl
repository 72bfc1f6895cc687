# Compact outline

# Floorplan
# The die is the largest twice-as-wide-as-tall rectangle of whole rows within 21,447 um2: 375 rows of 3,790 sites,
# 206.82 x 103.41 um. The netlist then fills about 60 % of the core less the macros at the start.
set core_utilization 0.60
set core_rows 375
set core_sites 3790
set die_area_goal 21447

# Power grid
# The register files' current comes down through the one M7 strap of each net that crosses a bank, and an M8
# strap every 10 um gives it few vias to M7. M7 straps over the banks every 4.32 um and M8 straps every 5.4 um take
# the estimated drop at the banks from 3.2 % to about 2.1 %. M7 straps every 2.16 um gained 0.1 % more but left
# too few M7 tracks over the banks for the router. A pitch of 5.4 um leaves 1.1 um between the 1.6 um M8 straps of
# the two nets, and M8 wants 1.0 um beside wires that wide.
set strap_pitch_m8 5.4
set regfile_upper_straps {M7 0.544 4.32 1.08}

# Spare cells
# On this core, legalization after the clock tree and repair moved spare cells up to 22 um from their cluster and
# left row points 28 um from the nearest cluster, so the clusters are held once placed.
set spare_firm 1

# At the plan's largest pitch, 21 um, this die takes a grid of 10 x 5, whose cell corners lie 14.4 um from the nearest
# cluster, 0.6 um inside the reach, and on run r23's layout a row point beside the register files ended 15.16 um from
# the cells of its cluster. At 20 um the grid is 11 x 6 and its cell corners lie 12.7 um away.
set spare_pitch 20.0

# Timing repair
# Change 2 of B0 puts two spare gates in front of the read mux of ERROR bit 7, about 40 ps, and the compact layout
# left that path 21 ps of slack, so A0 keeps 60 ps more on it, as it does on the next-state paths for change 1.
set register_setup_reserve {u_regs.read_data_q\[7\]* 60}

# Change 1 gates the four hit nets, which also reach the contexts' registers and 16 clock gates, not only the
# table. On trial 8 those paths kept about 45 ps in A0 and B0 ended at -1.0 ps, so every register behind the hit
# nets keeps the 60 ps that the plan gives the next-state paths.
set net_setup_reserve {u_engine.key_hit* 60}

# Timing repair effort
# On this core the repair on the extracted routes stopped with a quarter of the core free, because by the router's
# default price of area against speed further steps cost more than they gained, and the extraction selects of
# context 0 ended at -41.6 ps. With a price of 10 % of cell area for 1 % of the period and a higher effort, the
# same layout ends at +42.4 ps for 0.4 % more cell area.
set repair_area_for_speed 10
set repair_effort high

# Input buffers
# Repair moved the buffers of s_axil_wdata and s_axil_wstrb up to 70 um into the core, towards their registers beside
# the register block, and left those ports about 20 fF of wire at up to 136 ps of slew. The slow timing model then
# asked up to 9.1 ps less hold than the block at those ports. Every input's buffer is therefore held at its pin.
set input_buffers_at_pins 1

# Placement
# A target density just above the utilization spreads the crossbars evenly, which leaves fewer crowded gcells than
# a target of 0.70.
set place_density 0.63

# Metal-only change
# On the compact layout with its pins clear of the register files, repair remapped the inverter in front of
# u_regs.read_data_q[7], whose read value change 2 of B0 rewires, into an AOI21, and the ECO found no inverter. It is
# kept with its mux as synthesis built them, as on the derivative.
set eco_flop_inputs {u_regs.read_data_q\[7\]*}
