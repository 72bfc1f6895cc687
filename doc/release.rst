Maturin-PRS releases
====================

Each release is named by the commit of this repository that its release run
built from a clean clone. A clone carries no tags, so check out the commit to
rebuild a release.

Release 1.3
-----------

Release 1.3 mends three faults of the RTL that every delivered configuration
elaborated, and carries the mends into all six layouts: release 1.0's
outline, the compact outline and the low-power derivative, each in A0 and
B0. An AXI4-Lite request that the slave holds whole or in part, and has not
passed to the registers, when the core reset acts is now answered with
SLVERR once whole and has no effect. No table command takes the table in a
cycle whose edge the core reset acts on, so a row write answered SLVERR has
never written the row. A state now ends the parse when its number in the
packet is ``CONTROL.STATE_LIMIT`` or more, so a limit lowered during a parse
ends it at the next state. The bench's core reset and limits runs test the
three mends.

The mends change every netlist, so each outline was laid out again from
synthesis in run r23, with its die, floorplan, pins, grid and bumps as
before, and B0 was built on each new A0 by the same ECO stage, from the RTL,
flow and bench of commit ebcba79. Run r23 signed off the derivative's A0 and
B0, and those are its delivered layouts. On release 1.0's outline and the
compact outline it left three of the project's own checks open (both slow
timing models optimistic for hold at a few input pins, and the compact
spare reach over 15 um at one row point). Commit 0fd1c93 changed the flow
for those two outlines: each input pin's buffer is put on the free row
sites nearest its pin before the logic is legalized, no pin stands on the
north edge above the register files, and the spare stage aims 1 um inside
the reach, with the compact outline's spare pitch at 20 um. Run r24 laid
out both outlines again from the same netlists, built each B0 by the same
ECO stage, and signed off the four configurations, each with
``RECORD=1 make signoff``. The derivative's layouts are those of run r23;
rebuilt with the new flow, whose new settings it turns off, its A0 and B0
DEF files were identical to run r23's. No release run from a clean clone
under the release bars has been made.

Sign-off
~~~~~~~~

=====================================  ======  ===========================================
configuration                          run     verdict
=====================================  ======  ===========================================
release 1.0's outline, A0              r24     SIGNOFF PASS, 29 checks passed
release 1.0's outline, B0              r24     SIGNOFF PASS, 31 checks passed
the compact outline, A0                r24     SIGNOFF PASS, 29 checks passed
the compact outline, B0                r24     SIGNOFF PASS, 31 checks passed
the derivative's A0                    r23     SIGNOFF PASS, 29 checks passed
the derivative's B0                    r23     SIGNOFF PASS, 31 checks passed
=====================================  ======  ===========================================

In each A0 the checks frozen, antenna, rebuilt, levels and record were not
applicable, and in each B0 antenna, levels and record, for the reasons that
the README gives. The record check is not applicable in a run that writes
the record. The derivative's B0 power, static drop and power goals, which
release 1.2 left open, are judged now, since the locked limits take each
revision's run named workload.

Open items
~~~~~~~~~~

``tb/pending`` lists what the project's own checks found open on these
layouts, with its figure and cause:

