# Power of a routed netlist from simulated activity

set platform $::env(PLATFORM_DIR)
set work $::env(POWER_WORK)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(POWER_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Read the typical timing views of the flavours in use
suppress_message STA 1212
foreach vt $::env(POWER_FLAVOURS) {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Read the netlist and its parasitics
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation -report_unannotated

# Read the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Report the groups, then every instance
report_power -digits 5
report_power -digits 5 -format json > $work/groups.json
report_power -digits 6 -instances [get_cells *] > $work/instances.txt
puts "power: instances written"
