Revision B0
===========

Revision B0 is the metal-only stepping of the A0 layout. It adds the two
changes that the interface specification lists under Revision B0: a key past
the packet's end forces the default branch, and ``ERROR[7]`` holds a sticky
STACK_OVERFLOW bit. Both are made from spare cells that A0 already carries,
so every cell of A0 keeps its master, place and orientation, the clock tree
is unchanged, and the masks below M1 are those of A0.

The changes
-----------

The RTL change is the patch ``eco/b0.patch``. It is applied to a copy of the
RTL in ``build/b0/rtl``, so A0 still builds from ``rtl/`` as it stands. The
layout change is the script ``flow/eco_b0.tcl``, which runs on the routed A0
database and rewires spare cells in place.

Change 1 gates each of the four hit nets ``u_engine.key_hit[3:0]``. The cell
that computed the hit now drives a new net, and a NAND and an inverter form
the hit again from that net and the inverted output of
``u_engine.key_past_end_q``. Every load of the hit keeps its connection. The
default select ``u_engine.take_default`` is the NOR of the four hits in A0,
so it goes high without a change when the key lies past the end.

Change 2 rebuilds each context's overflow pulse beside the context, from
the overflow bits of the six fields being selected and from the context's
select. Synthesis had merged the A0 pulse into the ``hv_error`` term. A spare
flip-flop beside ``u_regs.error_clear[7]`` holds the sticky bit. It is set by
either pulse, cleared by the write-one-to-clear strobe of bit 7 when no pulse
comes in the same cycle, and cleared by the core reset. Three gates beside
``u_regs.read_data_q[7]`` put the bit on the read data of an ERROR read. The
flip-flop was already clocked from an ungated leaf of ``clk`` and stays on
its scan chain. It takes the name ``u_regs.stack_overflow_q$_DFF_P_`` of its
RTL register, so that the equivalence checks pair the two.

=========  ===========  ============================================
change     spare cells  cells
=========  ===========  ============================================
1          8            4 NAND2, 4 inverters
2          22           6 NAND2, 6 NOR2, 6 inverters, 3 AOI22,
                        1 scan flip-flop
=========  ===========  ============================================

Each change may use at most 30 cells. The script stops if it needs more,
if any instance was added, removed, moved, turned or given another master,
or if any clock net lost or gained a pin. Only the nets whose pins changed
are rerouted, on incremental global routes, and the router may move
neighbouring wires to make room.

Building B0
-----------

Build A0 first (``make layout``). These targets then build B0 from the A0
database in ``build/layout``. Set ``B0_START_DIR`` to start from a copy of it
elsewhere, and ``LAYOUT_B0_DIR`` to write B0 elsewhere.

==============  ==============================================================
target          result
==============  ==============================================================
``rtl-b0``      patched RTL in ``build/b0/rtl`` and ``build/b0/design.json``,
                which names it and runs every bench line with
                ``+revision=b0``
``synth-b0``    synthesis of the patched RTL in ``build/b0/synth``
``layout-b0``   the ECO, with ``final.odb``, ``final.def``, ``final.v``,
                ``final.spef``, ``final.gds`` and the list of spare cells
                used in ``build/layout_b0``
``eq-b0``       proof that the B0 netlist equals the patched RTL
``xor-b0``      layer XOR of the A0 and B0 GDS in ``build/layout_b0/xor.rst``
``doc-b0``      copies the spare list and the XOR result into ``doc/``
==============  ==============================================================

``make signoff`` builds B0 as well, and ``scripts/signoff.sh`` checks both
revisions. The B0 sign-off configuration is ``signoff/maturin_prs_b0.toml``.
It has the limits of A0, judges the patched RTL through
``build/b0/design.json``, and compares the B0 layout with the A0 DEF in its
``[frozen]`` table.

Timing
------

Change 1 lies on the next-state paths of L2, for which A0 keeps 60 ps of
setup slack at SS. By the router's extraction in run r24 those paths keep
+142.8 ps in A0 and +80.2 ps in B0, the sticky bit +178.3 ps and the read bit
+50.9 ps, and the sign-off command gave B0 a setup slack of +44.3 ps
at SS and a hold slack of +4.5 ps at FF over the whole block.

Spare cells used
----------------

The ECO script writes this list, and ``make doc-b0`` copies it here. The
B0 sign-off compares this copy and the XOR result below with the files that
its own run wrote (``[[rebuilt]]``), so both belong to the signed-off layout.
The locations are the lower left corners of the cells.

.. include:: b0_spares.rst

Layer XOR
---------

