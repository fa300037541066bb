# Hold at the top's inputs by interface

# Load the level
source scripts/timing_session.tcl
set mode $::env(MODE)
puts "port hold: $level $mode at $corner"
set ::clock_tree_built 1
source flow/strict_sdc.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the hold paths from each interface's inputs
# A minimum input delay of 0 counts from the budget's reference register, so the arrival at
# the port, less its driving cell's few ps, is the reference's clock arrival. The capture
# clock's arrival less it tells how much later than the budget the capturing register is
# clocked. At a partition pin the capture clock is the partition's clock pin, and the view's
# hold requirement, which stands for the partition's own registers, is in the required time.
set interfaces {
  pipe_key {pipe*_key_valid pipe*_key_dst* pipe*_key_tag*}
  axi {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_bready axi_arvalid axi_araddr* axi_rready}
  update {upd_valid upd_data*}
  phase_scan {clk_phase* scan_in*}
}
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/port_hold.rpt w]
puts $out [format "%-11s %6s %8s %8s %8s %8s %8s %8s" interface paths port_ps clock_ps later_ps need_ps worst_ps mean_ps]
foreach {name patterns} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port hold: no port matches $patterns"
  }
  set paths [find_timing_paths -path_delay min -from $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "port hold: no timed hold path from $name"
  }
  set count 0
  set need_sum 0.0
  set reference_sum 0.0
  set capture_sum 0.0
  set slack_sum 0.0
  set worst ""
  foreach path $paths {
    set points [get_property $path points]
    set reference [get_property [lindex $points 0] arrival]
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set need_sum [expr {$need_sum + [$path data_required_time] * 1e12 - $capture}]
    set slack [get_property $path slack]
    set reference_sum [expr {$reference_sum + $reference}]
    set capture_sum [expr {$capture_sum + $capture}]
    set slack_sum [expr {$slack_sum + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  set line [format "%-11s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count [expr {$reference_sum / $count}] \
    [expr {$capture_sum / $count}] [expr {($capture_sum - $reference_sum) / $count}] [expr {$need_sum / $count}] \
    $worst [expr {$slack_sum / $count}]]
  puts $out $line
  puts "port hold: $line"
}
close $out
