# Hold ECO on the routed database
#
# The level's back-end settings list load pins (eco_hold_loads) that get one delay buffer each,
# with the reason for each pin. Only the new buffers are placed; every other cell keeps its
# place, and only the nets whose pins changed are routed again.

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
read_db $build/route.odb

# Read the constraints and wire values
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
estimate_parasitics -global_routing
report_stage eco_before $build

# Keep every placed cell where it is
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Insert the buffers
global_route -start_incremental
set touched {}
set added {}
foreach {pin_name cell} $eco_hold_loads {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco: load pin $pin_name not found"
  }
  set load_inst [$block findInst [file dirname $pin_name]]
  set old_net [[$load_inst findITerm [file tail $pin_name]] getNet]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  set db_inst [$block findInst [get_full_name $inst]]
  lappend added $db_inst
  lappend touched $old_net
  foreach iterm [$db_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
      lappend touched [$iterm getNet]
    }
  }
  puts "eco: [get_full_name $inst] ($cell) before $pin_name"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: [llength $added] buffers, [llength [lsort -unique $touched]] nets routed again, router violations $violations, antenna violations $antenna_violations"
if {$violations > 0 || $antenna_violations > 0} {
  error "eco: $violations router and $antenna_violations antenna violations, see $build/eco_drc.rpt"
}

# Save the checkpoint
write_db $build/eco.odb

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco $build
set file [open $build/eco.summary a]
puts $file "eco buffers [llength $added] violations $violations antenna $antenna_violations"
close $file
