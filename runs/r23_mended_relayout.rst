Release 1.3: the mended RTL laid out again
==========================================

Three faults of the RTL, in every configuration, were mended in commit
72d0297: a register access held across a core reset was served after the
reset, a row write answered SLVERR could have taken effect, and a lowered
``STATE_LIMIT`` let a packet run on until its state count wrapped. The bench's
core reset and limits runs test them, and fail on the RTL before the mends.
The mends change the netlist of every outline, so the three outlines were
laid out again from synthesis (``make layout layout-b0``, five threads for
every layout step), B0 was built on each A0 by the same ECO stage, and each of
the six configurations was signed off with ``RECORD=1 make signoff``, whose
figures are now in ``signoff.csv``. Slack is the router's, at SS for setup and
FF for hold, on the router's extraction, where no other source is named.

Faults found on the way
-----------------------

The derivative's floorplan stopped at once: synthesis of the mended gated RTL
drives ``u_regs.read_data_q[7]`` from one OAI22, whose B inputs are the flop's
QN and the load enable, where it had built an inverter and an OA33 mux, and
change 2 of B0 rewires that read value. The floorplan now keeps such an
OAI22, and the ECO rebuilds its A inputs as one net. Its first B0 then failed
its equivalence check as inconclusive, with 1,756 registers unpaired: the
OAI22 also loads 0 in the core reset (its enable is ``take_read | rst``), so
STACK_OVERFLOW was loaded in the first reset cycle. The term is now held off
in reset, and the check gives EQUIVALENT; change 2 takes 23 spare cells.

The compact outline's router left 275 violations after one call, 110 of them
shorts on M6 and 33 cut spacing on V5 and V6, at the pin edges of the
register files, most over ``u_header_buffer.u_bank[3]``. The router goes on
from the wires of an earlier call, so the stage now calls it again while the
count falls: 77 after the second call and 77 after the third. With the M7
straps over the banks every 8.64 um instead of 4.32 um the layout routed in
one call, but sign-off's static drop on VSS came to 3.34% at
``u_header_buffer.u_bank[2]``, over the limit of 3%, so that grid was not
kept. Once every input pin's buffer stood beside its pin (below), the
compact layout routed in one call on its own grid of 4.32 um.

On release 1.0's outline the second round of repair on the routed wires put
a BUFx3 on a 45 fF wire on the path from ``u_axil_slave.rdata_q[29]`` to its
pin, and ``rebuffer5748/A`` reached 365 ps of slew against 320 ps. Repair now
runs further rounds while pins are over their limits; the third round left
none.

The hand-off views of release 1.0's outline failed twice. The written SDC
moved the AXI4-Lite budgets by 4.2 ps against the project's SDC (tolerance
3.5 ps): no control register stood within 1.2 ps of the mean arrival at SS,
and the register nearest the mean at both corners lay 2.5 ps from the
helper's pick at SS, on the other side of the mean. The offsets are now
signed, and the written SDC takes the register that lies nearest the
helper's pick at every corner. The slow model then asked up to 2.0 ps less
hold than the block at ``s_axil_wdata[16]`` and ``s_axil_wstrb[2]``, whose
buffers repair had moved up to 49 um into the core. Holding the port buffers
at their pins, as the compact outline did, left repair free to hang buffers
of its own on those nets (49 um in on release 1.0's outline, 92 um on the
compact one), and the model still missed by 2.4 ps. Every outline now puts
each input pin's buffer beside its pin and holds the pin's net, as the
derivative did first.

The derivative's slow model was 13.0 ps pessimistic at ``s_axil_bready``
hold and 14.1 ps at ``s_axil_wready``'s earliest fall (bound 10 ps). The
model writer timed the inputs of a gate that carry one signal as switching
together: the new ``write_dropped_q`` logic feeds an AO32 on two inputs from
one net, whose arc read 26.1 ps against 43.1 ps one input at a time. Sign-off
times one arc at a time, and the models are now written so.

The clock skew
--------------

Relaid with the mended RTL, release 1.0's tree came to more than the plan's
40 ps at SS by the project's clock check, on every layout tried:

