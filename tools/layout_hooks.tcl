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

# Set how far timing counts crosstalk
# laypnr's sign-off aim (set_signoff_aim) pushes late edges and hastens early ones by each
# net's share of wire and by the neighbours whose timing windows meet it: -coupling 1 counts
# none, 2 as sign-off finds it. Every other factor of the aim is held at the value that leaves
# plain timing as it is, so that two runs differ by the coupling alone. With "off" the aim ends.
proc set_coupling_timing {factor} {
  if {$factor eq "off"} {
    set_signoff_aim -off
  } else {
    set_signoff_aim -coupling $factor -share 1 -early 1 -stacks 0 -ports 0 -cover 1 -pins 0
  }
  puts "layout hooks: coupling factor $factor"
}

# Extract the wires with their couplings by pairs of nets
# Each net keeps its total capacitance, so timing on the grounded SPEF is unchanged.
proc extract_coupled_parasitics {rules} {
  extract_parasitics -pairs -ext_model_file $rules
}

# List the nets that one net couples to
# Returns the net's wire capacitance and its neighbours with their coupling in fF, largest
# first, from laypnr's report_net_couplings on couplings that read_spef kept.
proc net_couplings {net} {
  with_output_to_variable text {report_net_couplings -digits 3 $net}
  set lines [split [string trim $text] "\n"]
  if {![regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+)} [lindex $lines 0] -> name total coupled]} {
    error "layout hooks: no couplings of $net in: [lindex $lines 0]"
  }
  set neighbours {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s+(\S+) ([0-9.]+)$} $line -> other value]} {
      error "layout hooks: unparsed coupling line of $net: $line"
    }
    lappend neighbours [list $other $value]
  }
  list $total $coupled [lsort -real -decreasing -index 1 $neighbours]
}

# Count the nets whose couplings were read
# Returns the nets listed, all nets, and the wire and coupled capacitance in fF. A grounded
# SPEF read the same way lists every net with no coupling.
proc coupling_coverage {} {
  with_output_to_variable text {report_net_couplings}
  if {![regexp {(\d+) of (\d+) nets have their couplings listed} $text -> listed nets]
      || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text -> wire coupled]} {
    error "layout hooks: no coupling summary in: $text"
  }
  list $listed $nets $wire $coupled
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
