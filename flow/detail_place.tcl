# Detailed placement

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/6_scan_stitch.odb
read_constraints $::env(SYNTH_SDC)
router_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer between each port and its logic
buffer_ports

# Put each input pin's buffer beside the pin and keep the pin's net to it alone, where the outline asks
# Global placement may already have hung a buffer of its own on a pin, which buffer_ports then takes as the pin's
# buffer wherever it stands.
set port_buffers {}
if {$hold_port_nets} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} { continue }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "detailed placement: [get_full_name $port] drives [llength $loads] pins, not one buffer"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_nets -of_objects $port]
    lappend port_buffers $buffer
  }
  puts "detailed placement: [llength $port_buffers] input pins' buffers put beside their pins, their nets held"
}

# Repair slew and load, the scan enable among them
estimate_parasitics -placement
repair_design

# Legalize, then improve wire length and timing in place
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Hold the input pins' buffers where they were legalized
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}

# Hold the spare cells where they were legalized, so that later stages do not spread the clusters
if {$spare_firm} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "detailed placement: $count spare cells held in place"
}

global_connect
check_constrained
check_macros
check_supplies
write_db $layout_dir/7_placed.odb
write_def $layout_dir/placed.def

# Leave the taps out of the netlist, since they have no timing view
write_verilog -remove_cells [list $tap_master] $layout_dir/placed.v
