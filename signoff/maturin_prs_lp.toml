include = "signoff/maturin_prs_lp.limits.toml"
design = "design_lp.json"

# layout folder; -D layout=FOLDER judges another
[vars]
layout = "build/lp/layout"

[files]
synth = "build/lp/synth/maturin_prs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# bump feed points on the M9 straps, as the power grid stage writes them to build/lp/layout/power_sources.toml
[power]
sources.VDD = [["M9", 13.410, 1.705], ["M9", 13.410, 5.705], ["M9", 13.410, 9.705], ["M9", 13.410, 33.705], ["M9", 13.410, 37.705], ["M9", 13.410, 41.705], ["M9", 13.410, 45.705], ["M9", 13.410, 49.705], ["M9", 13.410, 73.705], ["M9", 13.410, 77.705], ["M9", 13.410, 81.705], ["M9", 13.410, 85.705], ["M9", 13.410, 89.705], ["M9", 53.410, 1.705], ["M9", 53.410, 5.705], ["M9", 53.410, 9.705], ["M9", 53.410, 33.705], ["M9", 53.410, 37.705], ["M9", 53.410, 41.705], ["M9", 53.410, 45.705], ["M9", 53.410, 49.705], ["M9", 53.410, 73.705], ["M9", 53.410, 77.705], ["M9", 53.410, 81.705], ["M9", 53.410, 85.705], ["M9", 53.410, 89.705], ["M9", 93.410, 1.705], ["M9", 93.410, 5.705], ["M9", 93.410, 9.705], ["M9", 93.410, 33.705], ["M9", 93.410, 37.705], ["M9", 93.410, 41.705], ["M9", 93.410, 45.705], ["M9", 93.410, 49.705], ["M9", 93.410, 73.705], ["M9", 93.410, 77.705], ["M9", 93.410, 81.705], ["M9", 93.410, 85.705], ["M9", 93.410, 89.705], ["M9", 133.410, 1.705], ["M9", 133.410, 5.705], ["M9", 133.410, 9.705], ["M9", 133.410, 33.705], ["M9", 133.410, 37.705], ["M9", 133.410, 41.705], ["M9", 133.410, 45.705], ["M9", 133.410, 49.705], ["M9", 133.410, 73.705], ["M9", 133.410, 77.705], ["M9", 133.410, 81.705], ["M9", 133.410, 85.705], ["M9", 133.410, 89.705], ["M9", 173.410, 1.705], ["M9", 173.410, 5.705], ["M9", 173.410, 9.705], ["M9", 173.410, 33.705], ["M9", 173.410, 37.705], ["M9", 173.410, 41.705], ["M9", 173.410, 45.705], ["M9", 173.410, 49.705], ["M9", 173.410, 73.705], ["M9", 173.410, 77.705], ["M9", 173.410, 81.705], ["M9", 173.410, 85.705], ["M9", 173.410, 89.705]]
sources.VSS = [["M9", 33.410, 13.705], ["M9", 33.410, 17.705], ["M9", 33.410, 21.705], ["M9", 33.410, 25.705], ["M9", 33.410, 29.705], ["M9", 33.410, 53.705], ["M9", 33.410, 57.705], ["M9", 33.410, 61.705], ["M9", 33.410, 65.705], ["M9", 33.410, 69.705], ["M9", 33.410, 93.705], ["M9", 33.410, 97.705], ["M9", 33.410, 101.705], ["M9", 73.410, 13.705], ["M9", 73.410, 17.705], ["M9", 73.410, 21.705], ["M9", 73.410, 25.705], ["M9", 73.410, 29.705], ["M9", 73.410, 53.705], ["M9", 73.410, 57.705], ["M9", 73.410, 61.705], ["M9", 73.410, 65.705], ["M9", 73.410, 69.705], ["M9", 73.410, 93.705], ["M9", 73.410, 97.705], ["M9", 73.410, 101.705], ["M9", 113.410, 13.705], ["M9", 113.410, 17.705], ["M9", 113.410, 21.705], ["M9", 113.410, 25.705], ["M9", 113.410, 29.705], ["M9", 113.410, 53.705], ["M9", 113.410, 57.705], ["M9", 113.410, 61.705], ["M9", 113.410, 65.705], ["M9", 113.410, 69.705], ["M9", 113.410, 93.705], ["M9", 113.410, 97.705], ["M9", 113.410, 101.705], ["M9", 153.410, 13.705], ["M9", 153.410, 17.705], ["M9", 153.410, 21.705], ["M9", 153.410, 25.705], ["M9", 153.410, 29.705], ["M9", 153.410, 53.705], ["M9", 153.410, 57.705], ["M9", 153.410, 61.705], ["M9", 153.410, 65.705], ["M9", 153.410, 69.705], ["M9", 153.410, 93.705], ["M9", 153.410, 97.705], ["M9", 153.410, 101.705], ["M9", 193.410, 13.705], ["M9", 193.410, 17.705], ["M9", 193.410, 21.705], ["M9", 193.410, 25.705], ["M9", 193.410, 29.705], ["M9", 193.410, 53.705], ["M9", 193.410, 57.705], ["M9", 193.410, 61.705], ["M9", 193.410, 65.705], ["M9", 193.410, 69.705], ["M9", 193.410, 93.705], ["M9", 193.410, 97.705], ["M9", 193.410, 101.705]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for its scan twin and stitches the 16 chains by placement"

# both resets are asynchronous pins with a synchronizer in their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset pins; each enters a three-stage synchronizer whose second stage also gives the early reset"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the protection bits are ignored"

# faults planted in a copy on every whole run, each against one of the project's own checks
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/cases/faults/break_chain.py build/lp/layout/final.v"
command = "env SIMULATE=tools/simulate.sh python3 scripts/scan_shift/scan_shift.py build/lp/layout/final.v --work build/fault/lp_scan_shift"
says = "SCAN FAIL"
needs = ["build/lp/layout/final.v"]

[[fault]]
name = "slvt_heavy_netlist"
build = "python3 tests/cases/faults/slvt_heavy.py build/lp/layout/final.v"
command = "python3 scripts/cell_mix.py build/lp/layout/final.v"
says = "FAIL, SLVT share"
needs = ["build/lp/layout/final.v"]

[[fault]]
patch = "tests/cases/faults/moved_feed_point_lp.patch"
command = "python3 scripts/check_power_sources.py signoff/maturin_prs_lp.toml build/lp/layout/power_sources.toml"
says = "check_power_sources: FAIL"

[[fault]]
patch = "tests/cases/faults/unreset_hv_valid.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "moved_spare_cluster"
build = "python3 tests/cases/faults/moved_spare_cluster.py build/lp/layout/final.def"
command = "env SPARE_DEF=build/lp/layout/final.def PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit scripts/check_spares.tcl"
says = "FAIL reach"
needs = ["build/lp/layout/final.def"]

[[fault]]
name = "ungated_regfile_clock"
build = "python3 tests/cases/faults/ungated_regfile_clock.py build/lp/layout/final.v"
command = "python3 scripts/check_regfile_gates.py build/lp/layout/final.v"
says = "REGFILE GATES FAIL"
needs = ["build/lp/layout/final.v"]
