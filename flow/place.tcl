# Placement

source flow/setup.tcl
source flow/settings/$::env(DESIGN).tcl
set build $::env(BUILD_DIR)
read_db $build/pdn.odb

# Read the constraints and wire values
source flow/strict_sdc.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Fail on unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $build/check_setup.rpt
set findings {}
foreach line [split [read [open $build/check_setup.rpt]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Warning: There are *" $line]} {
    lappend findings $line
  }
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "the constraints leave [llength $findings] endpoints untimed or clocks unconnected; see $build/check_setup.rpt"
}

# Place globally
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow $placement_keep_resize

# Take out the placer's buffers that no limit or path needs
if {[info exists placer_buffer_slack]} {
  source flow/placer_buffers.tcl
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports
# buffer_ports leaves out outputs whose driver is held, such as the scan lockup latches, so
# those are freed while it runs.
if {[info exists port_buffer]} {
  set block [ord::get_db_block]
  set held {}
  foreach port [all_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
      lappend held [$driver getInst]
      [$driver getInst] setDoNotTouch 0
    }
  }
  buffer_ports -buffer_cell $port_buffer
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Buffer high fan-out nets and repair slew
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Legalize
detailed_placement
check_placement -verbose

# Repair setup against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Save the checkpoint and a DEF
write_db $build/place.odb
write_def $build/place.def
