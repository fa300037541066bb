# Layout tool hooks

# Set the layout tool's crosstalk repair
# laypnr buffers nets into and over hardened blocks to sharpen their edges against crosstalk
# (its noise cures, RSZ-9972). With 0 the cures end, and repair keeps to the Liberty limits.
# The setting is kept in the database, so later stages follow it.
proc set_crosstalk_repair {on} {
  set_signoff_parts -noise_cures [expr {$on ? 1 : 0}]
  puts "layout hooks: crosstalk repair [expr {$on ? "on" : "off"}]"
}
