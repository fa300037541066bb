# Hand-off constraints of one mode

source flow/corners.tcl
set level $::env(DESIGN)
set mode $::env(MODE)
read_db $::env(BUILD_DIR)/$::env(CHECKPOINT).odb
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Read the mode's constraints on the routed tree
# The port budgets then name the register nearest the mean clock arrival over all three
# corners, and the written file gives that register by name.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints as read
set file $::env(HANDOFF_DIR)/${level}_$mode.sdc
puts "handoff sdc: writing $file"
write_sdc -no_timestamp -digits 4 $file

# Drop the slow library's name from the driving cells, and repeated lines
# With three corners loaded the writer names the slow library, which a session at another
# corner lacks, and it gives the memories' derates once for each corner's copy of their view.
set stream [open $file]
set lines [split [read $stream] \n]
close $stream
set kept {}
set seen {}
foreach line $lines {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match set_* $line] && [dict exists $seen $line]} continue
  dict set seen $line 1
  lappend kept $line
}
set stream [open $file w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff sdc: [llength $kept] lines, [expr {[llength $lines] - [llength $kept]}] repeated lines dropped"
