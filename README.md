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

It is delivered in three layouts, each in A0 and B0: release 1.0's outline
on a die of 224.64 x 112.32 um, the compact outline on 206.82 x 103.41 um
(15% smaller, for a switch that carries 64 copies), and the low-power
derivative of the compact outline, the same die and function with a clock
gate in front of each register file clock pin. Release 1.3 mends three
faults of the RTL that every configuration had (register accesses held
across a core reset, a row write in the reset's cycle, a lowered state
limit). All six layouts were laid out again from the mended RTL in run r23;
release 1.0's outline and the compact outline were laid out once more in
run r24, with each input pin's buffer on the sites beside its pin, no pins
above the register files and the spare clusters aimed inside their reach.
All six configurations are SIGNOFF PASS: the derivative's in run r23, from
the build of commit ebcba79, and the other four in run r24, from the build
of commit 0fd1c93. One target of the plan stays open, below.

![Floorplan of the routed low-power derivative A0 layout](doc/images/floorplan_lp.png)

The picture shows the routed A0 layout of the low-power derivative (run r23),
its cells coloured by unit, with the eight macros, the pins on their edges
and the M9 straps (`make picture-floorplan OUTLINE=lp`; the compact
outline's is [doc/images/floorplan_compact.png](doc/images/floorplan_compact.png)
and release 1.0's outline's [doc/images/floorplan.png](doc/images/floorplan.png)).
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the chip team's notes are in
[doc/integration.rst](doc/integration.rst), and the releases are described
in [doc/release.rst](doc/release.rst).

## Targets and results

Every figure comes from the sign-off runs with `RECORD=1 make signoff`, the
sign-off command with the project's own checks: run r24 for release 1.0's
outline and the compact outline, from the build of commit 0fd1c93, and run
r23 for the low-power derivative, from the build of commit ebcba79, whose
layouts later commits leave as they were. Slack, power, drop and skew are
the sign-off command's unless the cell names the project's own check. The
records are in [runs/](runs/README.rst).

