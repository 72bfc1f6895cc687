include = "signoff/maturin_prs_compact.limits.toml"
design = "build/b0/design.json"

# B0 layout folder, and the A0 layout that it starts from
[vars]
layout = "build/compact/layout_b0"
start = "build/compact/layout"

[files]
synth = "build/b0/synth/maturin_prs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# metal-only change on the routed A0 database
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_44_SDFHx1_2", "u_regs.stack_overflow_q$_DFF_P_"]
reason = "B0 rewires spare cells on M1 to M7 and moves no cell, so the cells, their places, the clock tree, the pins, the outline and the grid above M7 stay as in A0; the spare flop that holds STACK_OVERFLOW keeps its place and clock leaf but takes its RTL register's name, so that the equivalence checks pair the two"

# bump feed points on the M9 straps, the same as A0's, as the power grid stage writes them to build/compact/layout/power_sources.toml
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

# spare list and layer XOR in the documents, as this run's ECO and XOR wrote them
[[rebuilt]]
committed = "doc/b0_compact_spares.rst"
built = "$layout/spare_cells_used.rst"

[[rebuilt]]
committed = "doc/b0_compact_xor.rst"
built = "$layout/xor.rst"

# a base layer drawn into B0, planted in a copy on every whole run
[[fault]]
name = "b0_base_layer_shape"
build = "python3 tests/cases/faults/base_layer_shape.py build/compact/layout_b0/final.gds"
command = "python3 scripts/xor_gds.py --layer-map $PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap --top maturin_prs --threads 3 --layer 235/0=DIEAREA --layer 31/0=PLACEMENT_BLOCKAGE --out build/compact/layout_b0/xor_fault.rst build/compact/layout/final.gds build/compact/layout_b0/final.gds"
says = "xor: FAIL, base layers differ"
needs = ["build/compact/layout/final.gds", "build/compact/layout_b0/final.gds"]
