# Link timing by group

source scripts/timing_session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time each group of partition pins
# A group's worst setup and hold run through its pins of all eight partitions, through the
# partition views at the top or through the partitions' own cells in the flat session.
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/link_timing.rpt w]
puts $out [format "%-10s %10s %10s" group setup_ps hold_ps]
set failures 0
foreach {group pattern} {
  ring_in {u_part*/ring_in_valid* u_part*/ring_in_data* u_part*/ring_out_credit*}
  inj_in {u_part*/inj_valid* u_part*/inj_data* u_part*/bid_credit u_part*/exit_credit}
  ret_in {u_part*/ret_*}
  tbl_in {u_part*/tbl_valid u_part*/tbl_op* u_part*/tbl_bank* u_part*/tbl_index* u_part*/tbl_wdata* u_part*/tbl_epoch}
  control_in {u_part*/core_rst_n u_part*/half_rst_n u_part*/div_phase}
  bid_out {u_part*/bid_valid u_part*/bid_stage* u_part*/bid_data* u_part*/inj_credit*}
  exit_out {u_part*/exit_valid u_part*/exit_data*}
  tbl_out {u_part*/tbl_rvalid u_part*/tbl_rdata* u_part*/epoch_empty*}
} {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "link timing: no pins in group $group"
  }
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through $pins]
    if {![llength $path]} {
      error "link timing: no $delay path through group $group"
    }
    lappend slacks [get_property $path slack]
  }
  lassign $slacks setup hold
  puts $out [format "%-10s %10.1f %10.1f" $group $setup $hold]
  puts [format "%s  %-22s setup %.1f ps, hold %.1f ps through %d pins" [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}] $group $setup $hold [llength $pins]]
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
}
close $out
puts "link timing: $::env(LEVEL) $::env(MODE) $::env(CORNER), $failures groups failed"
if {$failures} {
  exit 1
}
