Maturin-PRS integration notes
=============================

Maturin-PRS is the header parser of one 200GbE ingress port, and the switch
carries 64 copies of it, one for each port. It is delivered as a hardened
block in ASAP7 of 224.64 x 112.32 um (25,232 um2) with its own power grid up
to M9, from release 1.1 also in a compact outline of 206.82 x 103.41 um
(21,387 um2), and from release 1.2 in a low-power derivative of the compact
outline. The two are described at the end of this page. Release 1.3 mends
three faults of the RTL, and every delivered layout, A0 and B0 of each of
the three outlines, was laid out again from the mended RTL and carries the
mends. Release 1.0's outline and the compact outline were laid out once
more in run r24, with each input pin's buffer beside its pin and no pins
above the register files; the derivative's layouts are those of run r23.
The figures on this page come from run r24 for release 1.0's and the
compact outline, and from run r23 for the derivative, unless they name
another run. This page tells you what the chip must provide
around each copy and what you get with it. The ports, registers and parse
rules are given in the interface specification, and the design in the
specification.

Hand-off views
--------------

``make views`` builds every view of A0 from a clean checkout, through
synthesis and layout, and leaves them in ``build/layout/views/``. ``make
views-b0`` writes the same set for the metal-only B0 in
``build/layout_b0/views/``. Both derive the views from the final database and
parasitics of their revision, and both end with the checks described below,
whose logs stand in ``views/checks/``.

=====================================  ===============================================
file                                   contents
=====================================  ===============================================
``maturin_prs.gds``                    layout of the block, with the cells merged in
``maturin_prs.lef``                    outline, pins and obstructions, for the chip's
                                       placement and routing
``maturin_prs_slow.lib``,              timing models at the slow and fast corners,
``maturin_prs_fast.lib``               each written in a session of its own
``maturin_prs.v``                      routed netlist, with the scan chains stitched
``maturin_prs.spef``                   parasitics of the routed block (the kit has one
                                       set of extraction rules)
``maturin_prs_func.sdc``               constraints of the functional mode
``maturin_prs_shift.sdc``              constraints of the scan shift mode
=====================================  ===============================================

The GDS holds the two macros as empty cells, since the kit gives them as
abstracts only, and the chip's GDS merge must supply them. The LEF and the
pins are the same in A0 and B0 (the two LEF files of run r24 are
identical), and B0 differs from A0 only on M1 and the layers above it.

Constraints
~~~~~~~~~~~

Each SDC holds the constraints that sign-off times in that mode, read on the
routed netlist and parasitics and written back with every figure resolved. In
the project's own constraints the port budgets count from the mean clock
arrival at the block's registers, through a helper of the sign-off command.
The written files name instead the clock pin of one reference register for
each clock, the one nearest that mean over both corners, and give each budget
against it. The arrivals are measured at each corner in a session of its own,
since a timing session that holds both corners gives the control clock the
slow latency up to its gate at the fast corner too, and reads the parasitics
into the first corner only. They hold SDC commands alone, with no variable, procedure or
sourced file, so any SDC timer reads them. ``set_case_analysis`` holds
``scan_en`` at 0 in the functional file and at 1 in the shift file, and both
set the clocks propagated, as they apply to the routed netlist.

The table gives the reference registers of A0 and, for the functional mode,
their clock arrival at SS, early and late, from the ``clk`` pin. The block's
own timing counts an input budget from the late arrival for setup and from
the early one for hold. The views check reports the arrivals of the
functional mode's registers at SS only.

=======  ===========  ==========================================  ===============
mode     clock        reference register                          SS (ps)
=======  ===========  ==========================================  ===============
func     ``clk``      ``u_ingress.entry_beat_q[591]$_DFF_P_``     217.6 to 263.0
func     ``ctl_clk``  ``u_axil_slave.ar_addr_q[7]$_DFFE_PP_``     232.3 to 276.2
shift    ``clk``      ``u_engine.key_bytes_q[13]$_DFF_P_``        not reported
=======  ===========  ==========================================  ===============

