# Maturin-PRS

Maturin-PRS is the programmable packet-header parser of one 200GbE ingress
port. Packets arrive as 32-byte beats, the first eight beats of each packet
are kept in a header buffer, and two packet contexts take turns on one parse
engine that reads a 512-bit row of a 256-state table for every parse state.
Each context extracts up to twelve fields a state into its own header vector
of 48 containers and 32 validity bits, and the vectors leave in packet order
for the first match-action stage. Tables and registers are written over
AXI4-Lite. The block is built flat in ASAP7 and closed at 1.06 GHz at the
slow corner, with a metal-only B0 stepping built on the A0 database. Release
1.0 (commit 00a2774) delivers both revisions on a die of 224.64 x 112.32 um.
Release 1.1 (commit 6f6e4f1) adds the compact outline, the same design in
both revisions on a die of 206.82 x 103.41 um, 15% smaller, for a switch that
carries 64 copies. Release 1.2 (commit e83e8ec) adds the low-power
derivative of the compact outline: the same die, ports, bench and function,
with a clock gate in front of each register file clock pin, which draws
70.45 mW on the workload, 14.2% less than the compact outline.

![Floorplan of the routed low-power derivative A0 layout](doc/images/floorplan_lp.png)

The picture shows the routed A0 layout of the low-power derivative (run r21,
seventh layout), its cells coloured by unit, with the eight macros, the pins
on their edges and the M9 straps (`make picture-floorplan OUTLINE=lp`; the
compact outline's is
[doc/images/floorplan_compact.png](doc/images/floorplan_compact.png) and
release 1.0's [doc/images/floorplan.png](doc/images/floorplan.png)). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's notes are in
[doc/integration.rst](doc/integration.rst), and the releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Release 1.0's figures come from run r12, its release run: a clean clone of
commit 00a2774, with an empty build folder, built both revisions from the
frozen RTL (commit e5ff72c) and judged each with `RELEASE=1 make signoff`,
that is with the sign-off command's release bars, which also compare the
run's figures with `runs/signoff.csv`. Run r19, the release run of release
1.1 from a clean clone of commit 6f6e4f1, rebuilt release 1.0's layouts
identical to run r12's and signed them off again, and built and signed off
the compact outline, whose figures come from that run. The low-power
derivative's figures come from run r21, which recorded them on its
delivered layout, and run r22, its release run from a clean clone of commit
e83e8ec, which rebuilt that layout identically and judged both revisions
under the release bars. A cell names another run where it differs. The records are in [runs/](runs/README.rst).

| target | limit | release 1.0 (r12, r19) | compact outline (r19) | low-power derivative (r21, r22) |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack at least 0 | A0 +58.2 ps, B0 +47.3 ps, TNS 0 | A0 +49.9 ps, B0 +49.9 ps, TNS 0 | A0 +113.1 ps, B0 +114.2 ps, TNS 0 |
| setup at TT and FF | slack at least 0 | A0 +243.7 ps and +311.9 ps | A0 +249.2 ps and +295.8 ps | A0 +276.5 ps and +332.0 ps |
| hold at FF (and SS) | slack at least 0 | +12.2 ps (+33.5 ps), A0 and B0 | +9.2 ps (+28.3 ps), A0 and B0 | +11.0 ps (+29.8 ps), A0 and B0 |
| control clock, 530 MHz, divided from core | setup and hold met | met, in the functional mode | met, in the functional mode | met, in the functional mode |
| scan shift at 100 MHz | setup and hold met | +5,424.2 ps, +12.2 ps | +5,413.3 ps, +9.2 ps | +5,446.0 ps, +11.0 ps |
| uncertainty, derates, port budgets | 30 ps setup, 8 ps hold, 5% OCV; 425, 375 and 1,040 ps | sign-off's sdc check passes | sign-off's sdc check passes | sign-off's sdc check passes (r22) |
| slew, capacitance, fanout | Liberty's limits | 0 pins over, worst slew 0.257 ns against 0.32 | 0 pins over, worst slew 0.257 ns against 0.32 | 0 pins over, worst slew 0.242 ns against 0.32 (r22) |
| clock skew within a domain | 40 ps at SS and FF (the plan's derivation) | 35.9 ps at SS, 24.4 ps at FF | 40.0 ps at SS, 29.5 ps at FF | 29.7 ps at SS, 18.5 ps at FF |
| outline | rectangle twice as wide as tall | 224.64 x 112.32 um die | 206.82 x 103.41 um die | 206.82 x 103.41 um die |
| outline goal | die area at most 25,232 um2 (release 1.0), 21,447 um2 (compact) | 25,232 um2 | 21,387 um2 | 21,387 um2 |
| utilization at the start | 48% (the compact outline raises it) | 47.69% at the floorplan | 60.36% at the floorplan | 60.26% at the floorplan |
| pin sides | packet north, vector south, control west | as required, checked in CI | as required, checked in CI | as required, checked in CI |
| layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | no signal above M7 | no signal above M7 |
| SLVT share | at most 32% of cells | 3.0% of the routed cells | 4.7% of the routed cells | 4.3% of the routed cells |
| static IR drop | at most 3% a rail | 2.86% VDD, 2.54% VSS (estimate, typical-only macro views) | 1.90% VDD, 1.61% VSS (estimate, typical-only macro views) | 1.26% VDD, 1.05% VSS (estimate, typical-only macro views, r22) |
| spare cells | about 2%, a cluster within 15 um | 1.73% of 63,720 in 55 clusters, 13.85 um (spare check, r19) | 1.74% of 63,496 in 41 clusters, 14.69 um | 2.02% of 63,725 in 43 clusters, 14.66 um |
| line rate, 64-byte packets of three states | at most 3.56 cycles a packet | 3.000 | 3.000 | 3.000 |
| line rate, 128-byte packets of six states | at most 6.27 | 6.000 | 6.000 | 6.000 |
| line rate, the two alternating | at most 4.91 | 4.500 | 4.500 | 4.500 |
| latency, cycles over 2H + 7 | at most 0 | 0 at worst, -2 in the latency run | 0 at worst, -2 in the latency run | 0 at worst, -2 in the latency run |
| cells | about 50,000 | 50,445 at synthesis, 63,720 placed | 50,445 at synthesis, 63,496 placed | 50,189 at synthesis, 63,725 placed |
| B0 change 1, key past the end takes the default | at most 30 spare gates | 8 | 8 | 9 (one a buffer for the slew) |
| B0 change 2, sticky STACK_OVERFLOW in ERROR[7] | at most 30 spare gates | 20 | 20 | 21 |
| B0 placement and clock tree | every instance and clock pin as in A0 | as in A0, by the ECO's check and sign-off's frozen check | as in A0, by the ECO's check and sign-off's frozen check | as in A0, by the ECO's check and sign-off's frozen check |
| B0 layer XOR | differences on M1 and above only | M2 to M7 and V1 to V6 only | M2 to M7 and V1 to V6 only | M2 to M7 and V1 to V6 only |
| B0 next-state paths | A0 keeps 60 ps of setup slack for change 1 | A0 +136.4 ps, B0 +66.7 ps, by the router's extraction | A0 +164.3 ps, B0 +61.8 ps, by the router's extraction | A0 +208.5 ps, B0 +156.8 ps, by the router's extraction |
| power at TT on the workload | at most 73.9 mW (the derivative's goal) | 82.6 mW | 82.1 mW | 70.45 mW, 14.2% under the compact outline |
| energy of the workload run | at most 1,133.2 nJ (the derivative's goal) | 1,266 nJ (power times the run's 15,331.8 ns) | 1,259 nJ | 1,080.1 nJ |
| length of the workload run | 15,301 to 15,362 ns (the derivative's goal) | 15,331.8 ns | 15,331.8 ns | 15,331.8 ns |

## What is closed and what is open

Release 1.2 is commit e83e8ec. It adds the low-power derivative of the
compact outline (`OUTLINE=lp`), and its release run r22, from a clean clone
of that commit with an empty build folder and under the release bars,
gave SIGNOFF PASS for the derivative's A0 and SIGNOFF FAIL for its B0, on
the open items below alone. The project's own checks passed on both
revisions, 18 of 18 (nine a revision).

* Closed: the derivative A0 draws 70.45 mW and 1,080.1 nJ on the workload
  of 15,331.8 ns at TT (sign-off's power check, runs r21 and r22), 14.2%
  under the compact outline and within the goals of 73.9 mW, 1,133.2 nJ
  and 15,301 to 15,362 ns. The register file gates saved 12.20 mW against
  the 12.2 mW estimated. Its setup slack is +113.1 ps at SS, hold +11.0 ps at
  FF, its clock tree 29.7 ps at SS and 18.5 ps at FF, and every register
  file clock pin of both routed netlists stands behind its own gate (own
  check, seen to fail on the planted fault `ungated_regfile_clock`).
* Open: the derivative's B0 power, its static drop and its three power
  goals, listed in [tb/pending](tb/pending). The locked limits fix the power
  run to `test=workload`, the name of A0's workload run, but B0's bench runs
  every line with `+revision=b0`, so its workload run is named
  `test=workload,revision=b0` and sign-off's power check cannot start on B0.
  The limit misstates B0's run. The project's own power measurement on B0's
  routed netlist and workload stands in: 69.96 mW, 1,072.6 nJ over the
  16,258 cycles (A0 by the same method: 69.96 mW against sign-off's
  70.45 mW).Under the release
  bars an open item fails, so the derivative's B0 is not signed off. B0's
  configuration cannot name another run, since the sign-off command lets no
  file override what an included file sets.
* Releases 1.0 and 1.1 stay as released: their configurations elaborate
  the frozen RTL, and run r22 rebuilt their four layouts at e83e8ec and at
  release 1.1's commit 6f6e4f1 and found each final DEF identical byte for
  byte and each GDS identical record for record, the writer's timestamps
  aside (`make released-identity`).

Release 1.0 is signed off (run r12) and rebuilds unchanged: its final A0 and
B0 DEFs at this commit are identical to run r12's, and run r19 signed them
off again.

Release 1.1 is commit 6f6e4f1. It adds the compact outline, and its release
run r19, from a clean clone of that commit with an empty build folder and
under the release bars, gave SIGNOFF PASS for all four configurations:
release 1.0's A0 and B0 and the compact A0 and B0. The project's own checks
passed on each, and [tb/pending](tb/pending) lists no open item.

Two earlier runs of release 1.1 found faults that are now fixed. Run r17
found that the compact B0's ECO had taken a wrong net on the compact layout
(fixed in commit 6de4613, compact B0 signed off in run r18). Runs r16 to r18
found that the compact slow timing model asked up to 9.1 ps less hold than
the block at `s_axil_wdata` and `s_axil_wstrb`, whose pins drove about
20 fF of wire to input buffers placed far into the core. The compact layout
now holds every input buffer at its pin, and the hand-off SDCs now choose
their reference registers from arrivals measured a corner a session; in
run r19 every views check passed.

* The RTL is complete at full size (two contexts, six extractors a context,
  48 containers, four table SRAMs and four register files) and frozen at
  commit e5ff72c. B0's RTL is the patch `eco/b0.patch` on a copy of it.
* The bench passes all twelve runs on the RTL and on the synthesized and
  routed netlists of each revision. Coverage is 99.6% of lines and 99.7%
  of branches, and the bench catches every mutant that sign-off draws. The
  bench runs again with macro models whose read data is unknown outside an
  enabled read (`make xmacro`), on the RTL and the routed netlist of each
  revision, and no port, register read or vector field depends on it.
* The clock tree is built to the skew limit that the plan derives from the
  setup and hold budgets (40 ps), and the clock check holds both domains to
  it at SS and FF, each corner read on its own (run r11).
* B0 is built from the routed A0 database by a script that rewires 28 spare
  cells, proved equal to the patched RTL, and its layer XOR differs on M2 to
  M7 and V1 to V6 only. [doc/b0.rst](doc/b0.rst) lists the spare cells used
  and the XOR result, and B0's sign-off compares both with the files that
  its own run wrote.
* The hand-off views of each revision are built and checked in the sign-off
  run: the SDC of both modes read back on the routed netlist, and the slow
  timing model against the block's own timing at every port.
* The project's own checks run in every whole sign-off, and each was seen to
  fail on a bad input: the scan shift simulation through all 16 chains, the
  four-state reset simulation of the RTL and of the routed netlist, the bench
  runs with unknown macro read data, the floorplan and scan check, the clock
  tree check, the SLVT share, the bump feed points, the B0 placement check,
  the layer XOR and the views checks.

### Checks that sign-off did not apply

In run r19 the sign-off command ran every one of its checks on each
configuration and gave these as not applicable, with the reasons that it
printed:

| check | configurations | the command's reason | in plain words |
| --- | --- | --- | --- | --- |
| antenna | all four | the kit has no antenna rules | ASAP7 sets no antenna ratios, so nothing is checked; nothing stands in |
| levels | all four | no macro is a hardened block with a gds and no netlist | the block is flat; its macros are the kit's SRAM and register-file abstracts, not blocks of this project |
| frozen | both A0s | the configuration freezes nothing | an A0 is the first layout and has no earlier database to match; each B0's configuration freezes its A0, and those frozen checks passed |
| rebuilt | both A0s | no [[rebuilt]] view is listed | the repository commits no built view of an A0 (GDS, LEF, Liberty and netlists are built, not committed); each B0's configuration compares the committed spare list and XOR result |

### Faults planted on every whole run

Each whole sign-off run plants these faults in a copy of the project and its
build, and passes only if the project's own check fails on each (run r19:
5 of 5 caught on each A0, and each B0's one fault).

| fault | what is planted | the check that must fail |
| --- | --- | --- |
| `broken_scan_chain` | one scan input of the routed A0 netlist left open | the scan shift simulation |
| `slvt_heavy_netlist` | every cell of the routed A0 netlist made SLVT | the SLVT share |
| `moved_feed_point` (patch) | one VDD feed point of the sign-off configuration moved 2 um | the feed point check |
| `unreset_hv_valid` (patch) | the register behind `hv_valid` kept through a core reset | the four-state reset simulation |
| `moved_spare_cluster` | the cells of spare cluster 0 moved 100 um east in the routed A0 DEF | the spare cell check |
| `b0_base_layer_shape` | a 1 um square of Active drawn into B0's GDS | the layer XOR |

The compact outline's configurations plant the same faults in its own
layouts, with `moved_feed_point_compact.patch` against its own feed points.

The scripts and patches are in [tests/cases/faults/](tests/cases/faults/).
Some checks have no fault entry. A moved instance in B0 is judged by
sign-off's own frozen check on every B0 run, and the ECO script's check of
the same sits inside the ECO stage, where a planted fault would have make
rebuild the layout in the copy. A bad clock tree needs a layout stage to
make; the clock check failed on the tree of the old flow (41.2 ps, run r11).
The views checks take several OpenROAD sessions each; they were seen to fail
on a model with one arc scaled by 0.9 and on constraints that source the
sign-off helper. The bench's faults are sign-off's mutants.

### Estimates and limits of the figures

The macros have typical-only timing views, so paths that touch them carry a
10% derate and are estimates. Their power is what the requirements give on
top of their Liberty power (3 mW for each 256x128 SRAM and 2 mW for each
64x64 register file), so the power and the static drop are estimates too.
On release 1.0 the drop of VDD, 2.86% against 3%, leaves the thinnest
margin of all targets; the compact outline's denser grid over the register
files brings it to 1.90%. On the compact outline the thinnest margins are
the clock skew (40.0 ps at SS, at the limit of 40 ps, where the sign-off
command measures 39.6 ps), the spare reach (14.69 um against 15 um) and hold
at FF (+9.2 ps). On the low-power derivative they are the spare reach
(14.66 um), hold at FF (+11.0 ps) and the power goal (70.45 mW against
73.9 mW); its skew is 29.7 ps.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, and for each outline the layout through placement, the
early sign-off of the placed design, the floorplan and scan check and the
equivalence check of the placed netlist against the RTL, then the scan shift
and reset simulations of release 1.0's placed netlist, and the reset
simulation and the bench runs with unknown macro read data on the RTL. For
the low-power derivative it adds the synthesis of the gated RTL, its
placement, the register file gate check of the placed netlist, its
equivalence with the gated RTL, the bench on the gated RTL and its reset
simulation. CI took 922 s (20 steps) on a clean clone of commit 0b742ee on
this machine, alone, with an empty build folder and an empty HOME, within the 20
minutes that the requirements aim at. It stops at placement: the routed
layouts, their B0s and their views are built and judged by `make signoff`
and `make release`.

`make layout` builds release 1.0's routed database, DEF, netlist,
parasitics and GDS under `build/layout`, `make layout OUTLINE=compact` the
compact outline's under `build/compact/layout`, and `make layout
OUTLINE=lp` the low-power derivative's under `build/lp/layout`, from its own
synthesis of the gated RTL; every layout target takes `OUTLINE=`.
`make release` is the release run of release 1.2: it signs off the
derivative's two configurations under the release bars, with their own
checks, while it rebuilds release 1.0's and 1.1's four layouts at this
commit and at release 1.1's commit 6f6e4f1, and compares their final DEF
and GDS (`make released-identity`). `make views` and `make views-b0` write
the hand-off views of each revision, which [doc/integration.rst](doc/integration.rst)
lists. `make signoff` rebuilds release 1.0's and the compact outline and
both revisions of each from a clean checkout and runs the sign-off command
and the project's own checks on all four configurations (`OUTLINES=compact`
limits it to one outline, and `OUTLINES=lp` judges the derivative).
`RECORD=1` also writes their figures into `runs/signoff.csv`, and `RELEASE=1`
judges by the release bars and compares the figures with that file. The
command takes one of the two in a run, not both. The B0 targets are
described in [doc/b0.rst](doc/b0.rst).

The project needs these tools on the path:

* `signoff`, the sign-off command, whose SIGNOFF PASS alone signs the block
  off;
* the synthesis, place-and-route, simulation and equivalence tools that
  [tools/README.rst](tools/README.rst) names, with their versions and the
  step that each runs;
* OpenROAD, KLayout (with its Python module), ImageMagick, Verilator and
  Yosys, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

`build/` holds everything that is built. Make it a link to a folder outside
the checkout if you want builds to survive a fresh clone.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the two memory macros |
| `model/`, `tb/` | the reference model, the self-checking testbench, the macro models with unknown read data and the list of open items |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout's stages from floorplan to GDS, the settings of each outline, the B0 ECO stage, the hand-off views, the drop estimate and the pictures |
| `eco/` | the B0 patch of the RTL and its make targets |
| `tools/` | the tool commands, the synthesis script and the tools guide |
| `scripts/` | the project's own checks and the CI and sign-off sequences |
| `tests/cases/` | the faults that sign-off plants in a copy of the project |
| `signoff/` | the sign-off configurations of both outlines and the locked limits |
| `doc/` | specification, interface, review table, integration notes, B0 and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
