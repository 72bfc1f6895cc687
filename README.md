# Maturin-PRS

Maturin-PRS is the programmable packet-header parser of one 200GbE ingress
port. Packets arrive as 32-byte beats, the first eight beats of each packet
are kept in a header buffer, and two packet contexts take turns on one parse
engine that reads a 512-bit row of a 256-state table for every parse state.
Each context extracts up to twelve fields a state into its own header vector
of 48 containers and 32 validity bits, and the vectors leave in packet order
for the first match-action stage. Tables and registers are written over
AXI4-Lite. The block is built flat in ASAP7 and closed at 1.06 GHz at the
slow corner, with a metal-only B0 stepping planned on the A0 database.

![Routed layout](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the chip team's notes are
in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures below come from the runs named in the last column, whose records
are in [runs/](runs/README.rst). Run r06 is the whole sign-off run of the
frozen RTL (commit e5ff72c) on the layout that the flow of commit 5ee3afe
built; runs r04 and r05 are the first routed layout and its sign-off, on RTL
commit eadb91a.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack at least 0 | +10.5 ps, TNS 0 | r06 |
| hold at FF (and SS) | slack at least 0 | +9.2 ps (+28.9 ps) | r06 |
| control clock, 530 MHz, divided from core | setup and hold met | met, in the functional mode | r06 |
| scan shift at 100 MHz | setup and hold met | +5,439.9 ps, +9.2 ps | r06 |
| uncertainty, derates, port budgets | 30 ps setup, 8 ps hold, 5% OCV; 425, 375 and 1,040 ps | sign-off's sdc check passes | r06 |
| slew, capacitance, fanout | Liberty's limits | 12 pins over the slew limit at SS (0.381 ns, limit 0.32) | r06, open |
| outline | rectangle twice as wide as tall | 224.64 x 112.32 um die | r06 |
| utilization at the start | 48% | 47.69% at the floorplan (8,502 um2 of scan cells) | r06 |
| pin sides | packet north, vector south, control west | as required, checked in CI | r06 |
| layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | r06 |
| SLVT share | at most 32% of cells | 3.0% | r06 |
| static IR drop | at most 3% a rail | 3.26% VDD, 2.98% VSS | r06, open |
| spare cells | about 2%, a cluster within 15 um | 1.99% in 55 clusters, 13.7 um | r06 |
| line rate, 64-byte packets of three states | at most 3.56 cycles a packet | 3.000 | r06 (bench) |
| line rate, 128-byte packets of six states | at most 6.27 | 6.000 | r06 (bench) |
| line rate, the two alternating | at most 4.91 | 4.500 | r06 (bench) |
| latency, cycles over 2H + 7 | at most 0 | -2 | r06 (bench) |
| cells | about 50,000 | 50,445 at synthesis | r06 |
| B0 reserve on the L2 next-state paths | 60 ps | +158.4 ps (r04); +111.8 ps by the router on the frozen layout | r04 |
| B0 metal-only stepping | both changes, signed off | not started | open |

## What is closed and what is open

The block is not signed off. The sign-off command has not given SIGNOFF PASS
on any layout, and the B0 stepping is not started.

Closed:

* The RTL is complete at full size (two contexts, six extractors a context,
  48 containers, four table SRAMs and four register files) and frozen at
  commit e5ff72c.
* The bench passes all twelve runs on the RTL and, in run r06, on the
  synthesized and routed netlists from four starts. Coverage is 99.6% of
  lines and 99.7% of branches, and the bench catches 30 of 30 mutants and
  20 of 20 in control logic in run r06.
* The layout runs from floorplan to GDS with no overflow and no router, DRC
  or LVS violation. In run r06, 25 checks passed, among them setup and hold
  in both modes at every corner, clocks, equivalence, the RTL comparison,
  crossings, power and gate-level simulation.
* The project's own checks run, and each was seen to fail on a bad input:
  the scan shift simulation through all 16 chains, the four-state reset
  simulation, the floorplan and scan check, the clock tree check, the Vt
  share and the bump feed points.

Open, each with a row in [signoff/pending](signoff/pending):

* Static IR drop on VDD is 3.26% in run r06, over the 3% limit. Two grid
  changes have been tried (r05, r06). The north strip under the packet pins
  is fed from a VDD bump row below it only.
* Slew is over Liberty's limit on 12 pins in run r06. The flow now repairs
  slews on the extracted routes (commits f90816b and 7b3a4bc), which clears
  them by the router's extraction, but no whole sign-off run has judged that
  layout yet.
* The B0 metal-only stepping: its two changes, ECO scripts, sign-off
  configuration, layer XOR and list of spare cells used.

CI (`make ci`) takes about 30 minutes on this machine, over the 20 that the
requirements aim at, most of it in the mutants and the early sign-off.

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
`make signoff` rebuilds everything from a clean checkout and runs the sign-off
command and the project's own checks.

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
