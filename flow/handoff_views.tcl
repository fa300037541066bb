# Hand-off views at one corner

source flow/setup.tcl
set level $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set name [string tolower $corner]
read_db $::env(BUILD_DIR)/$::env(CHECKPOINT).odb
source $platform/setRC.tcl

# Extract the routed wires with their couplings
# The timer sees this extraction only through the SPEF, which it reads back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "handoff views: writing ${level}_$name.spef"
write_spef $out/${level}_$name.spef
read_spef $out/${level}_$name.spef

# Time the level at this corner alone
# The constraints are read without the ports' driving cell, which the timing model would
# otherwise add into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff views: writing ${level}_$name.lib"
write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib

# Write the abstract and the netlists once
# The netlist with taps, fillers and decaps also carries the supply connections, which are
# all that those cells have.
if {$name eq "ss"} {
  puts "handoff views: writing $level.lef"
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff views: writing $level.v and ${level}_physical.v"
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v
}
