# Layout tool hooks

# Set the layout tool's crosstalk repair
# laypnr buffers nets into and over hardened blocks to sharpen their edges against crosstalk
# (its noise cures, RSZ-9972). With 0 the cures end, and repair keeps to the Liberty limits.
# The setting is kept in the database, so later stages follow it.
proc set_crosstalk_repair {on} {
  set_signoff_parts -noise_cures [expr {$on ? 1 : 0}]
  puts "layout hooks: crosstalk repair [expr {$on ? "on" : "off"}]"
}

# Set how far timing repair may spend area
# laypnr's repair stops where a further step gains less slack than it costs in area
# (RSZ-9933). The value is the area, in percent, that one percent of the period is worth.
proc set_repair_area_per_period {value} {
  set_opt_config -area_per_period $value
  puts "layout hooks: repair area per period $value"
}

# Add hold margin on the paths from some inputs
# laypnr adds the margin to the early checks of the paths that start at the ports, in the
# current mode (set_path_margin), and timing repair reads it as part of the slack.
proc add_hold_margin {ports margin} {
  set inputs [get_ports $ports -filter "direction == input"]
  if {![llength $inputs]} {
    error "layout hooks: no input matches $ports"
  }
  set_path_margin -hold -from $inputs $margin
  puts "layout hooks: hold margin $margin ps on [llength $inputs] inputs ($ports)"
}
