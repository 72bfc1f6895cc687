Whole sign-off with the dense M9 mesh and the routed repair
===========================================================

Run r06 left two misses on the frozen RTL: static drop on VDD (3.264%) and
slew on 12 pins. Two flow changes went into this layout, which was built from
the same netlist (RTL e5ff72c) by the flow of commit f35c0ce and judged by
every check with ``make signoff``::

    signoff run signoff/maturin_prs.toml -D layout=build/layout -j 10

It took 62 minutes. Its verdict was SIGNOFF FAIL, and both failures were the
pending rows of the two misses, which no longer had anything under them::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row maturin_prs:electrical: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row maturin_prs:ir: remove the row
    SIGNOFF FAIL maturin_prs (not signed off): 27 passed; failed: ir, electrical

Both rows were removed after the run.

Drop
----

In r06 the whole strip under the packet pins sagged, because the last VDD
bump row lies 11 um below the register files and the M9 layer had a single
1.6 um strap for each bump column, 40 um apart for each net. The current of
the strip went up those few straps and then sideways on M8. M9 carries no
signals, so the power grid stage now lays a strap of each net every 8 um, on
a pitch that still puts a strap of the right net under every bump column.
The feed points are the same 70 points for each rail. The first two attempts
(r05, r06) had worked on the grids over the macros.

Slew
----

The repair stage on the extracted routes (commits f90816b and 7b3a4bc) ran in
this layout for the first time before a sign-off run. It repairs slews in two
rounds, because a buffer added in the first round has no route yet. It also
took setup at SS from -13.3 ps to +9.9 ps by the router's own extraction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - VDD drop
     - 3.264% (22.8 mV)
     - 2.858% (20.0 mV)
   * - VSS drop
     - 2.98%
     - 2.536% (17.8 mV)
   * - pins over the slew limit, SS
     - 12 (worst 0.381 ns)
     - 0 (worst 0.259 ns)
   * - setup slack, func, SS
     - +10.5 ps
     - +28.0 ps
   * - setup slack, func, TT and FF
     - +229.0 and +307.3 ps
     - +229.2 and +307.6 ps
   * - hold slack, func, SS and FF
     - +28.9 and +9.2 ps
     - +33.1 and +13.3 ps
   * - setup slack, shift, SS
     - +5,439.9 ps
     - +5,440.9 ps
   * - placed cells, cell area
     - 62,699, 9,925 um2
     - 63,975, 10,025 um2
   * - power on the workload, TT
     - 82.5 mW
     - 82.6 mW

Both drops still peak at the register files, VDD at ``u_bank[2]`` and VSS at
``u_bank[1]``, so the remaining drop lies in the layers below M9 over them.
The worst setup path at SS is now a crossbar select,
``u_context[0].beat_q[117]`` to ``u_context[0].u_crossbar.value_q[19]``, and
the worst hold path is a scan link inside a crossbar register at FF.

Unchanged against r06: 0 router violations, 0 DRC violations, LVS clean,
overflow 0, clock latency 254 ps and skew 40.2 ps at SS, coverage 99.6% of
lines and 99.7% of branches, all mutants killed (30 of 30 and 20 of 20 in
control logic), gate-level simulation of all twelve runs. The macro power and
drop rest on typical-only macro views and the macro power figures given to
sign-off, so they are estimates.
