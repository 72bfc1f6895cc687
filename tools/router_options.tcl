# Router options of the layout stages

proc router_options {} {
  global repair_area_for_speed repair_effort input_buffers_at_pins

  # Let timing repair spend more cell area for each step of speed, where the outline's settings ask for it
  if {$repair_area_for_speed ne ""} {
    set_opt_config -area_per_period $repair_area_for_speed
  }

  # Run more rounds of optimization, where the settings ask for it
  if {$repair_effort ne ""} {
    set_effort $repair_effort
  }

  # Keep each input's buffer at its pin, where the settings ask for it
  if {$input_buffers_at_pins} {
    set_opt_config -keep_port_buffers 1
  }
}
