Low-power derivative: layout, B0 and power
==========================================

With the early gates of run r20, the derivative was laid out in full
(``make layout layout-b0 OUTLINE=lp``, 8 threads) and judged at each stage.
Its first two routed layouts each failed one check, and the causes were
fixed in the flow before the third. Slack is the router's, at SS for setup
and FF for hold, on the router's extraction once routed.

First layout: the skew
----------------------

The first layout routed with no violation and ended at +117.9 ps. Sign-off's
power check gave 69.6 mW on the workload (15.3% under release 1.1), so the
gates alone meet the goal. The clock check failed it: 53.6 ps of skew at SS
after the tree stage and 54.2 ps routed, between
``u_context[1].containers_q[118]`` (235.1 ps) and
``u_context[1].vector_clear_q`` (289.3 ps), both behind clock gates from
synthesis. The latest sink hangs on ``clockgate$_85``, whose ICGx1 drives a
BUFx16f below it. Release 1.1's compact tree had met the limit with
nothing to spare (40.0 ps between two gated flops), with the builder aimed at
the limit itself. Aimed at 20 ps, the builder gave 33.1 ps on the same
placement (``9_repaired.odb``, placement estimates), for 31.5 ps less setup
slack after repair (+82.5 against +114.0 ps). The derivative now aims it at
20 ps.

Second layout: the B0 hooks
---------------------------

The B0 ECO stopped on the second layout. Repair had remapped the inverter and
mux in front of ``u_regs.read_data_q[7]`` into an AOI21, so the ECO found no
read mux for change 2. Both cells are now kept as synthesis built them
(``eco_flop_inputs``). On the first layout the ECO had also met two other
hooks that synthesis of the gated RTL built differently (a context's select
folded with the reset, and the ERROR read select of bit 3 in a NOR2), and the
ECO now finds both. Its first B0 had 19 pins over the slew limit, the loads
of ``u_engine.key_hit[0]`` behind a spare INVx1 (397 ps against 320 ps):
synthesis gave that hook net 18 loads over 95 um, where release 1.0 and
release 1.1 have at most four within 9 um. The ECO now estimates each spare
inverter's slew before routing and puts a spare buffer in front of the
farther group of loads where the estimate passes 60% of the limit (here
301.6 ps, against 76.1 ps on the compact layout).

Third layout
------------

=======================================  ==================  ==================
figure                                   compact A0, r19     derivative A0
=======================================  ==================  ==================
global route, tracks used / overflow     36.28% / 0          33.40% / 0
setup after repair on global routes      +15.5 ps            +54.4 ps
setup, router's extraction               +30.2 ps            +83.3 ps
hold at FF, router's extraction          +9.8 ps             +10.3 ps
cells, cell area                         63,188, 9,982 um2   62,895, 9,915 um2
spare cells at the spare stage           1,107 (2.01%)       1,290 (2.32%)
clock skew at SS / FF (own check)        40.0 / 29.5 ps      38.5 / 21.7 ps
=======================================  ==================  ==================

The tree came to 38.5 ps at SS on this layout, against 33.1 ps on the trial's
placement: the builder meets its aim only coarsely, and the skew is set by
``u_context[1].containers_q[756]`` (260.5 ps) and
``u_context[1].fields_q[146]`` (299.0 ps), again both gated. The register
file gates' report on the extracted routes (``make gate-report
GATE_REPORT_STAGE=final OUTLINE=lp``):

===================================  ==================
figure                               derivative A0
===================================  ==================
gate delay, clock pin to macro pin   49.8 to 56.6 ps
``rclk`` from the mean flop          -4.0 to +5.8 ps
``wclk`` from the mean flop          -56.1 to -48.1 ps
read gate enable, setup / hold       +120.4 / +125.8 ps
write gate enable, setup / hold      +326.6 / +155.1 ps
``raddr_in``, setup / hold           +123.9 / +37.7 ps
``ren_in``, setup / hold             +117.7 / +80.5 ps
``rdata_out`` paths, setup           +231.6 ps
===================================  ==================