=====================================================  ==============  ==============
tree                                                   release 1.0     compact
=====================================================  ==============  ==============
aimed at the limit, input buffers held at their pins   43.1 ps         45.5 ps
aimed at 20 ps, the same placement                     44.3 ps         45.1 ps
late gates moved to earlier tree nets (trial)          62.9 ps         not tried
aimed at the limit, pins' buffers beside their pins    42.2 ps         39.0 ps
=====================================================  ==============  ==============

The last row is delivered. The spread lies between the clock gates' tree
nets. On release 1.0's outline the latest gates hung on
``clkbuf_leaf_100_clk``, a second leaf level at 239 ps, and the earliest on
leaves at 206 ps, while no leaf net spread its own flops by more than
2.7 ps. Aimed at 20 ps, the builder also put release 1.0's register file
pins off their plan (``wclk`` up to 21 ps late). The trial on the routed
layout moved each gate whose flops ended over 34 ps after the earliest flop
to the tree net whose sink nearest it arrived early enough; the moved gates
loaded the nets that they joined, and it was not kept. Release 1.0's miss
stands in ``tb/pending``; sign-off's timing, on the propagated clocks,
passed at every corner.

Sign-off
--------

Each outline was judged with ``RECORD=1 make signoff OUTLINES=NAME`` from
the build of commit ebcba79 (the derivative's and release 1.0's runs from
earlier commits whose built inputs are the same), the sign-off command with
the project's own checks beside it:

::

    SIGNOFF PASS maturin_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS maturin_prs_b0: 31 passed; not applicable: antenna, levels, record
    SIGNOFF FAIL maturin_prs_compact (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS maturin_prs_compact_b0: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS maturin_prs_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS maturin_prs_lp_b0: 31 passed; not applicable: antenna, levels, record

The compact A0's faults check failed on one item: ``moved_spare_cluster``
"fails without the fault", since the project's spare check fails on that
layout's reach (15.16 um from cluster 23 at the row point (100.98, 84.78),
against 15 um). The derivative's B0 power, drop and power goals, open in
release 1.2, passed under the copied lock.

=====================================  ==============  ==============  ==============
figure, A0 (B0)                        release 1.0     compact         derivative
=====================================  ==============  ==============  ==============
setup at SS                            +45.0 (+28.3)   +86.3 (+81.9)   +124.9 (+124.9)
hold at FF                             +11.8 (+11.6)   +10.4 (+10.4)   +10.4 (+9.9)
power at TT, workload (mW)             82.17           82.59           70.76
static drop VDD / VSS                  2.86 / 2.54%    1.83 / 1.93%    1.22 / 1.08%
clock skew at SS, own check            42.2 ps         39.0 ps         35.5 ps
spare reach, own check                 13.74 um        15.16 um        14.84 um
cells placed                           64,806          64,200          64,264
=====================================  ==============  ==============  ==============

Own checks
----------

::

    OWN CHECKS FAIL (maturin_prs): b0-views clock-final views
    15 passed, 0 open, 3 failed
    OWN CHECKS FAIL (maturin_prs_compact): sign-off
    13 passed, 4 open, 1 failed
    OWN CHECKS FAIL (maturin_prs_lp): b0-views views
    18 passed, 0 open, 2 failed

The compact run read its four open items (spares and views of each
revision) from ``tb/pending``; release 1.0's three failures were listed
there after its run. The derivative's views failed in its sign-off run on
the joint-input timing of the model writer; with the models written one arc
at a time, ``make views views-b0 OUTLINE=lp`` on the same layouts passed
both revisions (constraints and model), at most 0.3 ps optimistic. Every
other own check passed on all six configurations: the scan shift through
all 16 chains, the reset simulations, the unknown macro data runs, the
equivalence of each B0 with its patched RTL, the layer XORs (M2 to M7 and V1
to V6 only), the SLVT share, the feed points and the register file gates.

What was not run
----------------

No release run from a clean clone under the release bars was made, so the
record check has not compared these figures. The fast timing models are
not compared by the views check. The idle power of the new layouts was not
measured.
