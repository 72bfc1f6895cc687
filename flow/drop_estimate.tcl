# Static drop estimate

# A planning estimate of the grid, not a sign-off figure. Each instance draws the power that an earlier sign-off run
# gave it on the workload (instances.tsv of its power report), looked up by name, and cells that the earlier layout
# did not have (tree and repair buffers) draw the mean power per area of the named ones. Each rail is fed only at the
# feed points that the power grid stage wrote.

set timing_corners {typical}
source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(DROP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7

# Give each layer the kit's sheet resistance: the platform's resistance per um times the layer's minimum width
# M8 and M9 have no figure in the platform, so they take M7's sheet resistance.
set sheet {M1 0.0704175 M2 0.0462311 M3 0.0363251 M4 0.0203083 M5 0.0193005 M6 0.0118619 M7 0.0125311}
dict for {name per_um} $sheet {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$per_um * [$layer getWidth] / double($dbu) * 1000.0}]
}
foreach name {M8 M9} { [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance] }
foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $name] setResistance $ohms
}

# Read the earlier run's power of each instance
set watts [dict create]
set listing [open $::env(DROP_POWER)]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $listing

# Macros draw the specification's power on top of their Liberty power, as sign-off takes them
set macro_watts {fakeram_256x128 3.0e-3 fakeregfile_64x64 2.0e-3}

# Find the mean power per area of the logic that is named in both layouts
set named_watts 0.0
set named_area 0.0
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $watts $name]} {
    set named_watts [expr {$named_watts + [dict get $watts $name]}]
    set named_area [expr {$named_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    lappend unnamed [list $inst $area]
  }
}
set density [expr {$named_watts / $named_area}]
puts [format "drop estimate: %.2f mW on %.0f um2 of named cells, %d cells take %.3f uW/um2" \
  [expr {$named_watts * 1e3}] $named_area [llength $unnamed] [expr {$density * 1e6}]]

# Set every instance's power
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set power [dict get $macro_watts [$master getName]]
    if {[dict exists $watts $name]} { set power [expr {$power + [dict get $watts $name]}] }
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
foreach pair $unnamed {
  lassign $pair inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * $area}]
  set total [expr {$total + $density * $area}]
}
puts [format "drop estimate: %.2f mW in all" [expr {$total * 1e3}]]

# Read the feed points of each rail
set sources [dict create]
set listing [open $::env(DROP_SOURCES)]
while {[gets $listing line] >= 0} {
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} { continue }
  dict set sources $net [regexp -all -inline {[-0-9.]+, [-0-9.]+} $points]
}
close $listing

# Feed each rail at its points only: the M9 straps stop being pins, and a pin 1.6 um long stands on the strap at
# each point
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net $net_name] }
  set layer [$tech findLayer M9]
  set half_width [expr {[dict get {M9 0.8} M9] * $dbu}]
  foreach point [dict get $sources $net_name] {
    lassign [split [string map {, {}} $point]] x y
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {round($x * $dbu - $half_width)}] [expr {round(($y - 0.8) * $dbu)}] \
      [expr {round($x * $dbu + $half_width)}] [expr {round(($y + 0.8) * $dbu)}]
    $pin setPlacementStatus FIRM
  }
  puts "drop estimate: $net_name fed at [llength [dict get $sources $net_name]] points"
}

# Solve each rail and name the worst places
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set out_dir $::env(DROP_OUT)
file mkdir $out_dir
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}

# Print the worst pin of each rail and the worst drop in tiles of 20 um
foreach net_name {VDD VSS} {
  set listing [open $out_dir/$net_name.voltage.csv]
  gets $listing
  set worst -1.0
  set tiles [dict create]
  while {[gets $listing line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line [format "%s %s on %s at %.1f %.1f" $inst $terminal $layer $x $y]
    }
    set tile [list [expr {int($x / 20.0)}] [expr {int($y / 20.0)}]]
    if {![dict exists $tiles $tile] || [dict get $tiles $tile] < $drop} { dict set tiles $tile $drop }
  }
  close $listing
  puts [format "drop estimate: %s worst %.3f %% (%.1f mV) at %s" $net_name [expr {100.0 * $worst / $supply}] \
    [expr {1e3 * $worst}] $worst_line]
  set columns [lsort -integer -unique [lmap tile [dict keys $tiles] {lindex $tile 0}]]
  set rows [lsort -integer -decreasing -unique [lmap tile [dict keys $tiles] {lindex $tile 1}]]
  puts "drop estimate: $net_name drop in % by 20 um tile, north at the top"
  foreach row $rows {
    set cells {}
    foreach column $columns {
      if {[dict exists $tiles [list $column $row]]} {
        lappend cells [format "%4.2f" [expr {100.0 * [dict get $tiles [list $column $row]] / $supply}]]
      } else {
        lappend cells "   -"
      }
    }
    puts [format "drop estimate: %5.0f  %s" [expr {$row * 20.0}] [join $cells " "]]
  }
}
