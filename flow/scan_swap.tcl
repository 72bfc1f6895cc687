# Scan flop swap

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/2_power_grid.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by the mux-D scan flop of the same drive, edge and threshold
# The kit's scan flops have only QN, like the plain ones, so the data keep their polarity.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^DFF} $master_name]} { lappend left "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} { error "scan swap: no scan twin of $master_name" }

  # Keep the name, the nets and the supplies
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $left] > 0} {
  foreach item [lrange $left 0 9] { puts "  $item" }
  error "scan swap: [llength $left] flops without a scan twin"
}
puts "scan swap: $swapped flops now scan flops on scan_en"

write_db $layout_dir/3_scan_swap.odb
