Runs
====

Each row is one run of the flow that decided something. Times are at the SS
corner with 5% OCV and 30 ps setup uncertainty, hold at the FF corner. Before
the clock tree, clocks are ideal. Area is standard cells without fill.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - c1ef584
     - synthesis
     - -200.8 (report, no buffering)
     -
     -
     -
     -
     - 7,049.9
   * - r02
     - c1ef584
     - detailed placement
     - -14.0
     - -14.0
     - -8.7 (ideal clocks)
     - 1 track (trial)
     -
     - 7,712 (scan)
   * - r03
     - working tree after c328c9d
     - detailed placement
     - +27.4
     - 0
     -
     -
     -
     - 7,189.5 (synthesis)
   * - r04
     - eadb91a
     - GDS, sign-off timing and decks
     - +56.9 (sign-off)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - 0
     - 9,350.4
   * - r05
     - eadb91a (layout), working tree (RTL)
     - whole sign-off: FAIL on ir, rtl, record
     - +56.9 (SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9,364.3
   * - r06
     - e5ff72c (frozen)
     - whole sign-off: FAIL on electrical (slew), OPEN on ir
     - +10.5 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 9,925.2
   * - r07
     - e5ff72c (frozen)
     - whole sign-off: misses of r06 closed, FAIL only on their stale pending rows
     - +28.0 (SS)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 10,025.0
   * - r08
     - e5ff72c with the B0 patch
     - B0 ECO on the r07 layout to GDS, partial sign-off
     - +28.0 (SS)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 10,025.0 (no cell added)
   * - r09
     - e5ff72c, and B0 with its patch
     - clean checkout of 986816d to GDS, whole sign-off of both: SIGNOFF PASS for A0 and B0
     - +28.0 (SS)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 10,025.0
   * - r10
     - e5ff72c (frozen)
     - CI on clean clones of cd8d231 and 4c3eae8, through detailed placement: 1,774 s, then 551 s
     -
     -
     -
     -
     -
     - 7,747.1 (synthesis)
   * - r11
     - e5ff72c (frozen)
     - layout of 11b374c to GDS with the tree bounded at 40 ps, B0 ECO, sign-off's timing, power and drop checks
     - +58.2 (SS, sign-off)
     - 0
     - +12.2 (FF, sign-off)
     - 0
     - 0 (router)
     - 10,014.9
   * - r12
     - e5ff72c, and B0 with its patch
     - release run: clean checkout of 00a2774 to GDS, views, whole sign-off of both under the release bars: SIGNOFF PASS for A0 and B0
     - +58.2 (SS); B0 +47.3
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 10,014.9
   * - r13
     - e5ff72c (frozen), compact outline
     - global route, trials 1 and 2 (placement density 0.70 and 0.63)
     - -132.2, -24.0 (global routes, repaired)
     -
     - +9.7, +0.3 (FF)
     - 0 after rip-up (22,647 and 16,719 tracks at first)
     -
     - 9,872.9, 9,834.1
   * - r14
     - e5ff72c (frozen), compact outline
     - drop estimates of grid variants; trial 3 routed with 39 M8 spacing violations
     - +29.4 (global routes, trial 3)
     - 0
     -
     - 0
     - 39 (router)
     -
   * - r15
     - e5ff72c (frozen), compact outline
     - routed trials 5 to 8; sign-off's slack, electrical and clocks on trial 5
     - +25.8 (trial 5, sign-off); +42.4 (trial 8, router)
     - 0
     - +9.8 (trial 5, sign-off, FF)
     - 0
     - 0 (router, trials 5, 7, 8); 879 (trial 6)
     - 9,926.2 (trial 5), 9,968.9 (trial 8)
   * - r16
     - e5ff72c, and B0 with its patch, compact outline
     - layout of 3a7f705 to GDS, B0 ECO, sign-off's checks in parts with --record, own checks: all pass but the compact views
     - +33.6 (SS, sign-off); B0 +33.6
     - 0
     - +8.7 (FF, shift); B0 +10.2
     - 0
     - 0
     - 9,996.0
   * - r17
     - e5ff72c, and B0 with its patch, both outlines
     - release run: clean checkout of ffc00a0 to GDS, views, whole sign-off of all four under the release bars: SIGNOFF PASS for both release 1.0 revisions and the compact A0, FAIL for the compact B0
     - +58.2 (SS, release 1.0), +33.6 (SS, compact)
     - 0
     - +12.2, +8.7 (FF)
     - 0
     - 0
     - 10,014.9, 9,996.0
   * - r18
     - e5ff72c with the B0 patch, compact outline
     - clean checkout of 1ce7603 to GDS, whole sign-off of the compact B0 under the release bars: SIGNOFF PASS
     - +26.8 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 9,996.0
   * - r19
     - e5ff72c, and B0 with its patch, both outlines
     - release run: clean checkout of 6f6e4f1 to GDS, views, whole sign-off of all four under the release bars: SIGNOFF PASS for all four, own checks all pass
     - +58.2 (SS, release 1.0), +49.9 (SS, compact)
     - 0
     - +12.2, +9.2 (FF)
     - 0
     - 0
     - 10,014.9, 9,995.8
   * - r20
     - e5ff72c with PRS_RF_CLOCK_GATES, low-power derivative
     - trial placements through repair after the tree: the register file gates clocked early and the read pins clocked late, timed with the gate enables
     - +114.0 (early gates, placement estimates)
     - 0
     -
     -
     -
     -
   * - r21
     - e5ff72c with PRS_RF_CLOCK_GATES, and B0 with its patch, low-power derivative
     - seven layouts to GDS and B0; on the seventh, sign-off's bench, size, placement, routing, power, slack, constrained and exceptions checks with --record
     - +113.1 (SS, sign-off), +100.0 (router's extraction)
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 9,997.6
   * - r22
     - e5ff72c with PRS_RF_CLOCK_GATES, and B0 with its patch, low-power derivative; the released layouts
     - release run: clean checkout of e83e8ec to GDS, views, whole sign-off of both derivative revisions under the release bars (A0 SIGNOFF PASS, B0 SIGNOFF FAIL on its pending power items), own checks all pass, released layouts identical to 6f6e4f1's
     - +113.1 (SS, A0), +114.2 (SS, B0)
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 9,997.6
   * - r23
     - 72d0297 (mended), all three outlines, each with B0 and its patch
     - relaid to GDS from synthesis; whole sign-off of all six configurations with --record (five SIGNOFF PASS, the compact A0 SIGNOFF FAIL on its planted spare fault alone); own checks open on release 1.0's skew and views and the compact outline's spares and views
     - +45.0 / +86.3 / +124.9 (SS, A0, release 1.0 / compact / derivative)
     - 0
     - +11.8 / +10.4 / +10.4 (FF)
     - 0
     - 0
     - 10,074 / 10,044 / 10,155
   * - r24
     - 0fd1c93 (input buffers on sites, pins clear of the register files, spares inside their reach), release 1.0's and the compact outline, each with B0 and its patch
     - relaid to GDS from the same netlists; whole sign-off of the four configurations with --record (all four SIGNOFF PASS); own checks open on release 1.0's clock skew alone
     - +47.9 / +42.3 (SS, A0, release 1.0 / compact)
     - 0
     - +4.5 / +9.0 (FF)
     - 0
     - 0
     - 10,045 / 9,997

The records:

* r01_first_synthesis.rst: cell count and the choice of ``EXTRACTORS``.
* r02_first_placement.rst: outline, utilization, first placed timing and
  congestion.
* r03_table_path_margin.rst: the synthesis margin on the table SRAM paths.
* r04_first_route.rst: the first layout from floorplan to GDS, with the
  clock tree's macro offsets and the worst loop paths.
* r05_first_signoff.rst: the first whole sign-off run and its three misses.
* r06_frozen_signoff.rst: the whole sign-off run of the frozen RTL.
* r07_m9_mesh_signoff.rst: the dense M9 mesh and the routed repair, which
  closed the drop and slew misses of r06.
* r08_b0_eco.rst: the B0 ECO on the A0 layout, its proof and layer XOR.
* r09_release_signoff.rst: both revisions rebuilt from a clean checkout and
  signed off.
* r10_ci_time.rst: the CI time, its cause in the bench's compilation and the
  early sign-off's place in the sequence, and the fix.
* r11_clock_skew_limit.rst: the cause of the clock tree's skew, the limit
  derived in the plan and the tree built to it.
* r12_release_signoff.rst: the release run of release 1.0, both revisions
  signed off under the release bars.
* r13_compact_placement.rst: the first placements of the compact outline,
  their congestion and the placement density.
* r14_compact_grid.rst: the drop estimate, the grid variants of the compact
  outline and the M8 spacing.
* r15_compact_timing.rst: the compact outline's routed trials, the B0 and
  spare-cell faults found on them, and the repair's price and effort.
* r16_compact_signoff.rst: the compact layout judged by the sign-off
  command in parts and by the project's own checks, and the spare check of
  release 1.0's layouts.
* r17_release_signoff.rst: the release run of release 1.1, and the fault of
  the compact B0's ECO that it found.
* r18_compact_b0_signoff.rst: the compact B0 signed off again with the ECO
  fixed.
* r19_release_signoff.rst: the release run of release 1.1, all four
  configurations signed off, with the compact input buffers held at their
  pins and the hand-off SDCs' reference registers measured a corner a
  session.
* r20_lp_gate_timing.rst: the power reading of release 1.1's compact A0,
  and the register file gates clocked early or late on trial placements of
  the low-power derivative.
* r21_lp_layout.rst: the derivative's seven layouts, each fault found and its
  cause, the delivered layout's figures, its B0 and the recorded sign-off
  figures.
* r22_release_signoff.rst: the release run of release 1.2, the derivative's
  two revisions judged under the release bars and the released layouts
  rebuilt and compared.
* r23_mended_relayout.rst: release 1.3, the three outlines laid out again
  from the mended RTL, each fault of the flow found on the way and its fix,
  the clock skew attempts, and the sign-off of all six configurations.
* r24_pins_spares_relayout.rst: release 1.0's and the compact outline laid
  out again with input buffers on sites beside their pins, no pins above the
  register files and spares aimed inside their reach; the clock skew trials
  and the sign-off of the four configurations.

``signoff.csv`` holds the main figures of every configuration, written by
the sign-off command with ``--record``: release 1.0's of run r09, with the
slack, cell area and wire length renewed on the layout of run r11 before run
r12, which found every figure within 2% of them, and the compact outline's
of run r16, renewed on the compact layout with input buffers at the pins
before run r19, and the low-power derivative's of run r21, on its delivered
layout. Run r23 renewed the figures of all six configurations on the relaid
layouts of release 1.3, and run r24 those of release 1.0's and the compact
outline's four on their new layouts.
