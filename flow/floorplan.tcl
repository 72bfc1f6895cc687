# Floorplan

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints $::env(SYNTH_SDC)

# Keep the nets that the metal-only change reconnects whole through placement and repair
set_dont_touch [get_nets $eco_nets]

# Keep the gates in front of each flop whose input the metal-only change rewires, where the outline asks: an inverter
# and the mux behind it, or one OAI22 that is mux and inverter in one
foreach pattern $eco_flop_inputs {
  set flop [get_cells $pattern]
  if {[llength $flop] != 1} { error "floorplan: [llength $flop] cells match $pattern, not one" }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $flop]/D]] \
    -filter "direction == output"]]
  if {[string match OAI22* [get_property $driver ref_name]]} {
    set_dont_touch $driver
    puts "floorplan: [get_full_name $driver] ([get_property $driver ref_name]) kept for [get_full_name $flop]"
    continue
  }
  if {![string match INV* [get_property $driver ref_name]]} {
    error "floorplan: [get_full_name $flop]/D is driven by [get_property $driver ref_name], not an inverter or an OAI22"
  }
  set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] \
    -filter "direction == output"]]
  set_dont_touch [list $driver $mux]
  puts "floorplan: [get_full_name $driver] and [get_full_name $mux] ([get_property $mux ref_name]) kept for\
    [get_full_name $flop]"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Estimate the taps: an endcap at each end of a row, one tap per two tap distances of row
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# Size the core so that the die, one margin wider on each side, keeps the aspect ratio
set stretch [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set need [expr {($cell_area + $tap_estimate) / $core_utilization + $macro_area}]
  set height [expr {(-$stretch + sqrt($stretch * $stretch + 4.0 * $die_aspect * $need)) / (2.0 * $die_aspect)}]
  set rows [expr {int(round($height / $row_height / 2.0)) * 2}]
  set width [expr {$die_aspect * $rows * $row_height + $stretch}]
  set row_length [expr {($width * $rows * $row_height - $macro_area) / $row_height}]
  set tap_estimate [expr {(2.0 * $rows + $row_length / (2.0 * $tap_distance)) * $tap_area}]
}
set sites [expr {int(round($width / $site_width))}]
puts [format "floorplan: the netlist alone asks for %d rows of %d sites at %.0f %%" $rows $sites \
  [expr {100.0 * $core_utilization}]]

# Keep the outline frozen with the RTL, so that the bumps and the feed points stay where sign-off has them
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2 after the scan swap, taps %.1f um2 (estimate), macros %.1f um2 (%d)" \
  $cell_area $tap_estimate $macro_area $macro_count]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Keep signals off M1, which holds the cell pins and rails, and off the grid layers
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Collect macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Move a macro's y, up (1) or down (-1), by the least that puts its pins on the tracks of their layer
# The macros' signal pins lie on M4 at one offset, and pins off the tracks get no access in detailed routing.
proc on_tracks {master y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { break }
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [[$block findTrackGrid [$box getTechLayer]] getGridPatternY 0] origin count step
  set offset [expr {(round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
  if {$offset == 0} { return $y }
  return [expr {$y + double($direction > 0 ? $step - $offset : -$offset) / $dbu}]
}

# Place the table SRAMs in one row, flush with the east and south core edges
set srams [macros_of $sram_master]
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_count [llength $srams]
set sram_block_lx [expr {$core_ux - $sram_count * $sram_width - ($sram_count - 1) * $sram_channel}]
set sram_y [on_tracks $sram_master_db $core_ly 1]
set x $sram_block_lx
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $sram_orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $sram_channel}]
}

# Place the register files under the north edge, centred over the boundary between the contexts
# The west pair faces west and the east pair east, each with a channel in front of its pins.
set regfiles [macros_of $regfile_master]
set regfile_master_db [$db findMaster $regfile_master]
set regfile_width [expr {double([$regfile_master_db getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master_db getHeight]) / $dbu}]
set regfile_row [expr {[llength $regfiles] * $regfile_width + 2 * $regfile_channel}]
set context_boundary [expr {($core_lx + $sram_block_lx - $macro_halo) / 2.0}]
set regfile_lx [expr {round(($context_boundary - $regfile_row / 2.0) / $site_width) * $site_width}]
set x $regfile_lx
set y [on_tracks $regfile_master_db [expr {$core_uy - $regfile_height}] -1]
foreach inst $regfiles orient $regfile_orients {
  if {$orient eq "MY" && $x + $regfile_width / 2.0 < $context_boundary} {
    error "floorplan: $orient register file [$inst getName] west of the boundary"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $regfile_width}]
  if {$inst eq [lindex $regfiles 0] || $inst eq [lindex $regfiles end-1]} {
    set x [expr {$x + $regfile_channel}]
  }
}
puts [format "floorplan: SRAM row from x %.3f at y %.3f, register files from x %.3f to %.3f around %.3f at y %.3f" \
  $sram_block_lx $sram_y $regfile_lx $x $context_boundary $y]

# Block the halos, where rows are cut, so that placement puts no buffer there
foreach inst [concat $srams $regfiles] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, double([$box xMin]) / $dbu - $macro_halo)}] \
    [expr {max($core_ly, double([$box yMin]) / $dbu - $macro_halo)}] \
    [expr {min($core_ux, double([$box xMax]) / $dbu + $macro_halo)}] \
    [expr {min($core_uy, double([$box yMax]) / $dbu + $macro_halo)}]]
}

# Block the channels between macros, which are too narrow for taps
foreach row [list $srams $regfiles] {
  set previous {}
  foreach inst $row {
    if {$previous ne ""} {
      set left [$previous getBBox]
      set right [$inst getBBox]
      if {[$right xMin] > [$left xMax]} {
        create_blockage -region [list \
          [expr {double([$left xMax]) / $dbu}] [expr {double([$left yMin]) / $dbu - $macro_halo}] \
          [expr {double([$right xMin]) / $dbu}] [expr {double([$left yMax]) / $dbu + $macro_halo}]]
      }
    }
    set previous $inst
  }
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $short_row_width

# Report utilization with the real taps
set tap_area_real 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area_real [expr {$tap_area_real + $tap_area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: taps %.1f um2, utilization %.2f %% of the core less macros" \
  $tap_area_real [expr {100.0 * ($cell_area + $tap_area_real) / $free_area}]]

# Place the pins by interface
foreach {edge patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set region $edge:*
  if {$edge eq "bottom"} {
    set region [format "bottom:%.3f-%.3f" $core_lx [expr {$sram_block_lx - $macro_halo}]]
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: [llength $names] pins on $region"
}

# Keep the north edge above the register files free of pins, where the settings ask for it
# A pin there has no row beneath it, so its input buffer stands beyond the files and the pin's net carries their
# width of wire, which a timing model lumps at the pin.
set pin_exclusions {}
if {$top_pins_clear_of_regfiles} {
  set lx [expr {[tcl::mathfunc::min {*}[lmap inst $regfiles { [$inst getBBox] xMin }]] / double($dbu) - $macro_halo}]
  set ux [expr {[tcl::mathfunc::max {*}[lmap inst $regfiles { [$inst getBBox] xMax }]] / double($dbu) + $macro_halo}]
  lappend pin_exclusions -exclude [format "top:%.3f-%.3f" $lx $ux]
  puts [format "floorplan: no pins on the north edge from x %.3f to %.3f, above the register files" $lx $ux]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 {*}$pin_exclusions

check_macros
write_db $layout_dir/1_floorplan.odb
