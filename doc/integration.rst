Maturin-PRS integration notes
=============================

Maturin-PRS is the header parser of one 200GbE ingress port, and the switch
carries 64 copies of it, one for each port. It is delivered as a hardened
block in ASAP7 of 216.0 x 108.0 um (first floorplan) with its own power grid
up to M9. This page tells you what the chip must provide around each copy and
what you get with it. The ports, registers and parse rules are given in the
interface specification, and the design in the specification.

Hand-off views
--------------

``make views`` builds every view from a clean checkout, through synthesis and
layout, and leaves them in ``build/layout/views/``. Two revisions are
delivered, A0 and the metal-only B0, and each has the full set. ``make
views-b0`` writes B0's in ``build/layout_b0/views/`` with the same script.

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
``maturin_prs.sdc``                    the block's functional constraints
=====================================  ===============================================

The GDS holds the two macros as empty cells, since the kit gives them as
abstracts only, and the chip's GDS merge must supply them. The LEF and the
pins are the same in A0 and B0 (the two LEF files written from the layouts of
runs r07 and r08 are identical), and B0 differs from A0 only on M1 and the
layers above it.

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
The block assumes a driver like ``BUFx2_ASAP7_75t_R`` on each input and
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
static budget must hold its own share on top of the block's 3%. The block's
power is estimated at 50 mW at the typical corner (plan estimate) until the
workload run measures it.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
596 or 597 flip-flops each (first placement). Hold ``scan_en`` high to shift
at up to 100 MHz on ``clk``, and low in functional mode. ``scan_en`` also
opens the control clock gate, so every flip-flop shifts on ``clk``.

The kit's scan flip-flops have an inverting output only, and each one feeds
the next through it. A bit therefore comes out of a chain inverted once for
every flip-flop that it passes. The order and length of each chain come with
the netlist.