``make views`` reads each written SDC back on the routed netlist, one corner
to a session, beside the project's SDC read the way sign-off reads it, and
compares the worst setup and hold slack, the total negative slack and the
worst setup and hold path of each interface. The two readings must agree
within 3.5 ps. They differ at all only because sign-off takes the register
nearest the mean at each corner alone, while one file must name one register
for both. On A0 the largest differences were these:

=======  ========  ===================  ==============================================
mode     corner    largest difference   where
=======  ========  ===================  ==============================================
func     SS        0.6 ps               the ports of ``clk``, AXI4-Lite 0.1 ps
func     FF        0.5 ps               worst hold, at a port of ``clk``
shift    SS        1.2 ps               hold at the ports, 1.1 ps setup
shift    FF        0.3 ps               worst setup, at a port
=======  ========  ===================  ==============================================

On B0 the functional mode's reference register for ``clk`` is
``u_ingress.entry_beat_q[591]$_DFF_P_``, and the read-back of both modes
passed the views check's tolerance of 3.5 ps (run r24).

The written SDCs of run r24 were not read on the parasitics that sign-off
extracts itself, so they have been compared with the project's own
constraints on the router's parasitics only.

In the shift mode a plain OpenROAD session gives no clock to the registers
behind clock gates, because ``scan_en`` holds the gates' test enables. The
check therefore compares what that reading times. Sign-off times them all,
so on A0 its shift setup slack at SS (+5,488.9 ps, at ``s_axil_rdata[6]``,
whose register sits behind the control clock gate) is lower than what a
plain session reads from either SDC on the router's parasitics (+5,544.6 ps
from the project's SDC and +5,545.7 ps from the written one). Time the shift
mode with a timer that passes a clock gate whose test enable is held at 1.

Times in the written files are in ps and loads in fF, the units of the ASAP7
libraries, as in the project's own constraints. Sign-off also times a typical
corner, which the views do not cover.

The check was seen to fail on constraints that still source the helper (the
project's own ``constraints/func.sdc`` given as the written file) and, before
the constraints were written in OpenROAD, on a shift SDC whose reference
register sat behind the control clock gate and timed no input.

Timing model
~~~~~~~~~~~~

Each Liberty file models the block as one cell, ``maturin_prs``, at one
corner. Its arcs all count from ``clk``: setup and hold checks on the
inputs, ``clk`` to output arcs on the outputs, and the block's internal clock
latency is inside every arc. The models are written from the functional
constraints as sign-off reads them, without the ports' driving cells, so
that your own drivers are timed into them.

The setup and hold arcs include the block's derates (5%, and 10% on the
memory macros). The ``clk`` to output arcs are nominal delays. Put your cell
delay derate on the model instance, as on every cell, and no check derate
(``-cell_check``). With the block's own 5% on cell delays, the model matches
the block as the check below shows. Without it, the model gives the outputs
earlier than the block does.

``make views`` checks the slow model against the routed block at SS. A
wrapper netlist holds the block once, as a cell of the model, and reads the
functional SDC restated against the ``clk`` pin, as you would constrain it:
each input delay is moved by the reference register's late arrival for setup
and its early arrival for hold, each output delay the other way, the
AXI4-Lite ports move to ``clk`` with the multicycle of the next section, and
the 5% cell delay derate stays. For every port, the check then compares what
it asks of the outside in the model and in the block, both counted from the
edge of ``clk`` at the driver that the constraints assume: for an input, the
latest arrival that meets setup and the earliest that meets hold, and for an
output, its latest and earliest arrival. These figures do not depend on the
port delays or the reference register. The model may be at most 1 ps
optimistic at any port. It may be up to 10 ps pessimistic, because it keeps
for each input the worst of its registers at each table point, and because
your driver sees the port's net as one capacitance. The resets are left out,
since their bound ends at the first synchronizer stage, which the model does
not show.

