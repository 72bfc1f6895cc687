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
sources.VDD = [["M9", 19.080, 4.540], ["M9", 19.080, 8.540], ["M9", 19.080, 12.540], ["M9", 19.080, 36.540], ["M9", 19.080, 40.540], ["M9", 19.080, 44.540], ["M9", 19.080, 48.540], ["M9", 19.080, 52.540], ["M9", 19.080, 76.540], ["M9", 19.080, 80.540], ["M9", 19.080, 84.540], ["M9", 19.080, 88.540], ["M9", 19.080, 92.540], ["M9", 59.080, 4.540], ["M9", 59.080, 8.540], ["M9", 59.080, 12.540], ["M9", 59.080, 36.540], ["M9", 59.080, 40.540], ["M9", 59.080, 44.540], ["M9", 59.080, 48.540], ["M9", 59.080, 52.540], ["M9", 59.080, 76.540], ["M9", 59.080, 80.540], ["M9", 59.080, 84.540], ["M9", 59.080, 88.540], ["M9", 59.080, 92.540], ["M9", 99.080, 4.540], ["M9", 99.080, 8.540], ["M9", 99.080, 12.540], ["M9", 99.080, 36.540], ["M9", 99.080, 40.540], ["M9", 99.080, 44.540], ["M9", 99.080, 48.540], ["M9", 99.080, 52.540], ["M9", 99.080, 76.540], ["M9", 99.080, 80.540], ["M9", 99.080, 84.540], ["M9", 99.080, 88.540], ["M9", 99.080, 92.540], ["M9", 139.080, 4.540], ["M9", 139.080, 8.540], ["M9", 139.080, 12.540], ["M9", 139.080, 36.540], ["M9", 139.080, 40.540], ["M9", 139.080, 44.540], ["M9", 139.080, 48.540], ["M9", 139.080, 52.540], ["M9", 139.080, 76.540], ["M9", 139.080, 80.540], ["M9", 139.080, 84.540], ["M9", 139.080, 88.540], ["M9", 139.080, 92.540], ["M9", 179.080, 4.540], ["M9", 179.080, 8.540], ["M9", 179.080, 12.540], ["M9", 179.080, 36.540], ["M9", 179.080, 40.540], ["M9", 179.080, 44.540], ["M9", 179.080, 48.540], ["M9", 179.080, 52.540], ["M9", 179.080, 76.540], ["M9", 179.080, 80.540], ["M9", 179.080, 84.540], ["M9", 179.080, 88.540], ["M9", 179.080, 92.540]]
sources.VSS = [["M9", 39.080, 16.540], ["M9", 39.080, 20.540], ["M9", 39.080, 24.540], ["M9", 39.080, 28.540], ["M9", 39.080, 32.540], ["M9", 39.080, 56.540], ["M9", 39.080, 60.540], ["M9", 39.080, 64.540], ["M9", 39.080, 68.540], ["M9", 39.080, 72.540], ["M9", 39.080, 96.540], ["M9", 39.080, 100.540], ["M9", 39.080, 104.540], ["M9", 79.080, 16.540], ["M9", 79.080, 20.540], ["M9", 79.080, 24.540], ["M9", 79.080, 28.540], ["M9", 79.080, 32.540], ["M9", 79.080, 56.540], ["M9", 79.080, 60.540], ["M9", 79.080, 64.540], ["M9", 79.080, 68.540], ["M9", 79.080, 72.540], ["M9", 79.080, 96.540], ["M9", 79.080, 100.540], ["M9", 79.080, 104.540], ["M9", 119.080, 16.540], ["M9", 119.080, 20.540], ["M9", 119.080, 24.540], ["M9", 119.080, 28.540], ["M9", 119.080, 32.540], ["M9", 119.080, 56.540], ["M9", 119.080, 60.540], ["M9", 119.080, 64.540], ["M9", 119.080, 68.540], ["M9", 119.080, 72.540], ["M9", 119.080, 96.540], ["M9", 119.080, 100.540], ["M9", 119.080, 104.540], ["M9", 159.080, 16.540], ["M9", 159.080, 20.540], ["M9", 159.080, 24.540], ["M9", 159.080, 28.540], ["M9", 159.080, 32.540], ["M9", 159.080, 56.540], ["M9", 159.080, 60.540], ["M9", 159.080, 64.540], ["M9", 159.080, 68.540], ["M9", 159.080, 72.540], ["M9", 159.080, 96.540], ["M9", 159.080, 100.540], ["M9", 159.080, 104.540], ["M9", 199.080, 16.540], ["M9", 199.080, 20.540], ["M9", 199.080, 24.540], ["M9", 199.080, 28.540], ["M9", 199.080, 32.540], ["M9", 199.080, 56.540], ["M9", 199.080, 60.540], ["M9", 199.080, 64.540], ["M9", 199.080, 68.540], ["M9", 199.080, 72.540], ["M9", 199.080, 96.540], ["M9", 199.080, 100.540], ["M9", 199.080, 104.540]]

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
