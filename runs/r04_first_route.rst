First routed layout
===================

The netlist of RTL commit eadb91a (shortened L2 loop, 49,041 standard cells
from synthesis) was taken from floorplan to GDS in one run at 8 threads, with
timing repair at the SS and FF corners after the clock tree and after global
routing. Repair works with 10 ps of setup and hold margin, and in its sessions
the table SRAM clock pins carry 60 ps of extra setup uncertainty, which keeps
the B0 reserve on the L2 paths.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF)
     - cells
     - area (um2)
     - time
   * - clock tree, before repair
     - -28.6
     - -1,929.4
     - -38.8
     - 58,679
     - 9,080.5
     - 69 s
   * - repair (1,510 hold buffers)
     - +33.9
     - 0
     - +10.0
     - 59,442
     - 9,207.3
     - 40 s
   * - global route, as routed
     - -65.3
     - -584.0
     - -29.6
     - 59,442
     - 9,207.3
     -
   * - global route, repaired (1,127 hold buffers)
     - +35.7
     - 0
     - +10.1
     - 60,682
     - 9,350.4
     - 33 s
   * - detailed route, fill, extraction
     - +48.7
     - 0
     - +10.3
     - 60,682
     - 9,350.4
     - 118 s

Global routing had no overflow with 29.5% of the tracks in use, and the router
left no violation. The outline was 219.24 x 109.62 um, 47.99% full at the
floorplan. The Vt mix came out at 17.3% LVT, 80.3% RVT and 2.4% SLVT.

Global routing took 99 ps of setup at SS and 40 ps of hold at FF from the
repaired tree stage, and its own round of repair won both back. The cause of
the loss was not traced in this run.

The clock tree has one root (BUFx16f) and 1,427 buffers, with the clock wires
priced as M5. Routed and extracted, the flip-flops on ``clk`` see 223 to 260
ps at SS (skew 37.0 ps) and 131 to 155 ps at FF (skew 23.0 ps). Each macro
clock pin has its own buffer, hung on the tree net whose arrival fits.

.. list-table::
   :header-rows: 1

   * - clock pins
     - planned offset
     - SS
     - FF
   * - table SRAMs (4)
     - -50 ps
     - -57.2 to -49.4 ps
     - -30.3 to -25.2 ps
   * - register-file write clocks (4)
     - -50 ps
     - -54.7 to -36.9 ps
     - -32.2 to -20.7 ps
   * - register-file read clocks (4)
     - 0
     - -7.1 to +9.8 ps
     - -1.7 to +6.9 ps

The table clock's advance was cut from the plan's 60 ps to 50 ps because L1
had slack to spare and L2 keeps the B0 reserve. The early write clock gives
the register files their hold margin (worst +26.9 ps at FF at their pins).
All 255 spare flip-flops hang on leaf buffers of the ungated tree.

Worst routed paths at SS, with ``scan_en`` held low as in the functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - endpoint
   * - L1, from the table SRAMs
     - +85.8 ps
     - ``u_engine.base_plus_add_q[8]``
   * - L2, into the table SRAMs
     - +128.9 ps
     - ``u_state_table.u_bank[3].u_macro/ce_in``
   * - L2 next-state, through ``key_hit`` and ``take_default``
     - +158.4 ps
     - ``u_state_table.u_bank[1].u_macro/addr_in[4]``
   * - crossbar select
     - +71.3 ps
     - ``u_context[1].u_crossbar.value_q[6]``

The B0 reserve of 60 ps on the next-state paths holds with 98 ps to spare.

A sign-off run of the timing and layout groups on this layout (``-D
layout=build/layout/dev --only timing,placement,macros,grid,routing,antenna,
drc,lvs``) passed 14 checks, with antenna not applicable because the ASAP7
technology LEF states no antenna rules. It read setup +56.9 ps at SS and hold
+9.8 ps at FF.
