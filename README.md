# Maturin-PRS

Maturin-PRS is the programmable packet-header parser of one 200GbE ingress
port. Packets arrive as 32-byte beats, the first eight beats of each packet
are kept in a header buffer, and two packet contexts take turns on one parse
engine that reads a 512-bit row of a 256-state table for every parse state.
Each context extracts up to twelve fields a state into its own header vector
of 48 containers and 32 validity bits, and the vectors leave in packet order
for the first match-action stage. Tables and registers are written over
AXI4-Lite. The block is built flat in ASAP7 and closed at 1.06 GHz at the
slow corner, with a metal-only B0 stepping built on the A0 database.

![Routed layout](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the chip team's notes are
in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures below come from the runs named in the last column, whose records
are in [runs/](runs/README.rst). Run r07 is the whole sign-off run of A0, the
frozen RTL (commit e5ff72c), on the layout that the flow of commit f35c0ce
built. Run r08 is the B0 ECO on that layout, judged by the sign-off command's
design, bench, frozen, placement, routing, slack and electrical checks.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack at least 0 | +28.0 ps, TNS 0 | r07 |
| hold at FF (and SS) | slack at least 0 | +13.3 ps (+33.1 ps) | r07 |
| control clock, 530 MHz, divided from core | setup and hold met | met, in the functional mode | r07 |
| scan shift at 100 MHz | setup and hold met | +5,440.9 ps, +13.3 ps | r07 |
| uncertainty, derates, port budgets | 30 ps setup, 8 ps hold, 5% OCV; 425, 375 and 1,040 ps | sign-off's sdc check passes | r07 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over, worst slew 0.259 ns against 0.32 | r07 |
| outline | rectangle twice as wide as tall | 224.64 x 112.32 um die | r07 |
| utilization at the start | 48% | 47.69% at the floorplan (8,502 um2 of scan cells) | r07 |
| pin sides | packet north, vector south, control west | as required, checked in CI | r07 |
| layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | r07 |
| SLVT share | at most 32% of cells | 3.0% | r07 |
| static IR drop | at most 3% a rail | 2.86% VDD, 2.54% VSS (estimate, typical-only macro views) | r07 |
| spare cells | about 2%, a cluster within 15 um | 1.99% in 55 clusters, 13.7 um | r07 |
| line rate, 64-byte packets of three states | at most 3.56 cycles a packet | 3.000 | r07 (bench) |
| line rate, 128-byte packets of six states | at most 6.27 | 6.000 | r07 (bench) |
| line rate, the two alternating | at most 4.91 | 4.500 | r07 (bench) |
| latency, cycles over 2H + 7 | at most 0 | -2 | r07 (bench) |
| cells | about 50,000 | 50,445 at synthesis | r07 |
| B0 change 1, key past the end takes the default | at most 30 spare gates | 8 | r08 |
| B0 change 2, sticky STACK_OVERFLOW in ERROR[7] | at most 30 spare gates | 20 | r08 |
| B0 layer XOR | differences on M1 and above only | M2 to M7 and V1 to V6 only | r08 |
| B0 timing | as A0 | setup +28.0 ps at SS, hold +13.3 ps at FF; next-state paths +70.8 ps by the router | r08 |

## What is closed and what is open

The block is not signed off yet. A0's whole sign-off run r07 failed only on
the two pending rows of the misses that it found closed, and those rows have
been removed. No whole sign-off run of B0 has ended with all of its inputs
current.

Closed:

* The RTL is complete at full size (two contexts, six extractors a context,
  48 containers, four table SRAMs and four register files) and frozen at
  commit e5ff72c.
* The bench passes all twelve runs on the RTL and on the synthesized and
  routed netlists. Coverage is 99.6% of lines and 99.7% of branches, and the
  bench catches every mutant that sign-off draws (run r07). The five cases
  of the latest plan review (R20 to R24 in the design review) have directed
  sections in the bench, and each passes.
* A0's layout runs from floorplan to GDS with no overflow and no router, DRC
  or LVS violation, and every check of run r07 passed except the two stale
  pending rows: setup and hold in both modes at every corner, slew and load,
  static drop, clocks, equivalence, crossings, power and gate-level
  simulation among them.
* B0 is built from the routed A0 database by a script that rewires 28 spare
  cells, proved equal to the patched RTL, and its layer XOR differs on M2 to
  M7 and V1 to V6 only ([doc/b0.rst](doc/b0.rst)).
* The project's own checks run, and each was seen to fail on a bad input:
  the scan shift simulation through all 16 chains, the four-state reset
  simulation, the floorplan and scan check, the clock tree check, the Vt
  share, the bump feed points, the B0 placement check and the layer XOR.

Open, with a row in [signoff/pending](signoff/pending):

* The whole sign-off run of B0, and a whole run of both revisions from a
  clean checkout, which signs the block off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reset simulation of the RTL, synthesis, the layout through placement, the
scan shift and reset simulations of the placed netlist, the equivalence check
of that netlist against the RTL, the early sign-off of the placed design, and
the floorplan and scan check. `make layout` builds the routed database, DEF,
netlist, parasitics and GDS under `build/layout`, `make views` writes the
hand-off views (LEF, Liberty at each corner, netlist, SPEF, SDC), and
`make signoff` rebuilds both revisions from a clean checkout and runs the
sign-off command and the project's own checks on each (`RECORD=1` also writes
their figures into `runs/signoff.csv`). The B0 targets are described in
[doc/b0.rst](doc/b0.rst).

The project needs these tools on the path:

* `signoff`, the sign-off command, whose SIGNOFF PASS alone signs the block
  off;
* the synthesis, place-and-route, simulation and equivalence tools that
  [tools/README.rst](tools/README.rst) names, with their versions and the
  step that each runs;
* OpenROAD, KLayout (with its Python module), Verilator and Yosys, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

`build/` holds everything that is built. Make it a link to a folder outside
the checkout if you want builds to survive a fresh clone.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the two memory macros |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `tests/` | test inputs and the testbenches of the project's own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout's stages, from floorplan to GDS and the hand-off views |
| `tools/` | the tool commands, the synthesis script and the tools guide |
| `scripts/` | the project's own checks and the CI and sign-off sequences |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
