First placement
===============

The netlist of the first synthesis (RTL commit c1ef584) was taken through
floorplan, power grid, scan swap, global placement, spare cells, scan
stitching and detailed placement with the flow's scripts, at 3 threads.

The floorplan script sized the outline from the scan netlist: 7,712 um2 of
cells after the scan swap, 57.8 um2 of taps and 6,554 um2 of macros gave a
core of 213.84 x 105.84 um (392 rows) in a die of 216.00 x 108.00 um. Cells
filled 48.32% of the core less the macros at the floorplan and 50.76% after
placement repair, spares excluded. The 51 spare clusters hold 1,020 cells
(1.96% of instances), and every row point lies within 13.4 um of one. The 16
scan chains hold 596 or 597 flip-flops each.

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks, scan_en low)
     - value
   * - setup WNS, TNS
     - -14.0 ps, -14.0 ps (one endpoint)
   * - hold WNS
     - -8.7 ps (before the clock tree)
   * - worst L1
     - SRAM read data to ``u_engine.key_past_end_q``, -14.0 ps
   * - worst L2
     - into the SRAM ``ce_in``, +41.3 ps; ``addr_in``, +58.0 ps
   * - worst crossbar select, write
     - +12.4 ps, +96.0 ps
   * - SLVT share
     - 10.0% of cells

The goal of the first placement, WNS no worse than -47 ps, was met. The L2
paths into the SRAMs, though, are the ones that lose 60 ps when the table is
clocked early, and the B0 change needs another 60 ps on them, so about 120 ps
were missing there. Record r03 follows from this.

A trial global route used 29.6% of the tracks (M4 38.4%, M6 34.6%), with one
track of overflow. The tightest gcell, at 124%, lay at the west-facing pin
edge of register file ``u_bank[0]``, and 4.2% of the die was above 100%.
The picture (doc/images/placed.png) shows the table SRAMs against the east
edge and the vector pins packed along the south edge west of them.

The early sign-off run on the placed DEF ended PARTIAL with every check that
it runs passing, in 600 s.
