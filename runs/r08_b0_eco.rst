B0 metal-only ECO on the routed A0 layout
=========================================

Revision B0 was built by ``flow/eco_b0.tcl`` on the A0 layout of the frozen
RTL with the M9 straps every 8 um (flow of commit f35c0ce, run r07)::

    make layout-b0 eq-b0 xor-b0 doc-b0

The first runs started from a copy of the A0 files in
``build/layout_b0/a0``, byte for byte the same as ``build/layout``. The
committed spare list and XOR table were then made from ``build/layout``
itself, with make's ``-o`` option on the A0 files so that nothing there was
remade, and came out the same. The RTL change is ``eco/b0.patch``, and
``doc/b0.rst`` describes both changes in netlist terms.

The ECO took 36 s and the GDS merge 20 s. Change 1 used 8 spare cells and
change 2 used 20, of the 30 allowed for each. The script rerouted the 59 nets
whose pins changed, the tie nets of the six clusters used among them. The
router started from 12 violations and left none after its second
iteration, in 6 s. The check at the end of the script found every one
of the 288,809 instances at its A0 place, orientation and master, and every
one of the 2,907 clock nets with its A0 pins::

    eco: change 1 uses 8 spare cells
    eco: change 2 uses 20 spare cells
    eco: 59 nets to reroute
    eco: 0 violations left by the router
    eco: all 288809 instances keep their A0 master, place and orientation, and all 2907 clock nets their pins

Timing
------

These figures are the router's extraction at SS, as the script reports
them. The new NAND and inverter on a hit net cost 47 ps on the worst
next-state path, of which the inverter that drives the four loads of the hit
takes 36 ps, so the path keeps 71 ps of the 111 ps that A0 had.

====================================================  ========  ========
path group                                            A0 (ps)   B0 (ps)
====================================================  ========  ========
L2 next state, through the hit nets to the table      +111.3    +70.8
sticky bit (D of ``u_regs.stack_overflow_q``)                   +235.7
read data bit 7 (D of ``u_regs.read_data_q[7]``)                +74.5
worst setup, whole design                             +9.9      +9.9
worst hold at FF, whole design                        +13.3     +13.3
pins over the slew or load limit                      0         0
====================================================  ========  ========

Equivalence
-----------

The first proof of the B0 netlist against the patched RTL ended with no answer
(exit 2) after 3 minutes with the hints of the patched RTL's synthesis, after
5 minutes with those of A0, and after 18 minutes with the resets named in the
job. Each time the checker found no relation between the registers of the two
designs and listed 1,627 registers without a partner. The same netlist with
the spare flop given the name of the RTL register was proved equal in 90 s, so
the ECO script now renames the flop (``spare_54_SDFHx1_3`` becomes
``u_regs.stack_overflow_q$_DFF_P_``). ``make eq-b0`` then proved the B0 netlist
equal to the patched RTL in 90 s, with the hints of the patched RTL's
synthesis, scan_en held at 0 and registers paired freely.

The renamed flop keeps its place, master and clock leaf. The sign-off
configuration lists its two names under ``except`` in the ``[frozen]`` table,
since sign-off compares placement and the clock tree by name.

Layer XOR
---------

``make xor-b0`` compared 47 layers. All base layers and M1 are identical.
M2 to M7 and V1 to V6 differ, on 1,736 shapes with 23.3 um2 in all, and V7,
M8, V8 and M9 are identical.

=========  ======  =========
layer      shapes  area (um2)
=========  ======  =========
M2         288     1.772
V1         212     0.069
V2         422     0.137
M3         234     2.526
V3         148     0.064
M4         115     3.995
V4         91      0.052
M5         67      2.984
V5         47      0.036
M6         45      5.167
V6         45      0.046
M7         22      6.407
=========  ======  =========

Bench
-----

``signoff run signoff/maturin_prs_b0.toml --only design,bench`` passed all
twelve runs on the patched RTL with ``+revision=b0``. The A0 RTL fails the
same ``+test=limits +revision=b0`` run in the simulator, on both changes::

    ERROR: cycle 2928: stack limit 2: ERROR (000c) reads 00000000, want 00000080
    ERROR: cycle 9294: packet 425 (length 64, 3 states: d0 d1 db) vector differs: hv_error 0 want 0, hv_hdr_valid 00000203 want 00000803
    BENCH FAIL

The twelve runs also passed on the B0 routed netlist in the simulator,
without cell delays.

Checks seen to fail
-------------------

* The instance check stopped the script when one cell (``_067524_``) was
  moved by 54 nm before it: ``eco: 1 changes to placed instances or clock
  nets``.
* The XOR failed on a copy of the B0 GDS with one box added on Active:
  ``xor: FAIL, base layers differ: Active drawing``. It also fails when a
  file is missing.
* The equivalence check ended without a proof (exit 2), and so failed, on
  the A0 netlist against the patched RTL and on a B0 netlist whose first hit
  NAND had its key_past_end input tied low.

Sign-off
--------

Partial runs of ``signoff/maturin_prs_b0.toml`` on this layout, with
``-D start=build/layout_b0/a0``, one at a time:

=====================  ==========================================================
groups                 result
=====================  ==========================================================
design, bench          PASS, 12 runs on the patched RTL with ``+revision=b0``
placement, routing     PASS, 0 router violations, 0 opens, 0 shorts
frozen                 PASS, 12 items: ports, placement, base layers, clock tree,
                       pins, pin order, outline and V7 to M9 unchanged. The first
                       run, before the ``except`` entry, failed placement and
                       clock_tree on the renamed flop alone.
slack                  PASS, 36 items
electrical             PASS, 13 items, worst slew 0.259 ns at SS
=====================  ==========================================================

Sign-off's slack lies within 1 ps of that of A0 in run r07, because the
worst paths do not pass through the changed nets:

==========================  ===========  ===========
figure                      A0 (r07)     B0
==========================  ===========  ===========
setup slack, func, SS       +28.0 ps     +28.0 ps
setup slack, func, TT, FF   +229.2,      +229.2,
                            +307.6 ps    +307.7 ps
hold slack, func, SS, FF    +33.1,       +33.1,
                            +13.3 ps     +13.3 ps
setup slack, shift, SS      +5,440.9 ps  +5,441.8 ps
==========================  ===========  ===========

The scan shift check passes on the B0 netlist (16 chains) and so does the
reset check (11 control bits known after reset). The run counted 63 rerouted
nets, four more than the script's 59, which are neighbours that the router
moved.

A whole sign-off run of B0 on this layout was then made by ``make signoff``,
after the A0 run r07, with a configuration read before the ``except`` entry
was added (70 minutes)::

    FAIL  frozen       9 of 11 items passed
            fail placement: 1 changes: spare_54_SDFHx1_3 (removed)
            fail clock_tree: 2 changes: spare_54_SDFHx1_3 (removed), u_regs.stack_overflow_q$_DFF_P_ (added)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL maturin_prs_b0 (not signed off): 28 passed; failed: frozen, record

Both failures were expected: the first is the renamed flip-flop before its
``except`` entry, and the second is ``runs/signoff.csv``, which has no B0 row
until a run with ``--record``. Every other check passed on B0, among them
bench, coverage (99.6% of lines, 99.7% of branches), mutants, gate-level
simulation, equiv, rtl, crossings, slack, electrical, power (82.6 mW), drop
(2.858% VDD, 2.536% VSS, as A0), DRC (0) and LVS.
