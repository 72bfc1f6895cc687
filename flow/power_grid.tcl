# Power grid

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $layout_dir/1_floorplan.odb
read_constraints $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump array: each rail on a 40 um lattice centred on the core, VSS 20 um off VDD in x and y
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set centre_y [expr {($core_ly + $core_uy) / 2.0}]
set bumps {}
foreach {net shift} [list VDD [expr {-$bump_offset / 2.0}] VSS [expr {$bump_offset / 2.0}]] {
  set columns {}
  set rows {}
  for {set k -10} {$k <= 10} {incr k} {
    set x [expr {$centre_x + $shift + $k * $bump_pitch}]
    set y [expr {$centre_y + $shift + $k * $bump_pitch}]
    if {$x > $core_lx + $strap_width_m9 && $x < $core_ux - $strap_width_m9} { lappend columns $x }
    if {$y > $core_ly && $y < $core_uy} { lappend rows $y }
  }
  dict set bump_columns $net $columns
  foreach x $columns {
    foreach y $rows { lappend bumps [list $net $x $y] }
  }
}

# Build the core grid: rails on M1 and M2, straps on M5 to M7 up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset 2.0

# Lay M9 in pairs on a pitch that puts a strap of the right net under every bump column
# One strap per bump column left the strip north of the last VDD bump row fed through 1.6 um of M9 at 40 um
# spacing, and its drop was 3.26 %. M9 carries no signals, so each net now has a strap every 8 um, five for each
# bump column.
set first_vdd [lindex [lsort -real [dict get $bump_columns VDD]] 0]
set m9_offset [expr {fmod($first_vdd - $core_lx, $strap_pitch_m9)}]
foreach {net shift} [list VDD 0.0 VSS [expr {$strap_pitch_m9 / 2.0}]] {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width_m9 -pitch $strap_pitch_m9 \
    -offset [expr {$m9_offset + $shift}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the default, which breaks the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the macros' M4 supply pins with M5 straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width $strap_width_m5 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Give the register files wider and denser M5 straps
# Their drop was the largest of the block (3.8 % on VSS) with the SRAMs' straps, because all their current enters
# through the vias where these straps cross their M4 pins and the M6 straps above.
define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -pitch $regfile_strap_pitch -offset 0.54
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
foreach {layer width pitch offset} $regfile_upper_straps {
  add_pdn_stripe -grid regfiles -layer $layer -width $width -pitch $pitch -offset $offset
}
if {[lsearch $regfile_upper_straps M7] >= 0} {
  add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid regfiles -layers {M7 M8}
}

pdngen

# Find the feed points: the M9 strap under each bump pad, every 4 um along the pad
set sources {}
foreach bump $bumps {
  lassign $bump net x y
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set box_lx [expr {double([$box xMin]) / $dbu}]
      set box_ux [expr {double([$box xMax]) / $dbu}]
      if {$x < $box_lx || $x > $box_ux} { continue }
      set strap_x [expr {($box_lx + $box_ux) / 2.0}]
      for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0} {set step [expr {$step + 4.0}]} {
        set point_y [expr {$y + $step}]
        if {$point_y > [$box yMin] / double($dbu) && $point_y < [$box yMax] / double($dbu)} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr found
        }
      }
    }
  }
  if {$found == 0} { error "power grid: no M9 strap of $net under the bump at $x $y" }
}
set listing [open $layout_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $listing "sources.$net = \[[join [dict get $sources $net] {, }]\]"
  puts "power grid: [llength [dict get $sources $net]] feed points for $net"
}
close $listing

check_supplies -floorplanning
write_db $layout_dir/2_power_grid.odb
