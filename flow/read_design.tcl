# Libraries and design database

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# Read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$regfile_master.lef

# Read timing views of the slow and fast corners, or of those that the caller names
# The memory macros have a typical view only, which stands in at every corner.
if {![info exists timing_corners]} { set timing_corners {slow fast} }
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
  read_liberty -corner $corner $platform/lib/NLDM/$regfile_master.lib
}

# Set wire parasitics and cells kept out of repair
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG* *DFFASRHQN*}

# Read the router's own options, which the tools folder keeps, as the proc router_options
# A stage that repairs calls it once the design is read.
proc router_options {} {}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}
