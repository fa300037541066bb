# Fill and final checks

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
# A level with a hold ECO finishes from the ECO's checkpoint
read_db $build/[expr {[info exists eco_hold_loads] ? "eco" : "route"}].odb

# Read the constraints and wire values
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# Fill every row
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check the wiring
detailed_route -check_only -output_drc $build/final_drc.rpt
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/final_antenna.rpt]
puts "router violations: $violations, antenna violations: $antenna_violations"

# Save the layout
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $build/final.odb
write_def $build/final.def

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final $build
set file [open $build/final.summary a]
puts $file "final violations $violations antenna $antenna_violations"
close $file
