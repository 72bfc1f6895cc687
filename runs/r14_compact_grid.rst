Compact outline: power grid
===========================

Release 1.0 reached 2.86% of drop on VDD against 3%, at the header-buffer
register files. On 15% less area the logic's current density rises by about
18%, so the grid of the compact outline was planned from an estimate before
any layout was routed.

Estimate
--------

``make drop-estimate`` (``flow/drop_estimate.tcl``) solves each rail with
the flow's own solver, fed only at the feed points that the power grid stage
writes. Each cell draws the power that release 1.0's sign-off run measured
for it on the workload (run r12's ``power/instances.tsv``), cells that the
earlier layout did not have draw the mean power per area, and each macro
draws its Liberty power plus the specification's 3 or 2 mW. On release
1.0's own routed layout it reads:

===========  ===========  ==============
rail         estimate     sign-off, r12
===========  ===========  ==============
VDD          2.92%        2.86%
VSS          2.73%        2.54%
===========  ===========  ==============

so it is 0.06 to 0.19 points pessimistic. Both worst points lie on the pins
of ``u_header_buffer.u_bank[1]``, and the 20 um tiles over the register
files read 2.1 to 2.9% while the open logic reads 0.4 to 1.0%.

Cause
-----

Each register file draws about 7.9 mW on the workload (5.9 mW of Liberty
power and the 2 mW that the specification adds), about 11 mA in 234 um2,
and takes it through its M4 pins. On release 1.0's grid an 8.36 um bank lies
under one M7 strap of each net (10.8 um pitch), and M8 straps every 10 um
cross that strap at three places or fewer, so the current of a bank comes
down through a few M7 to M8 vias and one M7 strap.

Variants
--------

Each variant rebuilt the grid of trial 1's clock tree database (run r13) and
solved it with the same powers. Figures are the worst drop on each rail.

==============================================================  ===========  ===========
grid                                                            VDD          VSS
==============================================================  ===========  ===========
release 1.0's grid                                              3.22%        3.06%
M6 and M7 straps every 2.16 um over the register files          2.34%        2.82%
M7 straps every 2.16 um over the register files                 2.52%        2.57%
M8 straps every 5.0 um                                          2.46%        1.90%
both of the last two                                            2.21%        1.56%
both, M8 every 4.0 um                                           2.17%        1.45%
==============================================================  ===========  ===========

The compact grid took M7 straps over the register files and M8 straps every
5.0 um (trial 3). On its global routes the estimate read 1.99% on VDD and
1.78% on VSS.

Trial 3 routed, but the router left 39 spacing violations on M8, each the
full width of the core between a VDD and a VSS strap::

    detail route: 39 violations left by the router

At 5.0 um the 1.6 um straps of the two nets stand 0.9 um apart, and the
technology LEF wants 1.0 um beside wires over 1 um wide that run side by side
for more than 1.8 um. The M8 pitch became 5.4 um, which leaves 1.1 um.

A later trial (run r15, trial 6) showed that the M7 straps every 2.16 um
over the register files leave too few M7 tracks there: its router gave up
with 879 violations, most of them over ``u_bank[0]``, and named the supply
straps over it. On the layout of trial 5 the estimate read:

==============================================================  ===========  ===========
grid, M8 every 5.4 um                                           VDD          VSS
==============================================================  ===========  ===========
M7 every 2.16 um over the register files                        2.04%        1.52%
M7 every 4.32 um over the register files                        2.10%        1.74%
no M7 straps over the register files                            2.56%        1.87%
==============================================================  ===========  ===========

The compact grid keeps M7 straps of 0.544 um every 4.32 um over the
register files, in their macro grid, and M8 straps of 1.6 um every 5.4 um.
The M5, M6 and M9 straps and the bumps are those of release 1.0. The
sign-off run's drop is in run r16.
