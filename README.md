# Maturin-PRS

Maturin-PRS is the programmable packet-header parser of one 200GbE ingress
port. Packets arrive as 32-byte beats, the first eight beats of each packet
are kept in a header buffer, and two packet contexts take turns on one parse
engine that reads a 512-bit row of a 256-state table for every parse state.
Each context extracts up to twelve fields a state into its own header vector
of 48 containers and 32 validity bits, and the vectors leave in packet order
for the first match-action stage. Tables and registers are written over
AXI4-Lite. The block is built flat in ASAP7 and closed at 1.06 GHz at the
slow corner, with a metal-only B0 stepping built on the A0 database. Both
revisions are signed off.

![Routed layout](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the chip team's notes are
in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures below come from the runs named in the last column, whose records
are in [runs/](runs/README.rst). Run r09 is the release run: a clean clone of
commit 986816d built both revisions from the frozen RTL (commit e5ff72c) and
judged each with `make signoff`. Run r08 is the first build of the B0 ECO.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack at least 0 | +28.0 ps, TNS 0 (A0 and B0) | r09 |
| hold at FF (and SS) | slack at least 0 | +13.3 ps (+33.1 ps) | r09 |
| control clock, 530 MHz, divided from core | setup and hold met | met, in the functional mode | r09 |
| scan shift at 100 MHz | setup and hold met | +5,440.9 ps, +13.3 ps | r09 |
| uncertainty, derates, port budgets | 30 ps setup, 8 ps hold, 5% OCV; 425, 375 and 1,040 ps | sign-off's sdc check passes | r09 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over, worst slew 0.259 ns against 0.32 | r09 |
| outline | rectangle twice as wide as tall | 224.64 x 112.32 um die | r09 |
| utilization at the start | 48% | 47.69% at the floorplan (8,502 um2 of scan cells) | r09 |
| pin sides | packet north, vector south, control west | as required, checked in CI | r09 |
| layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | r09 |
| SLVT share | at most 32% of cells | 3.0% | r07 |
| static IR drop | at most 3% a rail | 2.86% VDD, 2.54% VSS (estimate, typical-only macro views) | r09 |
| spare cells | about 2%, a cluster within 15 um | 1.99% in 55 clusters, 13.7 um | r07 |
| line rate, 64-byte packets of three states | at most 3.56 cycles a packet | 3.000 | r09 (bench) |
| line rate, 128-byte packets of six states | at most 6.27 | 6.000 | r09 (bench) |
| line rate, the two alternating | at most 4.91 | 4.500 | r09 (bench) |
| latency, cycles over 2H + 7 | at most 0 | -2 | r09 (bench) |
| cells | about 50,000 | 50,445 at synthesis | r09 |
| B0 change 1, key past the end takes the default | at most 30 spare gates | 8 | r09 |
| B0 change 2, sticky STACK_OVERFLOW in ERROR[7] | at most 30 spare gates | 20 | r09 |
| B0 placement and clock tree | every instance and clock pin as in A0 | as in A0, by the ECO's check and sign-off's frozen check | r09 |
| B0 layer XOR | differences on M1 and above only | M2 to M7 and V1 to V6 only | r09 |
| B0 next-state paths | the B0 reserve of 60 ps spent at most | +70.8 ps left by the router's extraction, from +111.3 ps in A0 | r08 |

## What is closed and what is open

Both revisions are signed off: in run r09 the sign-off command gave SIGNOFF
PASS for A0 (`signoff/maturin_prs.toml`) and for B0
(`signoff/maturin_prs_b0.toml`), and the project's own checks passed on each.
Nothing stands in [signoff/pending](signoff/pending).

* The RTL is complete at full size (two contexts, six extractors a context,
  48 containers, four table SRAMs and four register files) and frozen at
  commit e5ff72c. B0's RTL is the patch `eco/b0.patch` on a copy of it.
* The bench passes all twelve runs on the RTL and on the synthesized and
  routed netlists of each revision. Coverage is 99.6% of lines and 99.7% of
  branches, and the bench catches every mutant that sign-off draws. The five
  cases of the latest plan review (R20 to R24 in the design review) have
  directed sections in the bench, each seen to fail on a copy of the RTL with
  the fault put in.
* B0 is built from the routed A0 database by a script that rewires 28 spare
  cells, proved equal to the patched RTL, and its layer XOR differs on M2 to
  M7 and V1 to V6 only. [doc/b0.rst](doc/b0.rst) lists the spare cells used
  and the XOR result.
* The project's own checks run, and each was seen to fail on a bad input:
  the scan shift simulation through all 16 chains, the four-state reset
  simulation, the floorplan and scan check, the clock tree check, the Vt
  share, the bump feed points, the B0 placement check and the layer XOR.
  The bench runs with unknown macro read data (`make xmacro`,
  `make xmacro-b0` and `make xmacro-netlist`) came after run r09. All twelve
  runs pass on the RTL of each revision and on the placed A0 netlist, and
  the check was seen to fail on a table wrapper that skips repeated reads.

The macros have typical-only timing views, and their power is what the
requirements give, so paths that touch them, the power and the drop are
estimates. CI took 551 s (9 minutes) on this machine on a clean clone of
commit 4c3eae8, within the 20 minutes that the requirements aim at, where the
clone of cd8d231 took 1,774 s (run r10). Most of it is now the early sign-off
of the placed design.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
reset simulation of the RTL, the bench runs with unknown macro read data,
synthesis, the layout through placement, the
scan shift and reset simulations of the placed netlist, the equivalence check
of that netlist against the RTL, the early sign-off of the placed design, and
the floorplan and scan check. `make layout` builds the routed database, DEF,
netlist, parasitics and GDS under `build/layout`, `make views` writes the
hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, and the SDC
of the functional and scan shift modes) and checks the SDC and the slow
Liberty against the routed block, `make views-b0` does the same for B0, and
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