The XOR compares every layer of the two GDS files. Metal and via layers from
M1 up may differ. Every other layer (wells, fins, implants, active, gates,
local interconnect, V0, threshold layers, cell boundaries, die area and
placement blockages) must be identical, and ``scripts/xor_gds.py`` fails if
one is not.

.. include:: b0_xor.rst

B0 on the compact outline
-------------------------

The compact outline's B0 is built by the same ECO stage from the compact A0
database (``make layout-b0 OUTLINE=compact``, in ``build/compact/layout_b0``)
and signed off with ``signoff/maturin_prs_compact_b0.toml``, which freezes
the compact A0 DEF and names its own sticky-bit flop. The ECO finds the same
nets and hooks, following buffers and pairs of inverters that repair put on
them, and takes the read value of ERROR bit 7 as the one input of its read
mux that feeds nothing else, since repair may swap the mux's inputs (on the
compact layout it had, and the first compact B0 read STACK_OVERFLOW as 0,
run r17). It used 8 spare cells for change 1 and 22 for change 2, moved no
instance and left every clock net as in A0, and the router left no
violation on the 59 nets it rerouted (run r24).

The compact A0 keeps 60 ps of further setup slack on every register behind
the hit nets and on the read path of ERROR bit 7, as the specification's
section on the compact outline explains. By the router's extraction the
next-state paths through the hit nets kept +90.0 ps in A0 and +16.0 ps in
B0, the sticky bit +100.5 ps and the read bit paths +65.8 ps in B0. The
sign-off command gave B0 a setup slack of +30.8 ps at SS and a hold slack of
+9.0 ps at FF (run r24).

``make doc-b0 OUTLINE=compact`` copies the spare list and the XOR result
below, and the compact B0's sign-off compares them with its own run's.

.. include:: b0_compact_spares.rst

.. include:: b0_compact_xor.rst

B0 on the low-power derivative
------------------------------

The derivative's B0 is built by the same ECO stage from its A0 database
(``make layout-b0 OUTLINE=lp``, in ``build/lp/layout_b0``) and signed off
with ``signoff/maturin_prs_lp_b0.toml``. Its patched RTL is B0's patch on the
gated RTL, so the derivative's B0 design description keeps the define
``PRS_RF_CLOCK_GATES``, and the equivalence check proves the B0 netlist
against the patched gated RTL.

Synthesis of the gated RTL builds some hooks differently from the other
outlines, and the ECO finds each:

* Where synthesis folded the core reset and a context's select into one gate
  in front of the stage flop, no net holds the select alone. A spare inverter
  of the flop's D then gives the select, active low. D equals the select
  while the core is out of reset, and the sticky flop is reset with the core.
* The ERROR read select gates bit 3 in a NOR2 rather than in an OR-AND gate,
  so the ECO also looks through NOR2 gates for the net that gates all five
  ERROR bits.
* ``u_engine.key_hit[0]`` drives 18 loads over 95 um. A spare INVx1 cannot be
  resized in a metal-only change, and the first derivative B0 reached 397 ps
  of slew there, over the limit of 320 ps. With ``eco_slew_check`` set, the
  ECO estimates each spare inverter's slew before routing, and where a load
  pin passes 60% of the limit it parts the loads in two groups by place and
  drives the farther group through a spare buffer. The estimate moves the
  routes that the router lays, so the released outlines leave it off and
  their B0 layouts rebuild as released.
* Where repair clones the OR4 gate that drives the ERROR read select, so
  that no one net gates all five bits, the ECO compares the candidates by
  the gate in front of their buffers and its input nets, and takes the first
  bit's copy; the equivalence check of B0 proves it.
* Synthesis of the mended gated RTL drives ``u_regs.read_data_q[7]`` from one
  OAI22 instead of an inverter and a mux. Its B inputs are the flop's QN and
  the load enable, which is high on an ERROR read and in the core reset, and
  its A inputs hold the read value and the enable, active low. The ECO joins
  the two A inputs into one net, a spare AOI22 of their NOR with the load
  enable ANDed with STACK_OVERFLOW on an ERROR read out of reset, so that a
  read loads the bit, a hold keeps the flop, and the reset still loads 0.
  The floorplan keeps that OAI22 from repair.

It used 8 spare cells for change 1 and 23 for change 2 (run r23). By the
router's extraction the next-state paths kept +195.4 ps in A0 and +148.0 ps
in B0, the sticky bit +132.5 ps and the read bit +164.8 ps.

``make doc-b0 OUTLINE=lp`` copies the spare list and the XOR result below.

.. include:: b0_lp_spares.rst

.. include:: b0_lp_xor.rst
