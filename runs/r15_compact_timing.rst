Compact outline: timing closure
===============================

With the density of run r13 and the grid of run r14, the compact layout
was routed in detail and judged at each stage, and its B0 ECO and spare
check were run on it. Each trial ran ``make layout OUTLINE=compact`` (or a
copy of the outline's settings with one change) from the frozen netlist.
Slack is the router's, at SS with the SDC's uncertainty, after its own
extraction once routed.

Trial 5: the first routed layout
--------------------------------

Trial 5 had the grid with M7 straps every 2.16 um over the register files
and M8 every 5.4 um. It routed with no violation and ended at +12.5 ps
after the repair on the extracted routes. The sign-off command, run on it
with ``--only slack,electrical,clocks``, passed all three:

==============================  ==================
figure                          sign-off, trial 5
==============================  ==================
setup, func, SS / TT / FF       +25.8 / +238.5 / +303.7 ps
hold, func, SS / FF             +27.5 / +9.8 ps
hold, shift, FF                 +4.4 ps
clock skew, latency             41.4 ps, 253 ps
pins over slew or load limits   0
==============================  ==================

Three things failed on it.

* The B0 ECO stopped: it finds the ERROR read select as the net that gates
  every ERROR bit into the read data, and repair had put two inverters
  between ``u_regs.error_q[4]`` and its read mux. The ECO now follows
  buffers and pairs of inverters (commit 3e9d4b3). It then built B0, but
  the read path of ERROR bit 7, which change 2 lengthens by two gates, ended
  at -18.0 ps. A0 had left that path 21.4 ps, where release 1.0 left it
  128.5 ps, because the register block sits in the strip above the table,
  about 180 um from the AXI4-Lite slave. The compact outline now keeps 60 ps
  more on the path into ``u_regs.read_data_q[7]``, as the plan does on the
  next-state paths for change 1.
* The spare check of the routed layout failed its reach: row points lay
  28.5 um from the nearest cluster. The legalization after the clock tree
  and after repair had moved spare cells up to 22 um from their cluster,
  where at placement they lay within 2.8 um. The compact outline now holds
  the spare cells in place once the placed design is legalized.
* The same check failed 14 spare flops on a leaf that clocks spares alone.
  The check was then read against the requirement: a spare flop must hang
  on an existing leaf of the ungated tree, so that a metal-only change wires
  only its data pins. A leaf that the A0 tree drives is such a leaf, whether
  or not it also clocks functional flops, and release 1.0 has three of them
  as well. The check now counts these leaves and does not fail them.

Trial 6: a larger repair margin
-------------------------------

Trial 6 repaired to a margin of 40 ps instead of 10. It reached +6.3 ps on
the global routes, but the router gave up after five rounds with 879
violations, most of them over the first register file, and named the supply
straps crossing it. The M7 straps over the register files now stand every
4.32 um (run r14). The margin went back to 10 ps.

Trial 7: the settings of trials 5 and 6
---------------------------------------

Trial 7 had the thinner straps, the held spares and the reserve on the read
path. It routed with no violation, in 676 s, but ended at -41.6 ps:

::

    repair routed: before: setup slow -60.1, hold slow 17.0, setup fast 299.2, hold fast 5.3, TNS setup -3312.6 ...
    repair routed: after: setup slow -41.6, hold slow 27.1, setup fast 296.5, hold fast 10.4, TNS setup -432.7 ...

The failing ends are the beat registers and the extraction selects of
context 0, for example ``window0_q[53]`` to ``u_crossbar.value_q[79]``
(-26.4 ps). Its launch register's branch of the tree ends 40 ps after the
capture register's, and a BUFx4 behind the window register drives 32.4 fF,
a wire of about 150 um across the crossbar. The repair on the extracted
routes stopped after 41 changes with a quarter of the core free, because by
its own measure of area against speed the further steps cost more than they
gained.

Trial 8: the repair's price of speed and effort
-----------------------------------------------

The router's repair lets a setting trade cell area for speed, by default
about 1.2% of cell area for 1% of the period. Three copies of trial 7's
settings changed it:

=====================================  ==============  ==============  ==============  ==============
figure                                 trial 7         price 10%       high effort     both
=====================================  ==============  ==============  ==============  ==============
setup at SS after the tree's repair    +26.5 ps        +12.9 ps        +27.7 ps        +102.6 ps
setup at SS after the global route's   -24.3 ps        -47.5 ps        -24.2 ps        +15.0 ps
repair
setup at SS, routed and repaired       -41.6 ps        not routed      not routed      +42.4 ps
hold at FF, routed and repaired        +10.4 ps                                        +10.6 ps
cell area, routed                      9,932 um2                                       9,969 um2
=====================================  ==============  ==============  ==============  ==============

The price alone spent area on the placement's estimate and lost it to
congestion on the global routes, and the effort alone changed little. Both
together repaired the placed design far past the margin, which left room for
the global routes' detours, and ended at +42.4 ps with no router violation
and no pin over a slew or load limit, for 0.4% more cell area than trial 7.
The compact outline takes both (commit 3fa9f31).

B0 on trial 8 ended at -1.0 ps by the router's extraction: change 1's gated
hits also reach 16 clock gates and some context registers (for example
``clockgate$_88``), which kept about 45 ps in A0 against the 60 ps that the
table's pins keep. The reserve now covers every register behind the hit
nets (90 clock pins besides the table's), in the layout of run r16.
