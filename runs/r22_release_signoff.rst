Release run of release 1.2, the low-power derivative
====================================================

Run r22 is the release run of release 1.2. A clean clone of commit e83e8ec,
with an empty build folder, ran::

    make release RELEASE_THREADS=10 RELEASED_THREADS=2

That built the derivative's A0 and B0 from the gated RTL, built and checked
their hand-off views, and judged both configurations under the release bars
(``RELEASE=1 make signoff OUTLINES=lp``), each revision's own checks beside
its sign-off run. Beside it, release 1.0's and the compact outline's A0 and
B0 were built at e83e8ec (``make released-layouts``) and at release 1.1's
commit 6f6e4f1 from a clone of it (``make reference-layouts``), 2 threads
each, and compared. It took 138 minutes on this machine.

A first start of the run from commit ff8e5b3 was stopped after three
minutes: the sign-off of the derivative alone still built the released
outlines' shared synthesis ahead of it, into the same folder as the
released layouts' build beside it. Commit e83e8ec builds the shared
synthesis only for a sign-off that judges a released outline.

Verdicts
--------

::

    SIGNOFF PASS maturin_prs_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF FAIL maturin_prs_lp_b0 (not signed off): 28 passed; failed: power, ir, goals; not applicable: lock, antenna, levels
    OWN CHECKS FAIL (maturin_prs_lp): b0-sign-off
    19 passed, 0 open, 1 failed
    release: the released layouts equal the reference

The derivative's A0 is signed off. Its B0 is not: the sign-off command
stopped its power and drop checks with "power.workload is plusargs, or one
of the bench's runs: test=workload,revision=b0, ...", since the locked
limits name the power run ``test=workload`` and B0's bench names its
workload run ``test=workload,revision=b0``, and its goals check then had no
power, energy or run length to judge. Those five items stand in
``tb/pending`` with that reason, and under the release bars an open item
fails, so B0's verdict is SIGNOFF FAIL. The project's own checks passed on
both revisions, 18 of 18, nine a revision; the summary's 19 passed count A0's
sign-off verdict too, and its one failure is B0's sign-off verdict.

Every verdict carries the release bars (``release: true`` in each
``report.json``).

The lock check gave "not applicable" in both runs, since the clone stood
where no locked copy of the limits lay beside it. The same commit, cloned
beside the locked copy, gave ``LOCK PASS`` with ``signoff lock`` (9 locked
files, none missing or changed) and a passing lock check in
``signoff run --only lock`` of both configurations.

The derivative's A0
-------------------

=====================================  ====================================
figure                                 derivative A0, run r22
=====================================  ====================================
setup at SS / TT / FF                  +113.1 / +276.5 / +332.0 ps
hold at FF / TT / SS                   +11.0 / +17.0 / +29.8 ps
scan shift setup at SS                 +5,446.0 ps
clock skew (sign-off) / port skew      28.6 ps / 12.1 ps at SS
clock slew                             26.1 ps at TT (at most 60)
worst data slew                        0.242 ns at SS (at most 0.32)
static drop                            1.26% VDD (8.8 mV), 1.05% VSS
power at TT, ``test=workload``         70.45 mW, 1,080.1 nJ, 15,331.8 ns
goals                                  9 of 9 met
coverage                               99.6% of lines, 99.7% of branches
mutants                                100% caught
cells placed, cell area                63,725, 9,997.6 um2
=====================================  ====================================

The figures equal those of run r21's record within the release bars' 2%,
since the layout rebuilt identical: the A0 router's figures of run r21's
seventh layout (+100.0 ps, hold +10.1 ps, 63,415 cells) came again.

Released layouts
----------------

``make released-identity`` on the run's two builds:

::

    LAYOUTS PASS: build/layout against build/reference/build/layout
    LAYOUTS PASS: build/layout_b0 against build/reference/build/layout_b0
    LAYOUTS PASS: build/compact/layout against build/reference/build/compact/layout
    LAYOUTS PASS: build/compact/layout_b0 against build/reference/build/compact/layout_b0

Each final DEF is identical byte for byte, and each GDS record for record
with the writer's timestamps left out, so no released outline was signed off
again. The ECO rebuilt the released B0s with the spares of release 1.1 (8
and 20 on each outline) and the same next-state slack (release 1.0: A0
+136.4 ps, B0 +66.7 ps; compact: A0 +164.3 ps, B0 +61.8 ps).

The derivative's B0
-------------------

Every other check of B0 passed under the release bars, the frozen check
among them (every instance and clock pin as in A0 but the sticky flop
``spare_38_SDFHx1_4``), with setup +114.2 ps at SS and hold +11.0 ps at FF,
as in run r21's record. B0's own checks passed: equivalence with the
patched gated RTL, the layer XOR (M2 to M7 and V1 to V6 only), the register
file gate check, the spares, the views, the scan shift and the runs with
unknown macro read data.

In place of sign-off's power figure, the project's own measurement of B0's
routed netlist on its workload run (``scripts/power/idle_power.py --run
workload --plusargs +revision=b0``, run r21's database, which this run
rebuilt identically) gives 69.96 mW over the 16,258 cycles, 1,072.6 nJ. The
same method gives A0 69.96 mW, against sign-off's 70.45 mW, so B0 draws what
A0 draws within the method's 0.7%, under the goal of 73.9 mW.

What was not run
----------------

The released outlines' hand-off views were not rebuilt in this run, only
their layouts; their sign-off stands as in run r19, since their layouts are
identical.
