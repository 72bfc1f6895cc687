First whole sign-off run
========================

The sign-off command ran every check on the layout of run r04 (RTL eadb91a,
routed in ``build/layout/dev``), with the RTL of the working tree at about
01:40 as its reference::

    signoff run signoff/maturin_prs.toml -D layout=build/layout/dev -j 6

It took 78 minutes on six cores while other runs shared the machine, most of
it in the constraint audits of the two modes (about 30 minutes, side by side) and in
crossings (24 minutes). The verdict was SIGNOFF FAIL, with 26 checks passed
and three failed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.0233 % (at most 3), 21.2 mV at u_header_buffer.u_bank[2].u_macro (73.334, 94.416)
            fail drop/VSS: 3.764 % (at most 3), 26.3 mV at u_header_buffer.u_bank[1].u_macro (64.974, 94.416)
    FAIL  rtl          4 of 6 items passed
            fail registers: 2291 of 8854 registers' next states differ from the RTL: u_context[0].base_q[0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for maturin_prs: run once with --record, and commit it

The rtl failure is the layout being older than the RTL: the datapath had
changed twice since eadb91a (the length add and key select of b89a369, the
lead pool), and ``equiv``, which compares the routed netlist with its own
synthesis, passed on every output and register. The record check fails
until a run is made with ``--record``. The drop is a real miss: both rails
peak on the register files under the north edge, which draw 2 mW each
through their M4 pins, so the grid over them is the weak link rather than
the bump pitch. The next layout strengthens it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +56.9 ps
     - +265.1 ps
     - +326.3 ps
   * - hold slack, func
     - +23.5 ps
     - +13.9 ps
     - +9.8 ps
   * - setup slack, shift
     - +5,499.6 ps
     - +5,646.8 ps
     - +5,726.6 ps
   * - clock skew, port registers on ``clk``
     - 22.0 ps (limit 47.2)
     - 15.4 ps
     - 12.1 ps

Other figures of the run: clock latency 242 ps and skew 36.8 ps at SS,
clock-pin slew 30.6 ps at TT (limit 60), no slew, capacitance or fanout
violation, 0 router violations, 0 opens and shorts, 0 DRC violations (258
rules), LVS clean on 1,355 ports, gate-level simulation of every run on the
synthesized and the routed netlist from four starts, lines 100% and branches
100%, mutants 93.3% (all) and 100% (control), power 82.5 mW on the workload
at TT (56.0 mW of it in the macros, 10.3 mW in the clock), die 219.24 x
109.62 um, 61,000 placed cells, 9,364 um2 of cell area.

The worst setup path at SS runs from ``u_context[1].pos_q[5]`` to
``u_engine.length_byte_q[4]``, an L1 path, and the worst hold path at FF is
a scan shift path between two field registers.