| target | limit | release 1.0's outline | compact outline | low-power derivative |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.943 ns, setup slack at least 0 | A0 +47.9 ps, B0 +44.3 ps, TNS 0 | A0 +42.3 ps, B0 +30.8 ps, TNS 0 | A0 +124.9 ps, B0 +124.9 ps, TNS 0 |
| setup at TT and FF | slack at least 0 | A0 +233.0 ps and +306.4 ps | A0 +230.3 ps and +317.8 ps | A0 +267.7 ps and +328.1 ps |
| hold at FF (and SS) | slack at least 0 | A0 +4.5 ps (+26.0 ps), B0 +4.5 ps | A0 +9.0 ps (+30.4 ps), B0 +9.0 ps (+30.4 ps) | A0 +10.4 ps (+26.9 ps), B0 +9.9 ps (+26.9 ps) |
| control clock, 530 MHz, divided from core | setup and hold met | met, in the functional mode | met, in the functional mode | met, in the functional mode |
| scan shift at 100 MHz | setup and hold met | +5,488.9 ps, +4.6 ps | +5,376.4 ps, +9.0 ps | +5,437.4 ps, +10.1 ps |
| uncertainty, derates, port budgets | 30 ps setup, 8 ps hold, 5% OCV; 425, 375 and 1,040 ps | sign-off's sdc check passes | sign-off's sdc check passes | sign-off's sdc check passes |
| slew, capacitance, fanout | Liberty's limits | 0 pins over, worst slew 0.253 ns against 0.32 | 0 pins over, worst slew 0.263 ns against 0.32 | 0 pins over, worst slew 0.250 ns against 0.32 |
| clock skew within a domain | 40 ps at SS and FF (the plan's derivation) | 45.9 ps at SS, over the limit, and 31.1 ps at FF (own check); 46.4 ps by sign-off | 38.2 ps at SS, 28.3 ps at FF (own check); 39.1 ps by sign-off | 35.5 ps at SS, 22.6 ps at FF (own check); 34.2 ps by sign-off |
| outline | rectangle twice as wide as tall | 224.64 x 112.32 um die | 206.82 x 103.41 um die | 206.82 x 103.41 um die |
| outline goal | die area at most 25,232 um2 (release 1.0), 21,447 um2 (compact) | 25,232 um2 | 21,387 um2 | 21,387 um2 |
| utilization at the start | 48% (the compact outline raises it) | 48.15% at the floorplan | 60.94% at the floorplan | 60.65% at the floorplan |
| pin sides | packet north, vector south, control west | as required, checked in CI | as required, checked in CI | as required, checked in CI |
| layers | signals M1 to M7, grid on M8 and M9 | no signal above M7 | no signal above M7 | no signal above M7 |
| SLVT share | at most 32% of cells | 2.9% of the routed cells | 3.8% of the routed cells | 8.2% of the routed cells |
| static IR drop | at most 3% a rail | 2.85% VDD, 2.53% VSS (estimate, typical-only macro views) | 1.70% VDD, 1.65% VSS (estimate, typical-only macro views) | 1.22% VDD, 1.08% VSS (estimate, typical-only macro views) |
| spare cells | about 2%, a cluster within 15 um | 1.79% of 64,553 in 55 clusters, 13.77 um | 1.76% of 63,832 in 51 clusters, 12.80 um | 2.03% of 64,264 in 42 clusters, 14.84 um |
| line rate, 64-byte packets of three states | at most 3.56 cycles a packet | 3.000 | 3.000 | 3.000 |
| line rate, 128-byte packets of six states | at most 6.27 | 6.000 | 6.000 | 6.000 |
| line rate, the two alternating | at most 4.91 | 4.500 | 4.500 | 4.500 |
| latency, cycles over 2H + 7 | at most 0 | 0 at worst, -2 in the latency run | 0 at worst, -2 in the latency run | 0 at worst, -2 in the latency run |
| cells | about 50,000 | 51,589 at synthesis, 64,553 placed | 51,589 at synthesis, 63,832 placed | 50,829 at synthesis, 64,264 placed |
| B0 change 1, key past the end takes the default | at most 30 spare gates | 8 | 8 | 8 |
| B0 change 2, sticky STACK_OVERFLOW in ERROR[7] | at most 30 spare gates | 22 | 22 | 23 |
| B0 placement and clock tree | every instance and clock pin as in A0 | as in A0, by the ECO's check and sign-off's frozen check | as in A0, by the ECO's check and sign-off's frozen check | as in A0, by the ECO's check and sign-off's frozen check |
| B0 layer XOR | differences on M1 and above only | M2 to M7 and V1 to V6 only | M2 to M7 and V1 to V6 only | M2 to M7 and V1 to V6 only |
| B0 next-state paths | A0 keeps 60 ps of setup slack for change 1 | A0 +142.8 ps, B0 +80.2 ps, by the router's extraction | A0 +90.0 ps, B0 +16.0 ps, by the router's extraction | A0 +195.4 ps, B0 +148.0 ps, by the router's extraction |
| power at TT on the workload | at most 73.9 mW (the derivative's goal) | 82.04 mW (B0 82.05 mW) | 82.46 mW (B0 82.46 mW) | 70.76 mW (B0 70.77 mW), 14.2% under the compact outline |
| energy of the workload run | at most 1,133.2 nJ (the derivative's goal) | 1,257.9 nJ | 1,264.2 nJ | 1,084.9 nJ |
| length of the workload run | 15,301 to 15,362 ns (the derivative's goal) | 15,331.8 ns | 15,331.8 ns | 15,331.8 ns |

## What is closed and what is open

Release 1.3 is made of the layouts of release 1.0's outline and the compact
outline of run r24 (built from commit 0fd1c93) and the derivative's of run
r23 (built from commit ebcba79), each judged by the sign-off command. The
figures in this README come from those two runs.

* Closed: the three faults of the RTL are mended in every configuration,
  and the bench's core reset and limits runs, which fail on the RTL before
  the mends, pass on the RTL and on the synthesized and routed netlists of
  all six configurations.
* Closed: all six configurations are SIGNOFF PASS, each A0 with 29 checks
  passed and each B0 with 31: release 1.0's outline and the compact outline
  in run r24, the derivative in run r23. The project's own checks pass
  on all six configurations but for one, release 1.0's clock skew, below;
  the derivative's views checks passed after its sign-off run r23, on the
  same layouts, once its timing models were written one arc at a time.
* Closed in run r24: the hand-off timing models of release 1.0's outline and
  the compact outline, which were optimistic for hold at a few input pins in
  run r23 (1.38 ps at `s_axil_wdata[30]` and 18.2 ps at `pkt_data[150]`),
  are now within the project's bound of 1 ps at every port, in A0 and B0
  (at most 0.33 ps and 0.38 ps optimistic): each input pin's buffer stands
  on the free sites nearest its pin, and no pin stands above the register
  files. The compact spare reach, 15.16 um at one row point in run r23, is
  12.80 um, and the compact A0's planted fault `moved_spare_cluster` is
  caught.
* Closed: the derivative's B0 power, static drop and power goals, which
  release 1.2 left open because the locked limits named A0's power run,
  were judged in run r23 under the new lock, which takes each revision's run
  named workload: 70.77 mW and 1,085.0 nJ on the workload of 15,331.8 ns, within the goals of 73.9 mW and 1,133.2 nJ, with the static drop that A0 shares.
* Open: release 1.0's outline's clock tree comes to 45.9 ps of skew at SS by the project's clock check (31.1 ps at FF), over the plan's 40 ps, after five attempts over runs r23 and r24 ([tb/pending](tb/pending)); run r23's layout had 42.2 ps. The spread comes from the clock gates: the tree holds their clock pins close but not the delay behind them, which is longest behind two gates whose six flops each lie 70 to 80 um apart. The compact outline (38.2 ps) and the derivative (35.5 ps) meet the limit, and sign-off's timing on the propagated clocks passes on all six configurations.
* Not run: a release run from a clean clone under the release bars, which
  also compares the figures with `runs/signoff.csv` (`make release`). Runs
  r23 and r24 recorded those figures; the record check is not applicable in
  a run that writes them, and with the clock skew open the release bars,
  under which nothing may be open, would not pass.

Releases 1.0, 1.1 and 1.2 (commits 00a2774, 6f6e4f1 and e83e8ec, release
runs r12, r19 and r22) are superseded: their layouts carry the faults that
release 1.3 mends. Their records stay in [runs/](runs/README.rst) and
[doc/release.rst](doc/release.rst).

* The RTL is complete at full size (two contexts, six extractors a context,
  48 containers, four table SRAMs and four register files). B0's RTL is the
  patch `eco/b0.patch` on a copy of it, and the derivative's is the same RTL
  with the define `PRS_RF_CLOCK_GATES`.
* The bench passes all twelve runs on the RTL and on the synthesized and
  routed netlists of each configuration. Coverage is 99.6% of lines and 99.7% of branches, and the
  bench catches every mutant that sign-off draws. The bench runs again with
  macro models whose read data is unknown outside an enabled read (`make
  xmacro`), on the RTL and the routed netlist of each revision, and no port,
  register read or vector field depends on it.
* B0 is built from the routed A0 database by a script that rewires 30 spare
  cells on release 1.0's and the compact outline and 31 on the derivative,
  proved equal to the patched RTL, and its layer XOR differs on M2 to M7 and
  V1 to V6 only. [doc/b0.rst](doc/b0.rst) lists the spare cells used and the
  XOR result, and B0's sign-off compares both with the files that its own
  run wrote.
* The hand-off views of each revision are built and checked in the sign-off
  run: the SDC of both modes read back on the routed netlist, and the slow
  timing model against the block's own timing at every port.
* The project's own checks run in every whole sign-off, and each was seen to
  fail on a bad input: the scan shift simulation through all 16 chains, the
  four-state reset simulation of the RTL and of the routed netlist, the bench
  runs with unknown macro read data, the floorplan and scan check, the clock
  tree check, the SLVT share, the bump feed points, the B0 placement check,
  the layer XOR, the register file gate check and the views checks.

### Checks that sign-off did not apply

In run r23 the sign-off command ran every one of its checks on each of the
six configurations and gave these as not applicable, with the reasons that
it printed. In run r24 it passed the same number of checks on each of the
four configurations that it signed off (29 on each A0, 31 on each B0):

| check | configurations | the command's reason | in plain words |
| --- | --- | --- | --- | --- |
| antenna | all six | the kit has no antenna rules | ASAP7 sets no antenna ratios, so nothing is checked; nothing stands in |
| levels | all six | no macro is a hardened block with a gds and no netlist | the block is flat; its macros are the kit's SRAM and register-file abstracts, not blocks of this project |
| frozen | the three A0s | the configuration freezes nothing | an A0 is the first layout and has no earlier database to match; each B0's configuration freezes its A0, and those frozen checks passed |
| rebuilt | the three A0s | no [[rebuilt]] view is listed | the repository commits no built view of an A0 (GDS, LEF, Liberty and netlists are built, not committed); each B0's configuration compares the committed spare list and XOR result |
| record | all six | the figures were written to runs/signoff.csv, not compared | runs r23 and r24 recorded the figures of the new layouts; a release run compares them |

### Faults planted on every whole run

Each whole sign-off run plants these faults in a copy of the project and its
build, and passes only if the project's own check fails on each. In run r23
every fault was caught on release 1.0's A0 (five) and the derivative's A0
(six), and each B0's one fault. On the compact A0 four of five were caught,
and `moved_spare_cluster` could not be judged, because the spare check
already failed on that layout without it. In run r24 all five were caught on
the compact A0.

| fault | what is planted | the check that must fail |
| --- | --- | --- |
| `broken_scan_chain` | one scan input of the routed A0 netlist left open | the scan shift simulation |
| `slvt_heavy_netlist` | every cell of the routed A0 netlist made SLVT | the SLVT share |
| `moved_feed_point` (patch) | one VDD feed point of the sign-off configuration moved 2 um | the feed point check |
| `unreset_hv_valid` (patch) | the register behind `hv_valid` kept through a core reset | the four-state reset simulation |
| `moved_spare_cluster` | the cells of spare cluster 0 moved 100 um east in the routed A0 DEF | the spare cell check |
| `b0_base_layer_shape` | a 1 um square of Active drawn into B0's GDS | the layer XOR |

The compact outline's and the derivative's configurations plant the same
faults in their own layouts, with `moved_feed_point_compact.patch` and
`moved_feed_point_lp.patch` against their own feed points, and the
derivative's A0 also `ungated_regfile_clock`, one register file read clock
pin hung on its gate's clock net, against the register file gate check.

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
The thinnest margins are hold at FF on release 1.0's outline (+4.5 ps in A0
and B0), release 1.0's static drop on VDD (2.85% against 3%), the compact
outline's clock skew (38.2 ps at SS against 40 ps by the project's check,
39.1 ps by sign-off's) and the derivative's spare reach (14.84 um against
15 um).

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
simulation. CI took 299 s (20 steps) on a clean clone of commit 1964773 on this
machine, alone, with an empty build folder and an empty HOME, within the 20
minutes that the requirements aim at. It stops at placement: the routed
layouts, their B0s and their views are built and judged by `make signoff`
and `make release`.

`make layout` builds release 1.0's routed database, DEF, netlist,
parasitics and GDS under `build/layout`, `make layout OUTLINE=compact` the
compact outline's under `build/compact/layout`, and `make layout
OUTLINE=lp` the low-power derivative's under `build/lp/layout`, from its own
synthesis of the gated RTL; every layout target takes `OUTLINE=`.
`make release` is the release run: it signs off the three outlines, both
revisions of each, under the release bars, with their own checks, one
outline after the other (`RELEASE_OUTLINES` limits it). `make
released-identity` with `RELEASE_REFERENCE=COMMIT` compares release 1.0's
and the compact outline's final DEF and GDS with those that a clone of a
released commit builds. Every layout step runs on five threads, whatever
`THREADS` asks, since the router's result depends on its thread count. `make views` and `make views-b0` write
the hand-off views of each revision, which [doc/integration.rst](doc/integration.rst)
lists. `make signoff` rebuilds the three outlines and both revisions of each from
a clean checkout and runs the sign-off command and the project's own checks
on all six configurations (`OUTLINES=compact` limits it to one outline, and
`default` names release 1.0's).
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
| `signoff/` | the sign-off configurations of the three outlines and the locked limits |
| `doc/` | specification, interface, review table, integration notes, B0 and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
