# Timing figures of a session

# Ports that begin or end each interface's paths, by mode
proc interface_paths {mode} {
  # Clock gates pass no edge to a timer while scan_en holds their test enables, so in shift mode the
  # chains' own ends can be untimed. Every port is taken instead.
  if {$mode eq "shift"} {
    return [list \
      shift_input [list -from [get_ports -filter "direction == input" {pkt_* hv_ready s_axil_* ctl_* core_* scan_*}]] \
      shift_output [list -to [all_outputs]]]
  }
  return [list \
    packet_input [list -from [get_ports {pkt_valid pkt_data[*]}]] \
    vector_output [list -to [get_ports {hv_valid hv_data[*]}]] \
    axil_input [list -from [get_ports -filter "direction == input" s_axil_*]] \
    axil_output [list -to [get_ports -filter "direction == output" s_axil_*]] \
    clock_enable [list -from [get_ports ctl_clk_en]]]
}

# Print the worst setup and hold path of each interface, on lines that begin with the label
# A missing path is an error, since a comparison would then pass on nothing.
proc report_interfaces {mode {label interface}} {
  foreach {name selection} [interface_paths $mode] {
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
      }
      if {$worst eq ""} { error "$label: no $check path for $name" }
      puts [format "%s: %s %s slack %.3f from %s to %s" $label $name $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# Print the early and late clock arrival at each reference pin, given as clock and pin name pairs
proc report_references {references} {
  foreach {clock name} $references {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "reference: $name matches [llength $pin] pins" }
    puts [format "reference: %s %s early %.3f late %.3f" $clock $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Print what every port but the clock asks of the outside, from the clock edge at the clk pin
# An input gives the time by which a rise and a fall must arrive for setup, then the time after which they may
# arrive for hold. An output gives the time at which a rise and a fall arrive, latest then earliest. Neither
# depends on the port's delay or reference register, so a model and its block can be compared port by port.
proc report_ports {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} { continue }
    set direction [get_property $port direction]
    set figures {}
    foreach {side sign} {max 1 min -1} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set path [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
          set point 0
        } else {
          set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
          set point end
        }
        if {$path eq "" || ![finite [get_property $path slack]]} {
          lappend figures -
          continue
        }
        set arrival [get_property [lindex [get_property $path points] $point] arrival]
        if {$direction eq "input"} {
          lappend figures [format %.3f [expr {$arrival + $sign * [get_property $path slack]}]]
        } else {
          lappend figures [format %.3f $arrival]
        }
      }
    }
    puts "port: $name $direction [join $figures]"
  }
}

# Tell whether a figure is a finite number, as unconstrained ones are not
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Print the worst slack and total negative slack of the session
proc report_totals {} {
  foreach {side check} {max setup min hold} {
    puts [format "total: %s worst %.3f negative %.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}