On A0 the slow model was at most 0.33 ps optimistic (``s_axil_wdata[3]``,
hold) and at most 0.75 ps pessimistic (``s_axil_rdata[6]``, setup), and on
B0 at most 0.33 ps optimistic (``s_axil_wdata[3]``, hold) and 0.74 ps pessimistic (``s_axil_rdata[6]``, setup), by the views check of run r24. Each input pin's buffer stands on the free sites nearest its
pin, within 5 um of it, so the model's lumped pin capacitance holds little
wire. The check was seen to fail on a copy of the model with the ``clk`` to
``hv_data[861]`` arc scaled by 0.9. The fast model is not compared.

The worst path of each interface, with the budgets restated as above, reads
as follows at SS. The block's AXI4-Lite figures include a credit of 24.2 ps
for the clock path that the reference register and the register at the other
end share below the control clock gate. The model cannot hold that credit,
and your registers do not share that path, so its AXI4-Lite input figures
are the lower ones. On the outputs the block's own timing takes the
reference register's arrival with the gate's early delay, which removes the
same amount, so block and model agree there.

=================  =======  ============  ===========  ============
interface          check    block (ps)    credit (ps)  model (ps)
=================  =======  ============  ===========  ============
packet input       setup    247.2         0            247.1
packet input       hold     27.8          0            27.9
header vector      setup    145.2         0            144.8
header vector      hold     142.8         0            142.5
AXI4-Lite input    setup    426.3         24.2         401.9
AXI4-Lite input    hold     75.4          24.2         51.1
AXI4-Lite output   setup    328.2         24.2         327.4
AXI4-Lite output   hold     135.6         24.2         135.4
``ctl_clk_en``     setup    217.2         0            217.2
``ctl_clk_en``     hold     49.4          0            49.5
=================  =======  ============  ===========  ============

AXI4-Lite against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the AXI4-Lite registers run on ``ctl_clk``, the output of
the clock gate in ``u_ctl_clock``, which passes every other rising edge of
``clk`` as ``ctl_clk_en`` selects. The model has no such clock. Its
AXI4-Lite arcs count from ``clk``, and the latency of the gate and of the
control clock tree is inside them. The block samples the inputs and changes
the outputs only on the edges that the gate passes, one control period
(1,886 ps) apart. Constrain the ports against the model as follows:

* Clock the AXI4-Lite master from your control clock, a clock generated from
  your ``clk`` with the edges 1, 2 and 5, made with the same ``ctl_clk_en``,
  so that its edges are the edges that the block's gate passes.
* From the master to the ``s_axil_*`` inputs, set a multicycle of 2 for
  setup and 1 for hold, both counted at the end
  (``set_multicycle_path 2 -setup -end`` and ``set_multicycle_path 1 -hold
  -end``). Reason: the model's setup arcs relate to every edge of ``clk``,
  but a value launched on a control edge is captured on the next one, two
  ``clk`` cycles later, and its hold is checked at the launching edge.
* From the ``s_axil_*`` outputs to the master, set a multicycle of 2 for
  setup and 1 for hold, both counted at the start
  (``set_multicycle_path 2 -setup -start`` and ``set_multicycle_path 1
  -hold -start``). Reason: the model launches the outputs on every edge of
  ``clk``, but they change only on a control edge and are taken on the next.
* If you time the ports by their budgets instead, put the input delays on
  ``clk`` at 1,040 ps plus the reference register's late arrival
  (1,316.2 ps at SS) for setup and at its early arrival (232.3 ps) for hold,
  and the output delays at 1,040 ps less the late arrival (763.8 ps) and at
  the negative early arrival (-232.3 ps), with the same multicycles. The
  check does exactly this.

Counted from the ``clk`` edge on which a transfer is launched, the model
asks this of the AXI4-Lite ports at SS, uncertainty included:

==================  ==================================================  ============  ==============
ports               figure                                              model (ps)    block (ps)
==================  ==================================================  ============  ==============
inputs              latest arrival for setup at the next control edge   1,718.1       1,718.3
                    (``s_axil_wvalid``)
inputs              earliest arrival for hold (``s_axil_wdata[14]``)    181.2         181.2
outputs             latest arrival (``s_axil_rdata[6]``)                764.7         764.0
outputs             earliest arrival (``s_axil_rresp[1]``)              375.7         376.0
==================  ==================================================  ============  ==============

