include = "signoff/maturin_prs.limits.toml"
design = "build/b0/design.json"

# B0 layout folder, and the A0 layout that it starts from
[vars]
layout = "build/layout_b0"
start = "build/layout"

[files]
synth = "build/b0/synth/maturin_prs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# metal-only change on the routed A0 database
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_40_SDFHx1_1", "u_regs.stack_overflow_q$_DFF_P_"]
reason = "B0 rewires spare cells on M1 to M7 and moves no cell, so the cells, their places, the clock tree, the pins, the outline and the grid above M7 stay as in A0; the spare flop that holds STACK_OVERFLOW keeps its place and clock leaf but takes its RTL register's name, so that the equivalence checks pair the two"

# bump feed points on the M9 straps, the same as A0's, as the power grid stage writes them to build/layout/power_sources.toml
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

# spare list and layer XOR in the documents, as this run's ECO and XOR wrote them
[[rebuilt]]
committed = "doc/b0_spares.rst"
built = "$layout/spare_cells_used.rst"

[[rebuilt]]
committed = "doc/b0_xor.rst"
built = "$layout/xor.rst"

# a base layer drawn into B0, planted in a copy on every whole run
[[fault]]
name = "b0_base_layer_shape"
build = "python3 tests/cases/faults/base_layer_shape.py build/layout_b0/final.gds"
command = "python3 scripts/xor_gds.py --layer-map $PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap --top maturin_prs --threads 3 --layer 235/0=DIEAREA --layer 31/0=PLACEMENT_BLOCKAGE --out build/layout_b0/xor_fault.rst build/layout/final.gds build/layout_b0/final.gds"
says = "xor: FAIL, base layers differ"
needs = ["build/layout/final.gds", "build/layout_b0/final.gds"]
