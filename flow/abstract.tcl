# Partition views

source flow/setup.tcl
set build $::env(BUILD_DIR)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/abstract"}]
read_db $build/$checkpoint.odb
source $platform/setRC.tcl

# Time the partition at this corner alone
# The constraints are read without the ports' driving cell, which the timing model would
# otherwise add into every arc. A placed partition has ideal clocks and estimated wires. A
# routed one has its tree and extracted wires, which are in place before the constraints
# are read, so that the port budgets count from the registers' mean clock arrival.
if {$checkpoint eq "place"} {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write how far the mean register clock lies before the latest
# The timing view's clock tree path is that of the latest sink alone, while the top balances
# its own registers against the partition's mean core clock register, as the port budgets
# count. The top subtracts this spread from the view's figure.
if {$checkpoint ne "place"} {
  set latest 0.0
  set sums [dict create core_clk 0.0 half_clk 0.0]
  set counts [dict create core_clk 0 half_clk 0]
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {$clock eq "core_clk"} {
      set latest [expr {max($latest, $arrival)}]
    }
    if {[get_property $cell is_macro] || ![dict exists $sums $clock]} continue
    if {1 in [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
    dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
    dict incr counts $clock
  }
  if {![dict get $counts core_clk] || ![dict get $counts half_clk]} {
    error "views: no core or half clock register to measure"
  }
  set mean [expr {[dict get $sums core_clk] / [dict get $counts core_clk]}]
  set half [expr {[dict get $sums half_clk] / [dict get $counts half_clk]}]
  set file [open $view_dir/lpm_partition_[string tolower $corner]_clock.txt w]
  puts $file [format "latest %.2f mean %.2f half %.2f" $latest $mean $half]
  close $file
  puts [format "views: latest core clock sink %.1f ps, mean of %d core clock registers %.1f ps, of %d half clock registers %.1f ps" \
    $latest [dict get $counts core_clk] $mean [dict get $counts half_clk] $half]
}

# Write the timing view and, once, the abstract
set name [string tolower $corner]
file mkdir $view_dir
write_timing_model -library_name lpm_partition_$name -cell_name lpm_partition $view_dir/lpm_partition_$name.lib
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lpm_partition.lef
}