Clocks
------

Drive ``clk`` from the chip's core clock tree, at 0.943 ns in functional mode
and 10 ns in scan shift. The block has a single clock root, the ``clk`` pin
near the middle of its west edge.

The control clock is made inside the block by gating ``clk`` with
``ctl_clk_en``. Your clock controller must drive ``ctl_clk_en`` high in every
other cycle of ``clk``, without a break, whenever ``clk`` runs, resets
included. The block's AXI4-Lite port is sampled on the rising edges of
``clk`` that follow a cycle in which ``ctl_clk_en`` was high. Clock the
AXI4-Lite master from the chip's control clock made with the same enable, so
that its edges are those edges. If ``ctl_clk_en`` stops alternating, an
assertion in the RTL reports it, and the control side misses requests.

``ctl_clk_en`` has a budget of 375 ps from the mean clock arrival at the
block's registers, since it drives the enable of the control clock gate
directly.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Hold each low for at least four control
periods (eight core cycles), with ``clk`` running and ``ctl_clk_en``
alternating. You can assert and release the two in any order.

======================  ========================================================
reset                   what you see
======================  ========================================================
``core_rst_n`` alone    Packets and vectors in flight are dropped, and
                        ``hv_valid`` can fall without a transfer as the reset
                        takes effect. The registers and counters return to
                        their reset values, so ``CONTROL.ENABLE`` is 0 and
                        software must enable the block again. The parse table
                        keeps its rows. A register access in flight is
                        answered with SLVERR. After the reset the block drops
                        beats until the next ``pkt_sop``.
``ctl_rst_n`` alone     The AXI4-Lite transfer in flight is abandoned without
                        a response. An abandoned write may or may not have
                        taken effect, so software should read the register
                        before it writes again. Traffic and the other
                        registers are not affected.
======================  ========================================================

No port takes a transfer while the logic behind it is in reset.

The stage that takes the vectors (the first match-action stage) must be reset
together with this block's core. The block promises one vector for every
packet taken since its last core reset, and a downstream stage that kept its
own state across that reset would pair vectors with the wrong packets.

Ports
-----

Every port is synchronous to ``clk``, and the AXI4-Lite ports to the control
clock. A transfer happens on a rising edge at which valid and ready are both
high, and once valid is high the sender holds it and its data until the
transfer. ``pkt_ready`` never depends on ``pkt_valid`` in the same cycle, and
``hv_valid`` never waits for ``hv_ready``.

The budgets below count from the mean clock arrival at the block's registers.
The written SDCs and the timing model give them as figures (see Hand-off
views). The block assumes a driver like ``BUFx2_ASAP7_75t_R`` on each input and
10 fF on each output.

===================  =====  =================  ========================================
interface            edge   budget outside     notes
===================  =====  =================  ========================================
packet input         north  425 ps             ``pkt_*``, 265 pins
header vector        south  375 ps             ``hv_*``, 931 pins
AXI4-Lite            west   1,040 ps           ``s_axil_*``, 120 pins, control clock
clock, resets,       west   375 ps             ``ctl_clk_en``. The resets are
test                                           asynchronous, and scan has 4 ns in
                                               shift.
===================  =====  =================  ========================================

Place each copy so that its packet source lies to the north and the
match-action stage to the south. Pins are on M4 to M7, and the block routes
its signals on M2 to M7. Keep your own signals off M8 and M9 over the block,
which carry its power grid.

Power
-----

The block has no supply ring. Its M9 straps are meant to be fed directly from
the chip's bumps, and its static drop was planned and is signed off with this
model:

* a bump array of 40 um pitch for each rail, with the VSS bumps offset from
  the VDD bumps by 20 um in both directions;
* each bump on a 16 um pad over the block's M9 straps;
* the arrays centred on the block's core, VDD 10 um below and left of the
  centre and VSS 10 um above and right of it.

The block's M9 straps run under the bump columns of this model, so place each
copy where your bumps fall on those columns. At another offset the pads miss
the straps, and the grid must be laid again for it.

