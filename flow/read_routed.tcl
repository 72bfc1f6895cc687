# Routed netlist for a plain timing session

set platform $::env(PLATFORM_DIR)
set corners $::env(VIEW_CORNER)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Read the timing views of each corner
# The memory macros have a typical view only, which stands in at every corner.
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Read the netlist and its parasitics
# Parasitics read once in a session of two corners reach the first corner alone.
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
