Whole sign-off run of the frozen RTL
====================================

The layout of the frozen RTL (commit e5ff72c), built by the flow of commit
5ee3afe with the outline fixed at 408 rows of 4,120 sites and a denser M5 grid
over the register files, was judged by every check::

    signoff run signoff/maturin_prs.toml -D layout=build/layout -j 10 --record

It took 60 minutes. The run wrote ``runs/signoff.csv``. Its verdict was
SIGNOFF FAIL: two checks missed their limits, and two failed only because
their pending rows, written before the run, no longer had anything under
them (``rtl`` and ``record``), so those rows were removed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst load_slew7987/A 0.3812 ns (at most 0.32), _087205_/B1 0.3667 ns (at most 0.32)
            fail slew/func/TT: 11 pins over; worst _087205_/B1 0.3347 ns (at most 0.32), _082718_/B1 0.3346 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst _087205_/B1 0.3223 ns (at most 0.32), _082718_/B1 0.3222 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 3.264 % (at most 3), 22.8 mV at u_header_buffer.u_bank[2].u_macro (76.034, 97.152)
    SIGNOFF FAIL maturin_prs (not signed off): 25 passed; failed: rtl, electrical, record; open: ir

Against run r05, the rtl check now passes (the layout and the RTL are the same
commit), and VSS drop fell from 3.76% to 2.98% with the register files' own
grid of M5 straps (0.216 um at 1.08 um pitch, in place of 0.12 um at 2.16 um).
VDD drop rose from 3.02% to 3.26%, on a larger die with more cells. The VDD
map shows the whole north strip under the packet pins sagging, standard cells
there included (18.4 mV at (94.5, 108.8)), because the nearest VDD bump row
lies 11 um below the register files and none lies above them inside the die.
So the strap layers that carry current along that strip (M7 to M9) are the
next place to look, not the register files' own pins.

The slew misses are buffers that placement repair added and that routing took
round the register files. After this run the flow gained a repair stage on
the extracted routes, which reroutes what it changed and repairs slews in a
second round (commits f90816b and 7b3a4bc). On the same netlist it took the
router's setup at SS from -12.9 ps to +11.6 ps and left no pin over its slew
or load limit by the router's extraction. No whole sign-off run has been made
on its output yet.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +10.5 ps
     - +229.0 ps
     - +307.3 ps
   * - hold slack, func
     - +28.9 ps
     - +17.6 ps
     - +9.2 ps
   * - setup slack, shift
     - +5,439.9 ps
     -
     - +5,667.8 ps
   * - hold slack, shift
     - +28.9 ps
     -
     - +9.2 ps

Setup TNS is 0 in every mode and corner. The worst setup path at SS is an L1
path, ``u_ingress.held_entry_q[1]`` to ``u_engine.key_bytes_q[2]``.

Other figures: die 224.64 x 112.32 um (core 222.48 x 110.16 um), 62,699
placed cells with 9,925 um2 of cell area, 50,445 cells at synthesis, 10,357
registers; clock latency 254 ps and skew 40.4 ps at SS, clock-pin slew 22.7
ps at TT, port-register skew 23.4 ps on ``clk``; 0 router violations, 0 DRC
violations (258 rules), LVS clean; wire 697,157 um, 842,259 vias; power 82.5
mW on the workload at TT, 56.1 mW of it in the macros; coverage 99.6% of
lines and 99.7% of branches; mutants 30 of 30 and 20 of 20 in control logic;
gate-level simulation of all twelve runs on both netlists from four starts.