The static drop limit of 3% of the supply on each rail is the block's share.
It counts from the pads on M9 to the cells' rails, with each 256x128 SRAM at
3 mW and each 64x64 register file at 2 mW. The drop in the package, the bumps
and the chip's own wiring down to those pads adds to it, so your chip's total
static budget must hold its own share on top of the block's 3%. In run r24
the drop was 2.85% on VDD (20.0 mV, at the header buffer's register files)
and 2.53% on VSS, on A0 and B0 alike.

Power and area of the switch
----------------------------

The block draws 82.0 mW at the typical corner and 0.943 ns on the sign-off
workload (``+test=workload``, back-to-back packets), of which the eight
macros take 56.1 mW at the power that the requirements give them and the
clock tree 10.3 mW. The macro figures are estimates, so the totals are too.
The switch's 64 copies come to these figures:

=======================  ===================  ======================
figure                   one block            64 blocks
=======================  ===================  ======================
die area                 25,232 um2           1.615 mm2
standard cells           64,553 placed        4,131,392
power at TT, workload    82.0 mW              5.25 W
=======================  ===================  ======================

The 64 blocks' power assumes every port at line rate with the workload's
packet mix, and leaves out the chip's own wiring between blocks.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
664 or 665 flip-flops each in the routed netlist of either revision, spare
flip-flops included. Hold ``scan_en`` high to shift
at up to 100 MHz on ``clk``, and low in functional mode. ``scan_en`` also
opens the control clock gate, so every flip-flop shifts on ``clk``.

The kit's scan flip-flops have an inverting output only, and each one feeds
the next through it. A bit therefore comes out of a chain inverted once for
every flip-flop that it passes. The order and length of each chain come with
the netlist.

Compact outline
---------------

Release 1.1 adds the same block on a die 15% smaller, for a switch that
pays for 64 copies: 206.82 x 103.41 um (21,387 um2), again twice as wide as
tall, in A0 and B0. Its ports, pin edges, clocks, resets, modes, budgets,
registers and scan chains are those above, and this section gives only what
differs. The specification's section on the compact outline derives its
outline, grid and reserves.

=====================================  ==========================================
item                                   compact outline
=====================================  ==========================================
views of A0                            ``make views OUTLINE=compact``, in
                                       ``build/compact/layout/views/``
views of B0                            ``make views-b0 OUTLINE=compact``, in
                                       ``build/compact/layout_b0/views/``
sign-off configurations                ``signoff/maturin_prs_compact.toml`` and
                                       ``signoff/maturin_prs_compact_b0.toml``
die                                    206.82 x 103.41 um, core inset 1.08 um
scan chains                            16, of 663 or 664 flip-flops
=====================================  ==========================================

The view files have the same names as release 1.0's, since the top module
is the same, so keep the two outlines' views in folders of their own. The
compact LEF differs from release 1.0's in its size and pin places, and the
A0 and B0 LEF files of the compact outline are identical to each other.

The bump model is that of release 1.0: a 40 um array for each rail centred
on the core, VDD 10 um below and left of the centre and VSS 10 um above and
right of it. On the compact core that puts 15 bumps of each rail over the
block, VDD columns at x 13.41 to 173.41 um and rows at y 1.71, 41.71 and
81.71 um (die coordinates), and 65 feed points on each rail's M9 straps.
The compact block draws 82.5 mW on the same workload, of which the macros
take 56.1 mW and the clock tree 10.3 mW, and its static drop is 1.70% on
VDD (11.9 mV) and 1.65% on VSS (11.6 mV), against the same 3% share (run
r24). The
grid over the register files is denser than release 1.0's (see the
specification), so the drop is lower despite the smaller area.

=======================  ============================  ============================
figure                   release 1.0, 64 blocks        compact, 64 blocks
=======================  ============================  ============================
die area                 25,232 um2, 1.615 mm2         21,387 um2, 1.369 mm2
standard cells placed    64,553, 4,131,392             63,832, 4,085,248
power at TT, workload    82.0 mW, 5.25 W               82.5 mW, 5.28 W
=======================  ============================  ============================