* Release 1.0's clock tree comes to 45.9 ps of skew at SS by the project's
  clock check (run r24; 42.2 ps on run r23's layout), against the plan's
  40 ps, after five attempts. Sign-off's timing on the propagated clocks
  passes at every corner.

Closed in run r24: the slow timing models of release 1.0's outline and the
compact outline are within 1 ps of the block's own timing at every port, in
A0 and B0 (at most 0.33 ps and 0.38 ps optimistic, against 1.38 ps at
``s_axil_wdata[30]`` and 18.2 ps at ``pkt_data[150]`` in run r23); the
compact spare reach is 12.80 um, and the compact A0's planted spare-cluster
fault is caught. The derivative's views passed both revisions' checks after
its sign-off run of run r23, once the timing models were written one arc at
a time, on the same layouts.

Release 1.2
-----------

Release 1.2 adds the low-power derivative of the compact outline: the same
die (206.82 x 103.41 um), ports, pin places, clocks, modes, budgets,
registers, bench and function in A0 and B0, with a clock gate in front of
each of the eight register file clock pins, switched by the request of its
port. Its RTL is the frozen RTL (commit e5ff72c) built with the define
``PRS_RF_CLOCK_GATES``, which its design description ``design_lp.json``
names. On the workload it draws 70.45 mW at TT and 1,080.1 nJ, 14.2% less
than release 1.1's compact outline. Releases 1.0 and 1.1 are unchanged: their
configurations elaborate the frozen RTL, and their four final layouts rebuild
identical to those of release 1.1's commit.

The release is commit e83e8ec. Its release run r22, from a clean clone of
that commit with an empty build folder, built and judged both derivative
configurations under the release bars, and rebuilt release 1.0's and 1.1's
four layouts beside them and compared them with those that a clone of
release 1.1's commit 6f6e4f1 built in the same run. The commits after
e83e8ec add the run's record and these documents, and change nothing that
is built.

Building
~~~~~~~~

``OUTLINE=lp`` selects the derivative, whose builds go to ``build/lp``:

=========================================  ==========================================
command                                    result
=========================================  ==========================================
``make layout OUTLINE=lp``                 derivative A0 from the gated RTL to GDS in
                                           ``build/lp/layout``
``make layout-b0 OUTLINE=lp``              derivative B0 in ``build/lp/layout_b0``
``make views OUTLINE=lp``,                 the hand-off views of each derivative
``make views-b0 OUTLINE=lp``               revision
``make check-regfile-gates OUTLINE=lp``    every register file clock pin behind its
                                           own gate, in the routed netlist
``make release``                           the release run: the derivative signed off
                                           under the release bars, and the released
                                           layouts rebuilt and compared
=========================================  ==========================================

Configurations
~~~~~~~~~~~~~~

==========================================  ==========================================
configuration                               revision
==========================================  ==========================================
``signoff/maturin_prs_lp.toml``             the derivative's A0, with the locked limits
                                            of ``signoff/maturin_prs_lp.limits.toml``
``signoff/maturin_prs_lp_b0.toml``          the derivative's B0, frozen on its A0
==========================================  ==========================================

Sign-off
~~~~~~~~

=====================================  ======  ===========================================
configuration                          run     verdict
=====================================  ======  ===========================================
the derivative's A0                    r22     SIGNOFF PASS, 29 checks passed; lock,
                                               frozen, antenna, rebuilt and levels not
                                               applicable
the derivative's B0                    r22     SIGNOFF FAIL: 28 checks passed; power,
                                               ir and goals failed on the open items
                                               below; lock, antenna and levels not
                                               applicable
=====================================  ======  ===========================================

The lock check was not applicable in the run because its clone stood where
no locked copy of the limits lay beside it; the same commit cloned beside
the locked copy passed ``signoff lock`` and the lock check of both
configurations. The project's own checks passed on both revisions, 18 of
18, the register file gate check, B0's equivalence and layer XOR and the
hand-off views of both revisions among them. Release 1.0's and 1.1's four
layouts rebuilt at e83e8ec equal those that commit 6f6e4f1 built in the same
run (final DEF byte for byte, GDS record for record but for the writer's
timestamps). The run took 138 minutes on this machine.

Figures
~~~~~~~

The derivative's A0 draws 70.45 mW and 1,080.1 nJ at TT on the workload of
15,331.8 ns (goals 73.9 mW, 1,133.2 nJ and 15,301 to 15,362 ns), with setup
+113.1 ps at SS, hold +11.0 ps at FF, 28.6 ps of clock skew by sign-off and
a static drop of 1.26% on VDD. B0 keeps setup +114.2 ps and hold +11.0 ps.
The README's table gives every target.

Open items
~~~~~~~~~~

``tb/pending`` lists five items of the derivative's B0: its power, its
static drop and its three power goals. The locked limits name the power run
``test=workload``, which is A0's workload run; B0's bench runs every line
with ``+revision=b0``, so its workload run is ``test=workload,revision=b0``
and the power check cannot start on B0. The limit misstates B0's run. The
project's own measurement on B0's routed netlist and workload stands in:
69.96 mW and 1,072.6 nJ, where the same method gives A0 69.96 mW against
sign-off's 70.45 mW. B0's grid, cells and places are A0's, whose drop
sign-off measured. Under the release bars these open items fail B0's
verdict, so release 1.2 delivers B0 with that verdict and this reason.

Release 1.1
-----------

Release 1.1 adds the compact outline: the same frozen RTL (commit e5ff72c),
bench and function in A0 and B0 on a die of 206.82 x 103.41 um (21,387 um2),
15% smaller than release 1.0's, with release 1.0's two revisions unchanged.
The release is commit 6f6e4f1. Its release run r19, from a clean clone of
that commit with an empty build folder, built and judged all four
configurations under the release bars. The commits after 6f6e4f1 add the
run's record and these documents, and change nothing that is built.

Two earlier candidates were judged and not released. Run r17 (commit
ffc00a0) found a fault in the compact B0's ECO, which commit 1ce7603 fixed
(run r18). At both commits the compact slow timing model missed at the
AXI4-Lite write data inputs, which commit 32b1e20 mended by holding the
compact layout's input buffers at their pins, after commit 09d7e13 had made
the hand-off SDCs choose their reference registers from arrivals measured a
corner a session.

Building
~~~~~~~~

Release 1.0's commands build release 1.0's outline as before, and its final
DEF is identical to run r12's. ``OUTLINE=compact`` selects the compact
outline, whose builds go to ``build/compact``:

=========================================  ==========================================
command                                    result
=========================================  ==========================================
``make layout OUTLINE=compact``            compact A0 from the RTL to GDS in
                                           ``build/compact/layout``
``make layout-b0 OUTLINE=compact``         compact B0 in ``build/compact/layout_b0``
``make views OUTLINE=compact``,            the hand-off views of each compact
``make views-b0 OUTLINE=compact``          revision
``RELEASE=1 make signoff``                 both outlines, each with its B0, built,
                                           their views checked and all four judged
                                           under the release bars
=========================================  ==========================================

Configurations
~~~~~~~~~~~~~~

==========================================  ==========================================
configuration                               revision
==========================================  ==========================================
``signoff/maturin_prs.toml``                release 1.0's A0
``signoff/maturin_prs_b0.toml``             release 1.0's B0
``signoff/maturin_prs_compact.toml``        the compact A0, with the locked limits of
                                            ``signoff/maturin_prs_compact.limits.toml``
``signoff/maturin_prs_compact_b0.toml``     the compact B0, frozen on the compact A0
==========================================  ==========================================

Sign-off
~~~~~~~~

=====================================  ======  ===========================================
configuration                          run     verdict
=====================================  ======  ===========================================
release 1.0's A0                       r19     SIGNOFF PASS, 30 checks passed; frozen,
                                               antenna, rebuilt and levels not
                                               applicable
release 1.0's B0                       r19     SIGNOFF PASS, 32 checks passed; antenna and
                                               levels not applicable
the compact A0                         r19     SIGNOFF PASS, 30 checks passed; frozen,
                                               antenna, rebuilt and levels not
                                               applicable
the compact B0                         r19     SIGNOFF PASS, 32 checks passed; antenna and
                                               levels not applicable
=====================================  ======  ===========================================

The project's own checks passed on every configuration, the hand-off views
of all four revisions among them. The run took 173 minutes, with a peak of
27.8 GB. Release 1.0's layouts rebuild identical to run r12's, but its
hand-off SDCs name other reference registers than at commit 00a2774, since
they are now chosen from arrivals measured a corner a session (see the
integration notes).

Open items
~~~~~~~~~~

None. ``tb/pending`` is empty. The thinnest margin of the compact outline is
its clock skew at SS, 40.0 ps against the limit of 40 ps.

Release 1.0
-----------

Release 1.0 delivers the header parser in two revisions, A0 and the
metal-only stepping B0, with the hand-off views of each. The release is
commit 00a2774 of this repository: check out that commit to rebuild it. A
clone of the delivered repository carries no tags, so the commit, not a tag,
names the release. Its sign-off is run r12, made from a clean clone of that
commit with an empty build folder. The commits after it add the run's record
and these documents, and change nothing that is built.

Building
~~~~~~~~

From a clean checkout, with the tools that the README names:

========================  ====================================================
command                   result
========================  ====================================================
``make layout``           A0 from the RTL to GDS in ``build/layout``
``make layout-b0``        B0 from the A0 database in ``build/layout_b0``
``make views``            A0's hand-off views in ``build/layout/views``
``make views-b0``         B0's hand-off views in ``build/layout_b0/views``
release sign-off          both revisions built, their views checked and both
                          judged under the release bars
                          (``RELEASE=1 make signoff``)
========================  ====================================================

Revisions
~~~~~~~~~

=========  ==========================================  =====================================
revision   built from                                  sign-off configuration
=========  ==========================================  =====================================
A0         the RTL frozen at commit e5ff72c, by the    ``signoff/maturin_prs.toml``
           flow in ``flow/``
B0         the A0 database, by the ECO stage           ``signoff/maturin_prs_b0.toml``, with
           ``flow/eco_b0.tcl``, and the RTL patch      A0's DEF as its frozen start
           ``eco/b0.patch`` for its proofs
=========  ==========================================  =====================================

B0 adds the two changes of the interface specification's section on
revision B0, from 28 spare cells, and moves no cell. Its spare list and layer
XOR are in the revision B0 document, and run r12's sign-off compared both
with the files that its own ECO and XOR wrote.

Sign-off
~~~~~~~~

``RELEASE=1 make signoff THREADS=10`` rebuilt both revisions and
gave:

==========  =============================================================
revision    verdict
==========  =============================================================
A0          SIGNOFF PASS, 30 checks passed; antenna, frozen, rebuilt and
            levels not applicable
B0          SIGNOFF PASS, 32 checks passed; antenna and levels not
            applicable
==========  =============================================================

The project's own checks passed, 16 of 16, among them the scan shift and
reset simulations of each routed netlist, the bench runs with unknown macro
read data, the clock tree check, B0's equivalence and layer XOR, and the
checks of the hand-off views. Every figure lay within 2% of the record in
``runs/signoff.csv``. The run record gives the figures, and the README's
table the targets against them.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make views-b0`` write, for each revision, the GDS, the
LEF abstract, Liberty timing models at the slow and fast corners, the routed
netlist, the SPEF and the constraints of the functional and scan shift modes,
and check the constraints and the slow model against the block's own timing.
Run r12 built both sets inside the sign-off run, and both checks passed.
The integration notes list the files and say how to use them.

Estimates
~~~~~~~~~

* The SRAM and register-file macros have typical-only timing views. Paths
  that touch them carry a 10% derate in place of 5%, and their timing is an
  estimate.
* The macros' power is what the requirements give, 3 mW for each 256x128
  SRAM and 2 mW for each 64x64 register file. The power (82.4 mW at TT on the
  workload) and the static drop (2.86% on VDD, 2.54% on VSS, against 3%)
  rest on it.
* The GDS holds the macros as empty cells, since the kit gives them as
  abstracts only.

Open items
~~~~~~~~~~

Nothing was open: the list of open items was empty, and both revisions
passed under the release bars. The limits of the figures above are estimates, not
open items.
