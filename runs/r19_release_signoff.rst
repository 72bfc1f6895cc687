Release run of release 1.1, all four configurations
===================================================

Run r19 is the release run of release 1.1. A clean clone of commit 6f6e4f1,
with an empty build folder, rebuilt both outlines from the frozen RTL
(commit e5ff72c), applied the B0 ECO to each, built and checked the hand-off
views and judged all four configurations with the release bars, the compact
outline first::

    RELEASE=1 make signoff THREADS=10 OUTLINES="compact default"

It took 173 minutes on this machine, alone, with a peak of 27.8 GB.
Each revision's own checks ran beside its sign-off run.

Verdicts
--------

::

    SIGNOFF PASS maturin_prs_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS maturin_prs_compact_b0: 32 passed; not applicable: antenna, levels
    OWN CHECKS PASS (maturin_prs_compact)
    18 passed, 0 open, 0 failed
    SIGNOFF PASS maturin_prs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS maturin_prs_b0: 32 passed; not applicable: antenna, levels
    OWN CHECKS PASS (maturin_prs)
    18 passed, 0 open, 0 failed

Every verdict carries the release bars (``release: true`` in each
``report.json``), the lock check passed in all four, and every run's figures
lay within 2% of the record. The project's own checks passed on every
configuration, the views checks among them.

What changed since run r17
--------------------------

Two changes close the compact outline's views miss of runs r16 to r18.

The compact layout holds every input's buffer at its pin. Repair had moved
the buffers of ``s_axil_wdata`` and ``s_axil_wstrb`` up to 70 um into the
core, towards their registers beside the register block, so those pins drove
about 20 fF of wire, and the slow timing model asked up to 9.1 ps less hold
than the block. With the buffers held, the model lies at most 0.7 ps
optimistic and 5.4 ps pessimistic at every port of both compact revisions.

The hand-off SDCs name the reference register that is nearest the mean
clock arrival at both corners. That register was chosen in one timing
session of both corners, which reads the parasitics into the first corner
only and gives the control clock the slow latency up to its gate at the
fast corner too. On a trial with the buffers at the pins, that session put
the control clock's mean at 227.5 ps at SS, against 251.6 ps in a session of
that corner alone, and the written SDC read back 4.7 ps off the project's own
at three interfaces (tolerance 3.5 ps). The arrivals are now measured a
corner a session. The chosen registers lie within 0.0 ps (``clk``) and
1.1 ps (``ctl_clk``) of the mean at both corners, and the written SDCs read
back within 2.8 ps on the compact revisions and within 1.5 ps on release
1.0's.

Compact outline
---------------

====================================  ==================  ==================
figure                                run r16 to r18       run r19
====================================  ==================  ==================
setup at SS, A0 and B0                +33.6, +26.8 ps      +49.9, +49.9 ps
setup at TT and FF, A0                +251.3, +304.0 ps    +249.2, +295.8 ps
hold at FF, A0 and B0                 +8.7, +10.2 ps       +9.2, +9.2 ps
clock skew at SS, own check           38.8 ps              40.0 ps
static drop, VDD and VSS              1.79%, 1.61%         1.90%, 1.61%
placed cells                          63,258               63,496
wire length                           702,454 um           701,277 um
power on the workload                 82.1 mW              82.1 mW
slow model against the block          9.1 ps optimistic    0.7 ps optimistic
====================================  ==================  ==================

The skew at SS now lies at the limit of 40 ps that the plan derives (the
sign-off command's own figure is 39.6 ps, and its port skew 26.0 ps against
47.2 ps). The tree is built by the same stage and settings as in run r16,
on a placement whose input buffers stand at their pins, and the skew at SS
rose by 1.2 ps. The spare check found 1,107
spare cells, 1.74% of 63,496, in 41 clusters, every row point within
14.69 um of one.

Release 1.0
-----------

Release 1.0's layouts are the same as run r12's (identical final DEFs of A0
and B0), and so are its figures: setup +58.2 ps at SS on A0, +243.7 ps at TT
and +311.9 ps at FF, hold +12.2 ps at FF, drop 2.86%, 82.4 mW. Its hand-off
SDCs now name other reference registers, since they are chosen from
arrivals measured a corner a session: ``u_egress.parked_data_q[424]$_DFFE_PP_``
for ``clk`` in the functional mode and the spare flop ``spare_48_SDFHx1_0``
in the shift mode, where run r12's named ``parked_data_q[576]`` and
``u_engine.key_mask_q[34]``. The written SDCs of A0 and B0 read back within 1.5 ps
of the project's own. The spare check found 1,100 spare cells, 1.73% of
63,720, in 55 clusters, every row point within 13.85 um of one.
