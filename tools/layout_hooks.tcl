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
