Release 1.3: release 1.0's and the compact outline laid out again
=================================================================

Run r23 left three of the project's own checks open on release 1.0's
outline and the compact outline: both slow timing models were optimistic
for hold at a few input pins (1.38 ps at ``s_axil_wdata[30]`` on release
1.0's outline, 18.2 ps at ``pkt_data[150]`` on the compact one, against the
bound of 1 ps), the compact spare reach was 15.16 um against 15 um at one
row point, and with it the compact A0's planted fault ``moved_spare_cluster``
could not be judged, so the compact A0 was SIGNOFF FAIL. This run traced the
causes, changed the flow (commit 0fd1c93), laid the two outlines out again
from the same netlist (``make layout layout-b0``, five threads for every
layout step), built each B0 by the same ECO stage, and signed off the four
configurations with ``RECORD=1 make signoff``. The derivative keeps its
layouts of run r23. Slack is the router's, at SS for setup and FF for hold,
on the router's extraction, where no other source is named.

Input pins' buffers
-------------------

Since run r23 every outline puts each input pin's buffer at its pin and
holds the pin's net. The buffers were then legalized with the logic, and
the legalizer pushed those of pins that stand close together into the core,
to wherever the logic left room: on release 1.0's placed layout
``s_axil_wdata[30]``'s buffer stood 39.5 um from its pin, ``s_axil_wdata[20]``'s
37.9 um and ``s_axil_wdata[19]``'s 33.6 um. On the north edge, pins above the
register files have no row beneath them, and their buffers stood 12 to
25 um along the edge (``pkt_data[168]`` 24.8 um on release 1.0's outline,
``pkt_data[157]`` 26.0 um on the compact one). The model lumps that wire at
the pin, which is where its hold optimism came from.

Two changes, in ``flow/detail_place.tcl`` and ``flow/floorplan.tcl``:

* Each held buffer is put on the free row sites nearest its pin before the
  logic is legalized, and held there; the logic is then legalized round it.
  Sites are free where no fixed cell, hard blockage or other port buffer
  stands. Every buffer went within 1.0 um of where it stood (354 on each
  outline), and on the placed layouts every input pin's buffer stands within
  4.7 um of its pin on release 1.0's outline and 4.9 um on the compact one.
* The floorplan keeps the north edge above the register files and their
  halos free of pins: x 49.7 to 94.0 um on release 1.0's die, 40.8 to
  85.1 um on the compact one.

The settings ``port_buffers_on_sites`` and ``top_pins_clear_of_regfiles``
turn them on for release 1.0's and the compact outline. The derivative sets
both off and keeps the layout of run r23, which passes its view checks;
rebuilt with the new flow, its A0 and B0 DEF files were identical to those
of run r23's settings, byte for byte.

Spare reach
-----------

The spare stage puts each cluster's cells on one point and measures the
reach from those points, at the lower edge of each row; the spare check
measures it on the routed layout from the mean place of each cluster's
legalized cells, at both edges of each row. On run r23's compact layout a
row point measured at 14.81 um at the stage lay 15.16 um from the cells of
its cluster. The stage now aims 1 um inside the reach
(``spare_reach_margin``). At the compact outline's plan pitch of 21 um the
grid of 10 x 5 has its cell corners 14.4 um from the nearest cluster, so
with the margin the stage added 35 clusters on a first try (72 in all, each
smaller); the compact outline now uses a pitch of 20 um, within the plan's
21 um, a grid of 11 x 6 whose cell corners lie 12.7 um away. The stage then
added no cluster: 49 grid clusters and the two beside the engine and the
error register, every row point within 12.56 um at the stage, 1,122 cells
(1.99% of 56,247 instances). Release 1.0's outline kept its 55 clusters,
every row point within 13.66 um at the stage.

The B0 hook
-----------

The first compact layout with these changes stopped in the B0 ECO: repair
had remapped the inverter in front of ``u_regs.read_data_q[7]``, whose read
value change 2 rewires, into an AOI21, and the ECO found no inverter. The
compact outline now keeps that inverter and its mux from repair, as the
derivative did since its second layout, and the layout was made again.

The B0 configurations name the spare flop that change 2 renames in their
``[frozen]`` exceptions. The ECO took another flop on each new layout
(``spare_40_SDFHx1_1`` on release 1.0's, ``spare_44_SDFHx1_2`` on the
compact one), and the first compact B0 sign-off failed its frozen check on
the old name; both configurations now name the new flops.

The clock skew
--------------

Release 1.0's new layout has 45.9 ps of clock skew at SS by the project's
clock check (42.1 ps at placement), against the plan's 40 ps, where run
r23's layout had 42.2 ps. Read flop by flop on the routed layout, the
spread comes from the clock gates: the tree holds the gates' clock pins
close to each other, but not the delay behind them. ``clockgate$_450`` and
``clockgate$_310`` each drive six flops that lie 70 to 80 um apart, with a
tree of their own behind the gate, and their flops arrive 81 to 88 ps after
the gate's clock pin, where a gate whose flops stand together takes about
50 ps. Three trials on the placed layout, from the clock tree stage:

=========================================================  ================
trial                                                      skew at SS, own
                                                           check, placement
=========================================================  ================
as delivered, the tree aimed at the limit of 40 ps         42.1 ps
the tree builder allowed to copy clock gates               42.1 ps, no copy
                                                           made
each gate whose flops lie over 30 um apart copied for      41.8 ps
each group of them (60 gates, 62 copies)
a limit of 60 ps, and a limit of 40 ps with no skew on     the same tree as
purpose                                                    delivered
=========================================================  ================

Copying the gates took away the two late gates, but a copy that drives one
flop is about 30 ps faster than a gate with seven, and the new early flops
set the skew instead. None was kept, and the skew stays open in
``tb/pending`` with these attempts.

Sign-off
--------

``RECORD=1 make signoff`` printed, for release 1.0's outline and the compact
outline:

* ``SIGNOFF PASS maturin_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
* ``SIGNOFF PASS maturin_prs_b0: 31 passed; not applicable: antenna, levels, record``
* ``SIGNOFF PASS maturin_prs_compact: 29 passed`` (after the stale pending
  row of the compact spare reach was taken out)
* ``SIGNOFF PASS maturin_prs_compact_b0: 31 passed``
* own checks: release 1.0's outline 17 passed, 1 open (clock-final, listed in
  ``tb/pending``), 0 failed; the compact outline 18 passed, 0 open.

The default outline's sign-off was run a second time on a new machine from
the rebuilt layouts, with the same verdicts and the same recorded figures.

=====================================  ===================  ===================
figure                                 release 1.0's        compact
=====================================  ===================  ===================
setup at SS, A0 / B0 (sign-off)        +47.9 / +44.3 ps     +42.3 / +30.8 ps
hold at FF (SS), A0                    +4.5 (+26.0) ps      +9.0 (+30.4) ps
clock skew at SS, own check            45.9 ps              38.2 ps
static drop VDD / VSS                  2.85 / 2.53%         1.70 / 1.65%
spares                                 1.79%, 13.77 um      1.76%, 12.80 um
power at TT, workload                  82.04 mW             82.46 mW
slow model optimism, A0 worst          0.33 ps              0.38 ps
=====================================  ===================  ===================

What was not run
----------------

No release run from a clean clone under the release bars was made; with
release 1.0's clock skew open it would not pass those bars. The fast timing
models are not compared by the views check. The idle power of the new
layouts was not measured.
