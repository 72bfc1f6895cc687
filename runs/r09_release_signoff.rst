Release sign-off of both revisions from a clean checkout
========================================================

A fresh clone of commit 986816d, with an empty build folder and an empty
home folder, was built and judged by one command::

    RECORD=1 make signoff THREADS=10

That synthesized the frozen RTL (e5ff72c), ran the layout from floorplan to
GDS, applied the B0 ECO to the routed A0 database, and ran the project's own
checks and the sign-off command on each revision, with ``--record``.

A0
--

The layout came out as in run r07, figure for figure (repaired global route
-43.1 ps, routed repair +9.9 ps at SS by the router's extraction, 63,653
cells), in 21 minutes. The project's own checks passed (bump feed points,
reset simulation of the RTL and of the routed netlist, scan shift through
all 16 chains, clock tree). The sign-off run took 63 minutes::

    SIGNOFF PASS maturin_prs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone without the locked copy of
the limits, and ``signoff lock`` in the working checkout passes. The record
check wrote its figures to ``runs/signoff.csv`` rather than comparing them.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +28.0 ps
     - +229.2 ps
     - +307.6 ps
   * - hold slack, func
     - +33.1 ps
     - +21.1 ps
     - +13.3 ps
   * - setup slack, shift
     - +5,440.9 ps
     -
     - +5,656.5 ps

Other figures: drop 2.858% on VDD (20.0 mV) and 2.536% on VSS (17.8 mV), 0
pins over the slew or load limits (worst slew 0.259 ns against 0.32), 0
router and DRC violations, LVS clean (1,355 ports, 0 opens, 0 shorts),
63,975 placed cells with 10,025 um2 of cell area, power 82.6 mW on the
workload at TT (56.1 mW of it in the macros, an estimate), coverage 99.6% of
lines and 99.7% of branches, mutants 30 of 30 and 20 of 20 in control logic,
gate-level simulation of all twelve runs.

B0
--

The ECO on the rebuilt A0 database gave what it gave in run r08: 8 spare
cells for change 1 and 20 for change 2, 59 nets rerouted, 0 router
violations, every one of the 288,809 instances at its A0 master, place and
orientation and every one of the 2,907 clock nets with its A0 pins, and
+70.8 ps left on the next-state paths through the hit nets (+111.3 ps in
A0) by the router's extraction. The equivalence proof against the patched
RTL, the layer XOR (base layers and M1 identical), the scan shift and the
reset simulation of the B0 netlist passed. The sign-off run took 70 minutes::

    PASS  frozen       12 of 12 items passed
    SIGNOFF PASS maturin_prs_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal A0's within a picosecond: setup slack +28.0 ps at SS,
+229.2 ps at TT and +307.7 ps at FF, hold slack +33.1 ps at SS and +13.3 ps
at FF, drop 2.858% on VDD and 2.536% on VSS, 82.6 mW, 0 DRC and router
violations, coverage 99.6% of lines and 99.7% of branches, all mutants
caught, and the bench figures 3.000, 6.000 and 4.500 cycles a packet and a
latency 2 cycles inside the bound, with every run as B0.

The whole command took 144 minutes and ended with::

    OWN CHECKS PASS
    10 passed, 0 failed

``runs/signoff.csv`` holds the figures that this run recorded for both
revisions.