B0 used 30 spare cells (9 for change 1, one of them the buffer, and 21 for
change 2, one of them the select's inverter). The next-state paths kept
+112.1 ps (A0 +166.9 ps), the sticky bit +147.4 ps and the read bit
+139.9 ps, with no pin over the slew or load limits, and its layer XOR
differs on M2 to M7 and V1 to V6 only.

Sign-off's bench, size, placement, routing, power, slack, constrained and
exceptions checks, with ``--record``, gave this layout 70.28 mW and
1,077.5 nJ on the workload of 15,331.8 ns, setup +103.9 ps at SS and hold
+5.8 ps at FF. The views check failed it, as the fourth layout's section
says.

Fourth layout: the input pins
-----------------------------

On the third layout the slow timing model asked up to 9.0 ps less hold than
the block at ``s_axil_wstrb[0]`` and ``[3]`` and ``s_axil_wdata[21]``,
``[23]`` and ``[29]``: repair had hung buffers of its own on those pins' nets,
up to 104 um into the core. The derivative now holds each input pin's net
once its buffer is in (``hold_port_nets``). The fourth layout routed with
+109.1 ps of setup at SS by the router's extraction, 31.7 ps of skew at SS and
18.0 ps at FF, and 2.01% spares, but its views check still failed at 11
ports, by up to 9 ps: where global placement had already put a buffer of its
own on a pin, the port buffering took that buffer as the pin's, wherever it
stood.

Fifth layout: the buffers at their pins
---------------------------------------

The detailed placement stage now puts each input pin's buffer beside its pin
before it holds the net, and holds the buffer where it was legalized (354
buffers). On the fifth layout (10 threads) the clock check failed: the tree
came to up to 59.5 ps of skew. The derivative hangs each register file
gate's buffer about 85 ps ahead of its pin, so those buffers hang high in the
tree, three of them on one net two levels below the root. Standing at their
macros, the buffers added their long wires to those nets, and the mean flop
came 13 ps later.

Sixth layout: the macro buffers at their drivers
------------------------------------------------

With every macro clock buffer put beside the driver of the tree net that it
hangs on, the tree came to 21.8 ps of skew at SS and 15.9 ps at FF after the
tree stage, and 19.3 ps at SS routed. The final clock check failed on the
table SRAMs: their clock pins came -94.6 to -48.9 ps from the mean flop,
against a plan of -50 ps within 15 ps. After the tree stage the same pins had
read -46.7 to -39.7 ps. A probe of the tree stage's database showed why: the
placement estimate takes the net from a buffer to a table SRAM's clock pin
for a signal net (its arrival moved with the signal wire setting and not
with the clock one), while the nets from buffers to the gates' clock pins
follow the clock setting. With the buffer beside its driver that net is
long, and the estimate gave it up to 52 ps more than the router's
extraction (``u_state_table.u_bank[1].u_macro/clk``: 208.4 ps estimated,
155.9 ps extracted, early arrival). Only the register file gates' buffers
now stand beside their drivers; the table SRAMs' buffers stand at their
macros, as in the released outlines.

Seventh layout
--------------

The B0 ECO stopped on the seventh layout: repair had cloned the OR4 gate that
drives the ERROR read select (``remap11436``, with the inputs of
``_055199_``), and bits 0, 1, 3 and 4 were gated by the copy and bit 2 by the
original, so no one net gated all five. Where no one net does, the ECO now
compares the candidate nets by their logic (the gate in front of their
buffers and its input nets) and takes the first bit's copy; B0's
equivalence check proves the choice. The released outlines find one net, as
before, and their B0 layouts rebuild unchanged.

The seventh layout is the delivered one
(``make layout layout-b0 OUTLINE=lp THREADS=10``):

=======================================  ==================  ==================
figure                                   compact A0, r19     derivative A0
=======================================  ==================  ==================
global route, tracks used / overflow     36.28% / 0          33.92% / 0
setup after repair on global routes      +15.5 ps            +68.4 ps
setup, router's extraction               +30.2 ps            +100.0 ps
hold at FF, router's extraction          +9.8 ps             +10.1 ps
cells, cell area                         63,188, 9,982 um2   63,415, 9,984 um2
spare cells at the spare stage           1,107 (2.01%)       1,290 (2.32%)
clock skew at SS / FF (own check)        40.0 / 29.5 ps      29.7 / 18.5 ps
=======================================  ==================  ==================

The skew is set by ``u_egress.head_data_q[865]`` (253.7 ps) and
``u_context[0].error_q`` (283.4 ps) at SS. The register file gates on the
extracted routes:

===================================  ==================
figure                               derivative A0
===================================  ==================
gate delay, clock pin to macro pin   51.8 to 67.4 ps
``rclk`` from the mean flop          -7.5 to +3.4 ps
``wclk`` from the mean flop          -61.2 to -50.7 ps
read gate enable, setup / hold       +151.9 / +143.8 ps
write gate enable, setup / hold      +207.2 / +182.5 ps
``raddr_in``, setup / hold           +149.2 / +28.2 ps
``ren_in``, setup / hold             +152.2 / +49.1 ps
``rdata_out`` paths, setup           +255.6 ps
===================================  ==================

B0 used 30 spare cells (9 for change 1, one of them the buffer in front of
14 of the 18 loads of ``u_engine.key_hit[0]``, and 21 for change 2). By the
router's extraction the next-state paths kept +156.8 ps (A0 +208.5 ps), the
sticky bit +223.2 ps and the read bit +163.7 ps, with no pin over the slew or
load limits. Its layer XOR differs on M2 to M7 and V1 to V6 only.

Sign-off's figures
------------------

The sign-off command's bench, size, placement, routing, power, slack,
constrained and exceptions checks ran on the seventh layout with
``--record`` (``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``,
5 cores each, A0 and B0 side by side; B0 without power, for the reason that
``tb/pending`` gives), and every check that ran passed. They wrote the
derivative's rows of ``runs/signoff.csv``:

=====================================  ==================  ==================
figure                                 derivative A0       derivative B0
=====================================  ==================  ==================
setup at SS / TT / FF                  +113.1 / +276.5 /   +114.2 / +277.8 /
                                       +332.0 ps           +331.4 ps
hold at FF / SS                        +11.0 / +29.8 ps    +11.0 / +29.8 ps
scan shift setup at SS                 +5,446.0 ps         +5,445.0 ps
cell area, wire length                 9,997.6 um2,        9,997.6 um2,
                                       652,010 um          652,589 um
power at TT on ``test=workload``       70.45 mW
energy and length of that run          1,080.1 nJ,
                                       15,331.8 ns
=====================================  ==================  ==================

The power is 14.2% under release 1.1's compact A0 (82.13 mW, run r19), and
meets the derivative's goals of 73.9 mW, 1,133.2 nJ and 15,301 to 15,362 ns.
``make power-breakdown OUTLINE=lp`` splits it: the register files draw
11.37 mW (23.57 in release 1.1), the tree's 1,569 buffers 8.99 mW (1,322 and
7.94 mW), and the rest is within 0.7 mW of release 1.1's parts. With the
packet input idle, ``make idle-power OUTLINE=lp`` gives 48.72 mW enabled and
47.95 mW with ``CONTROL.ENABLE`` low.

Pictures
--------

``doc/images/floorplan_lp.png`` (``make picture-floorplan OUTLINE=lp``) is
the delivered layout, its cells coloured by unit. The congestion map of its
first global route (``make congestion-map OUTLINE=lp``) is
``runs/images/r21_congestion_lp.png``: 0.79% of the gcells above 90% and
none above 100%, the fullest 4 x 4 gcells at 93.2% over register file 0.
Over the crossbar, between the register files and the SRAMs, only scattered
gcells pass 80%.

.. image:: images/r21_congestion_lp.png