The compact outline saves 0.246 mm2 of the switch, 15.2% of the blocks'
area. Its timing at the ports is that of release 1.0's budgets, and its
views are built and checked the same way. The written SDC of A0 reads back
within 2.2 ps of the project's own at both corners, and B0's too. The
reference registers are ``u_context[0].fields_q[50]$_DFFE_PP_`` for ``clk``
and ``u_axil_slave.rdata_q[23]$_DFFE_PP_`` for ``ctl_clk`` in the functional
mode, and ``u_engine.key_value_q[28]$_DFF_P_`` in the shift mode.

The north edge above the compact register files carries no pins, and each
input pin's buffer stands on the free sites nearest its pin, within 5 um of
it, so each port drives its pin capacitance and a short wire. The compact
slow timing model of A0 was at most 0.38 ps optimistic (``s_axil_wdata[30]``,
hold) and at most 0.85 ps pessimistic (``s_axil_rdata[22]``, setup), and
B0's within 0.01 ps of those figures; both views checks pass. The figures
are those of run r24.

Low-power derivative
--------------------

Release 1.2 adds a derivative of the compact outline that draws less power
on the same workload: the same die (206.82 x 103.41 um), ports, pin edges,
clocks, modes, budgets, registers and function, in A0 and B0. Its RTL is
that of the other outlines built with the define ``PRS_RF_CLOCK_GATES``,
which puts a clock gate in front of each of the eight register file clock
pins. A read port's gate passes an edge only in a cycle that reads, a write
port's gate only in a cycle that writes.

=====================================  ==========================================
item                                   low-power derivative
=====================================  ==========================================
views of A0                            ``make views OUTLINE=lp``, in
                                       ``build/lp/layout/views/``
views of B0                            ``make views-b0 OUTLINE=lp``, in
                                       ``build/lp/layout_b0/views/``
sign-off configurations                ``signoff/maturin_prs_lp.toml`` and
                                       ``signoff/maturin_prs_lp_b0.toml``
design description                     ``design_lp.json`` (RTL files and the
                                       define)
die                                    206.82 x 103.41 um, core inset 1.08 um
scan chains                            16, of 665 or 666 flip-flops
=====================================  ==========================================

The register file clocks are gated inside the block, so nothing changes at
the ports. Each gate takes ``scan_en`` on its test enable, so all eight gates
are open in the shift mode and the register files see every shift clock, as
in the released outlines. The gates hang on the ungated clock tree and are
not flip-flops, so they do not count in the block's clock skew. The timing
views and SDCs are built and checked the same way as the compact outline's.
The LEF has the compact outline's size and pin edges, but its pins stand in
places of their own, so use the derivative's LEF (the A0 and B0 files are
identical).

On the same workload run of 15,331.8 ns the derivative draws 70.76 mW at TT
by sign-off's power check of A0, and B0 draws the same to within 0.01 mW.
That is 14.2% less than the compact outline (82.5 mW, run r24). For 64 copies:

=======================  ====================  ====================  ====================
figure, 64 blocks        release 1.0           compact               derivative
=======================  ====================  ====================  ====================
die area                 1.615 mm2             1.369 mm2             1.369 mm2
standard cells placed    4,131,392             4,085,248             4,112,896
power at TT, workload    5.25 W (82.0 mW)      5.28 W (82.5 mW)      4.53 W (70.76 mW)
energy of the workload   80.5 uJ (1,257.9 nJ)  80.9 uJ (1,264.2 nJ)  69.4 uJ (1,084.9 nJ)
=======================  ====================  ====================  ====================

The power and energy are sign-off's figures of run r23 for the derivative
and of run r24 for the other two outlines. The project's idle measurement
(``make idle-power``) was not run on these layouts, so no idle power is
given for them. The figures rest
on the macro power that the requirements state, as the other outlines' do.
The derivative's static drop is 1.22% on VDD (8.6 mV) and 1.08% on VSS, on
the compact outline's grid and bumps.
