# Detailed placement

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/6_scan_stitch.odb
read_constraints $::env(SYNTH_SDC)
router_options
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put each of the given buffers on the free row sites nearest to where it stands, and hold it there
# Legalized together with the logic, the buffers of pins that stand close together were pushed up to 40 um into
# the core, to wherever the logic left room. Placed first, each takes the nearest sites that no fixed cell, blockage
# or other port buffer holds, and the logic is legalized around it.
proc place_port_buffers {buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Collect the rows and what already holds their sites
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set window [expr {20 * $dbu}]
  set farthest 0.0
  foreach buffer $buffers {
    set master [$buffer getMaster]
    set width [$master getWidth]
    lassign [$buffer getLocation] target_x target_y
    set best {}
    set best_cost 1e18
    foreach entry $rows {
      lassign $entry row row_lx row_ly row_ux row_uy site_width
      set dy [expr {abs($row_ly - $target_y)}]
      if {$dy > $window || $dy >= $best_cost} { continue }
      # The spans of this row that something holds, in order
      set spans {}
      foreach box $taken {
        lassign $box lx ly ux uy
        if {$uy <= $row_ly || $ly >= $row_uy || $ux <= $row_lx || $lx >= $row_ux} { continue }
        lappend spans [list $lx $ux]
      }
      set spans [lsort -integer -index 0 $spans]
      # The free gaps between them, and the site in each nearest to the target
      set gap_lx $row_lx
      foreach span [concat $spans [list [list $row_ux $row_ux]]] {
        lassign $span span_lx span_ux
        set gap_ux $span_lx
        if {$gap_ux - $gap_lx >= $width} {
          set x [expr {min(max($target_x, $gap_lx), $gap_ux - $width)}]
          set x [expr {$row_lx + (($x - $row_lx) / $site_width) * $site_width}]
          if {$x < $gap_lx} { incr x $site_width }
          if {$x + $width <= $gap_ux} {
            set cost [expr {abs($x - $target_x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $x $row_ly [$row getOrient]]
            }
          }
        }
        set gap_lx [expr {max($gap_lx, $span_ux)}]
      }
    }
    if {$best eq ""} { error "detailed placement: no free site within 20 um for [$buffer getName]" }
    lassign $best x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set box [$buffer getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set farthest [expr {max($farthest, double($best_cost) / $dbu)}]
  }
  puts [format "detailed placement: %d port buffers put on free sites, at most %.2f um from where they stood" \
    [llength $buffers] $farthest]
}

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
  if {$port_buffers_on_sites} { place_port_buffers $port_buffers }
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
