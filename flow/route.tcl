# Routing

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
read_db $build/cts.odb

# Read the constraints and wire values
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Route globally
# The router stops with an error only where an edge is short of real tracks. Overflow of the
# adjusted capacity alone is checked after timing repair, below.
global_route -congestion_report_file $build/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_stage global_route_before_repair $build
file delete $build/congestion_repaired.rpt
global_route -start_incremental
repair_design -slew_margin $design_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage global_route $build

# Stop on overflow
# Each gcell edge over its capacity stands in the congestion report, which the router writes
# only when an edge overflows, and detailed routing starts only from global routes without one.
set overflow 0
if {[file exists $build/congestion_repaired.rpt]} {
  set file [open $build/congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "global route overflow: $overflow gcell edges"
if {$overflow > 0} {
  error "global routes overflow on $overflow gcell edges, see $build/congestion_repaired.rpt"
}

# Route in detail
# The time limit stops a route that does not converge, with its violations left in the
# report.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Check antennas
# The platform's technology has no antenna rules, so this finds nothing unless the rules
# change.
set antenna_violations [check_antennas -report_file $build/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $build/antenna.rpt"
}

# Save the checkpoint
# Extraction drops the router's patches, so the database is written first.
write_db $build/route.odb

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route $build
set file [open $build/route.summary a]
puts $file "route violations $violations antenna $antenna_violations"
close $file
