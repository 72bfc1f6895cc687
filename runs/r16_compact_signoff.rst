Compact outline: layout and sign-off checks
===========================================

The compact layout of run r15's last settings was built by the flow of
commit 3a7f705 (``make layout OUTLINE=compact THREADS=12``, 21 minutes),
with B0 on it (``make layout-b0 OUTLINE=compact``), and judged by the
sign-off command and the project's own checks. The sign-off command ran in
three parts side by side: A0 with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,ir,clocks,electrical,grid,macros,goals
--record``, B0 with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,frozen,rebuilt,ir
--record``, and A0 again with ``--only drc,lvs``. The two ``--record`` runs
wrote the compact rows of ``runs/signoff.csv``. The whole run of every check
on all four configurations is run r17.

Layout
------

::

    global route: repaired: setup slow -24.7, hold slow 26.7, setup fast 277.9, hold fast 9.8, ...
    detail route: 0 violations left by the router
    repair routed: after: setup slow 13.6, hold slow 27.7, setup fast 300.4, hold fast 11.1, TNS setup 0.0 ...
    eco: B0 extracted: setup slow 13.6, hold slow 27.7, setup fast 298.1, hold fast 11.1, TNS setup 0.0 ...
    eco: B0 next-state paths through the hit nets, setup slack at SS 31.5 ps (A0 134.7 ps)
    eco: B0 read bit paths, setup slack at SS 118.6 ps

The reserve of change 1 now covers 90 clock pins behind the hit nets besides
the table's, and B0's worst path is A0's, an extraction select of context 0.

Sign-off
--------

Every check that ran passed, on A0 and B0:

=====================================  ==================  ==================
figure                                 A0                  B0
=====================================  ==================  ==================
setup, func, SS / TT / FF              +33.6 / +251.3 /    +33.6 / +251.5 /
                                       +304.0 ps           +302.5 ps
hold, func, SS / FF                    +27.9 / +10.6 ps    +27.9 / +10.6 ps
setup and hold, shift, SS / FF         +5,418.6 / +8.7 ps  +5,417.8 / +10.2 ps
clock skew, latency, port skew         38.9, 250, 25.5 ps
static drop, the worse rail            1.79% (12.6 mV)     1.79% (12.6 mV)
power at TT, workload                  82.1 mW (macros     82.1 mW
                                       56.1, clock 9.8)
placed cells, cell area                63,258, 9,996 um2   as A0
die, core                              21,387.3 um2,       as A0
                                       204.66 x 101.25 um
wire, router violations                702,454 um, 0       703,005 um, 0
DRC, LVS                               passed
frozen (instances, clock, pins,                            12 of 12, one
base layers)                                               cell renamed
rebuilt (spare list, XOR)                                  2 of 2
=====================================  ==================  ==================

The drop fell from release 1.0's 2.86% to 1.79% with the compact grid of run
r14, against the estimate of 2.10%, so the estimate stayed pessimistic.

Own checks
----------

================================  ==============================================
check                             result
================================  ==============================================
spare cells, A0 and B0            pass: 1,107 cells, 1.75% of 63,258, in 41
                                  clusters; 205 flops on 33 leaves of the
                                  ungated tree (one leaf with spares alone);
                                  every row point within 14.69 um
clock tree, SS and FF             pass: 38.8 ps and 28.9 ps against 40 ps
scan shift, reset of the netlist  pass: 16 chains of 660 or 661, 11 control
                                  bits known after reset
SLVT share                        pass: 4.7% of the routed cells
B0 layer XOR                      pass: base layers and M1 identical, M2 to M7
                                  and V1 to V6 differ
hand-off views, A0                FAIL: the written SDCs read back within
                                  2.3 ps, but the slow model misses 21 figures
================================  ==============================================

The views check times the slow model in a wrapper against the routed block.
At ``s_axil_wdata`` and ``s_axil_wstrb`` the model asks up to 9.1 ps less of
an input's hold and up to 10.3 ps more of its setup than the block, against
the check's 1.0 ps and 10.0 ps; every other port lies within 1.2 ps, as on
release 1.0. These ports' nets are long: ``s_axil_wdata[16]`` drives 22.2 fF
from its pin to its input buffer, at 135.7 ps of slew at SS, against 3.5 fF
and 25.5 ps on release 1.0's layout, because the layout placed the input
buffers of the write data near the slave's registers rather than at the
pins. At such slews the model's tables and the block's own timing part by
about 9 ps. The miss stands in ``tb/pending``; holding each input buffer at
its pin is the fix to try, and needs a new layout.

The spare check was also run on release 1.0's routed A0 and B0 of run r12:
1,100 spare cells, 1.73% of 63,720, in 55 clusters, 275 flops on 44 leaves
(three with spares alone), every row point within 13.85 um. It passed on
both, and failed as it should on three copies of release 1.0's DEF: with
cluster 0 moved 100 um, with a spare flop moved onto a gated leaf, and with a
scan link cut.

Not run here: the design, coverage, mutant, gate simulation, equivalence,
structure, crossing, corner, parasitic, sdc and fault checks of the sign-off
command, the bench with unknown macro data on the compact netlists, and the
compact B0's views. Run r17 runs them all.

A trial after this run
----------------------

The compact settings with input buffers held at their pins (``set
input_buffers_at_pins 1`` in a copy of the outline's settings, commit
0478afb) were built to GDS and their views checked. The write data pins
then drive 0.9 to 2.8 fF to their buffers, and the layout ended at +30.2 ps
by the router's extraction. The slow model's check at the AXI4-Lite write
data was not reached, because the constraints check ahead of it now failed:
the written SDCs read back 4.6 to 4.7 ps off the project's at SS at the
packet input, vector output and ``ctl_clk_en`` interfaces, against the
check's 3.5 ps, where the reference register that one written file names
for both corners lies further from the mean than in the other layouts. The
compact outline keeps the settings of run r16, and both misses stay for the
next change.
