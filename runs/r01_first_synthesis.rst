First synthesis at full size
============================

The first synthesis of the complete RTL (commit c1ef584, ``EXTRACTORS`` = 6)
counted cells to settle the sizing parameter. It was run with the project's
synthesis script at the SS corner, 3 threads, in 38 s.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - cells (with the 8 macros)
     - about 50,000
     - 46,822
   * - flip-flops
     - about 8,700
     - 9,293
   * - clock gates
     -
     - 1,268 (1,267 inferred, one for the control clock)
   * - standard-cell area
     - about 6,500 um2
     - 7,049.9 um2
   * - macro area
     - 6,550 um2
     - 6,421.1 um2
   * - Vt mix (LVT, RVT, SLVT)
     - SLVT at most 32%
     - 28.8%, 67.6%, 3.6%

The count lies 6% under the estimate with the parameter at its top value, and
a smaller ``EXTRACTORS`` would take it further away, so ``EXTRACTORS`` stays
at 6. The planned size needs no correction.

The synthesis report (ideal clocks, wires estimated from fan-out, no buffering)
showed three groups of long paths, which went to the RTL and the constraints:

* L2 next-state select into the table SRAM address, -23.7 ps against 858 ps,
  before the early SRAM clock and the 60 ps kept for the B0 change.
* Crossbar select, from a descriptor offset bit with a fan-out of 36 and then
  58, -56.5 ps.
* Header-buffer read address, -200.8 ps with unbuffered fan-out; the layout
  estimate met it.
