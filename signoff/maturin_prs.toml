include = "signoff/maturin_prs.limits.toml"
design = "design.json"

# layout folder; -D layout=FOLDER judges another
[vars]
layout = "build/layout"

[files]
synth = "build/synth/maturin_prs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# bump feed points on the M9 straps, as the power grid stage writes them to build/layout/power_sources.toml
[power]
sources.VDD = [["M9", 22.320, 2.160], ["M9", 22.320, 6.160], ["M9", 22.320, 10.160], ["M9", 22.320, 14.160], ["M9", 22.320, 38.160], ["M9", 22.320, 42.160], ["M9", 22.320, 46.160], ["M9", 22.320, 50.160], ["M9", 22.320, 54.160], ["M9", 22.320, 78.160], ["M9", 22.320, 82.160], ["M9", 22.320, 86.160], ["M9", 22.320, 90.160], ["M9", 22.320, 94.160], ["M9", 62.320, 2.160], ["M9", 62.320, 6.160], ["M9", 62.320, 10.160], ["M9", 62.320, 14.160], ["M9", 62.320, 38.160], ["M9", 62.320, 42.160], ["M9", 62.320, 46.160], ["M9", 62.320, 50.160], ["M9", 62.320, 54.160], ["M9", 62.320, 78.160], ["M9", 62.320, 82.160], ["M9", 62.320, 86.160], ["M9", 62.320, 90.160], ["M9", 62.320, 94.160], ["M9", 102.320, 2.160], ["M9", 102.320, 6.160], ["M9", 102.320, 10.160], ["M9", 102.320, 14.160], ["M9", 102.320, 38.160], ["M9", 102.320, 42.160], ["M9", 102.320, 46.160], ["M9", 102.320, 50.160], ["M9", 102.320, 54.160], ["M9", 102.320, 78.160], ["M9", 102.320, 82.160], ["M9", 102.320, 86.160], ["M9", 102.320, 90.160], ["M9", 102.320, 94.160], ["M9", 142.320, 2.160], ["M9", 142.320, 6.160], ["M9", 142.320, 10.160], ["M9", 142.320, 14.160], ["M9", 142.320, 38.160], ["M9", 142.320, 42.160], ["M9", 142.320, 46.160], ["M9", 142.320, 50.160], ["M9", 142.320, 54.160], ["M9", 142.320, 78.160], ["M9", 142.320, 82.160], ["M9", 142.320, 86.160], ["M9", 142.320, 90.160], ["M9", 142.320, 94.160], ["M9", 182.320, 2.160], ["M9", 182.320, 6.160], ["M9", 182.320, 10.160], ["M9", 182.320, 14.160], ["M9", 182.320, 38.160], ["M9", 182.320, 42.160], ["M9", 182.320, 46.160], ["M9", 182.320, 50.160], ["M9", 182.320, 54.160], ["M9", 182.320, 78.160], ["M9", 182.320, 82.160], ["M9", 182.320, 86.160], ["M9", 182.320, 90.160], ["M9", 182.320, 94.160]]
sources.VSS = [["M9", 42.320, 18.160], ["M9", 42.320, 22.160], ["M9", 42.320, 26.160], ["M9", 42.320, 30.160], ["M9", 42.320, 34.160], ["M9", 42.320, 58.160], ["M9", 42.320, 62.160], ["M9", 42.320, 66.160], ["M9", 42.320, 70.160], ["M9", 42.320, 74.160], ["M9", 42.320, 98.160], ["M9", 42.320, 102.160], ["M9", 42.320, 106.160], ["M9", 42.320, 110.160], ["M9", 82.320, 18.160], ["M9", 82.320, 22.160], ["M9", 82.320, 26.160], ["M9", 82.320, 30.160], ["M9", 82.320, 34.160], ["M9", 82.320, 58.160], ["M9", 82.320, 62.160], ["M9", 82.320, 66.160], ["M9", 82.320, 70.160], ["M9", 82.320, 74.160], ["M9", 82.320, 98.160], ["M9", 82.320, 102.160], ["M9", 82.320, 106.160], ["M9", 82.320, 110.160], ["M9", 122.320, 18.160], ["M9", 122.320, 22.160], ["M9", 122.320, 26.160], ["M9", 122.320, 30.160], ["M9", 122.320, 34.160], ["M9", 122.320, 58.160], ["M9", 122.320, 62.160], ["M9", 122.320, 66.160], ["M9", 122.320, 70.160], ["M9", 122.320, 74.160], ["M9", 122.320, 98.160], ["M9", 122.320, 102.160], ["M9", 122.320, 106.160], ["M9", 122.320, 110.160], ["M9", 162.320, 18.160], ["M9", 162.320, 22.160], ["M9", 162.320, 26.160], ["M9", 162.320, 30.160], ["M9", 162.320, 34.160], ["M9", 162.320, 58.160], ["M9", 162.320, 62.160], ["M9", 162.320, 66.160], ["M9", 162.320, 70.160], ["M9", 162.320, 74.160], ["M9", 162.320, 98.160], ["M9", 162.320, 102.160], ["M9", 162.320, 106.160], ["M9", 162.320, 110.160], ["M9", 202.320, 18.160], ["M9", 202.320, 22.160], ["M9", 202.320, 26.160], ["M9", 202.320, 30.160], ["M9", 202.320, 34.160], ["M9", 202.320, 58.160], ["M9", 202.320, 62.160], ["M9", 202.320, 66.160], ["M9", 202.320, 70.160], ["M9", 202.320, 74.160], ["M9", 202.320, 98.160], ["M9", 202.320, 102.160], ["M9", 202.320, 106.160], ["M9", 202.320, 110.160]]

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
build = "python3 tests/cases/faults/break_chain.py build/layout/final.v"
command = "env SIMULATE=tools/simulate.sh python3 scripts/scan_shift/scan_shift.py build/layout/final.v --work build/fault/scan_shift"
says = "SCAN FAIL"
needs = ["build/layout/final.v"]

[[fault]]
name = "slvt_heavy_netlist"
build = "python3 tests/cases/faults/slvt_heavy.py build/layout/final.v"
command = "python3 scripts/cell_mix.py build/layout/final.v"
says = "FAIL, SLVT share"
needs = ["build/layout/final.v"]

[[fault]]
patch = "tests/cases/faults/moved_feed_point.patch"
command = "python3 scripts/check_power_sources.py signoff/maturin_prs.toml build/layout/power_sources.toml"
says = "check_power_sources: FAIL"

[[fault]]
patch = "tests/cases/faults/unreset_hv_valid.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "moved_spare_cluster"
build = "python3 tests/cases/faults/moved_spare_cluster.py build/layout/final.def"
command = "env SPARE_DEF=build/layout/final.def PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit scripts/check_spares.tcl"
says = "FAIL reach"
needs = ["build/layout/final.def"]
