# Flat timing of both levels

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0

# Report one item
proc item {name passed text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Read a reported figure
proc figure {text label} {
  if {![regexp "$label\\s+(\[-0-9.\]+)" $text -> value]} {
    error "flat timing: no figure for '$label' in: $text"
  }
  return $value
}

# Read a path's edges and slack
proc path_edges {text} {
  set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 6 || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    return {}
  }
  return [list [lindex $edges 1] [lindex $edges 4] $slack [lindex $edges 2] [lindex $edges 5]]
}

# Load both levels
set ::env(LEVEL) flat
source scripts/timing_session.tcl
puts "flat timing: $mode at $corner, [llength $partitions] partition copies"

# Check the parasitics
# Tie cells drive constants, which the placed estimate leaves out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  if {[get_pins -quiet $name] ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  lappend missing $name
}
item parasitics [expr {[llength $missing] == 0}] \
  "loaded drivers without parasitics: [llength $missing] [lrange $missing 0 4]"

# Read the flat constraints
# The placed databases have no clock tree, so their clocks stay ideal.
puts "flat timing: constraints $::env(FLAT_SDC), $::env(CLOCKS) clocks"
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
source flow/strict_sdc.tcl
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Restore the plain queries
# The strict ones fail on an empty answer even with -quiet, which the searches below expect.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::strict_sdc::$query $query
}
report_clock_properties > $report_dir/clocks.rpt
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "flat timing: clocks $clocks"

# Check the constraints
# An input port that drives nothing is listed as an unconstrained endpoint once its delay is
# set against a reference pin. It starts no path, so it is left out of the findings.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report_dir/check_setup.rpt
set findings {}
set unloaded_inputs 0
set warnings {}
foreach line [split [read [set file [open $report_dir/check_setup.rpt]]] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    dict set warnings $warning {}
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![info exists warning]} continue
  set port [get_ports -quiet $name]
  if {[string match *unconstrained* $warning] && $port ne "" && [get_property $port direction] eq "input"
      && [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] eq ""} {
    incr unloaded_inputs
    continue
  }
  dict lappend warnings $warning $name
}
close $file
dict for {warning names} $warnings {
  if {[llength $names] || ![string match *unconstrained* $warning]} {
    lappend findings "$warning [lrange $names 0 4]"
  }
}
item constraints [expr {[llength $findings] == 0}] \
  "check_setup findings: [expr {$findings eq {} ? "none" : $findings}], unloaded inputs left out: $unloaded_inputs"

# Check the disabled scan-input checks
# The functional constraints disable the scan-input check of the flop that each partition scan
# input reaches. That holds only where the case analysis holds the flop's scan enable at 0, so
# each such flop must show its SE pin held at 0 among the disabled edges.
set scan_input_flops [expr {[info exists ::flat_scan_input_flops] ? $::flat_scan_input_flops : {}}]
set scan_input_nets [llength [get_nets -quiet u_part*/scan_in*]]
with_output_to_variable disabled_text {report_disabled_edges}
set held_enables {}
foreach line [split $disabled_text "\n"] {
  if {[regexp {^\S+ (\S+)/SE constant .*\mSE=0$} $line -> flop]} {
    dict set held_enables $flop {}
  }
}
set free_enables [lmap flop $scan_input_flops {expr {[dict exists $held_enables [get_full_name $flop]] ? [continue] : [get_full_name $flop]}}]
set flop_names [lsort -unique [lmap flop $scan_input_flops {get_full_name $flop}]]
if {$mode eq "func"} {
  item scan_input_checks [expr {[llength $scan_input_flops] == $scan_input_nets && [llength $flop_names] == $scan_input_nets && [llength $free_enables] == 0}] \
    "[llength $flop_names] flops with the scan-input check disabled for $scan_input_nets partition scan inputs, scan enable not held at 0: [llength $free_enables] [lrange $free_enables 0 4]"
} else {
  item scan_input_checks [expr {[llength $scan_input_flops] == 0}] \
    "[llength $scan_input_flops] scan-input checks disabled in this mode, none expected"
}

# Check the exceptions between clocks
# Every crossing must be timed, so no clock group and no setup false path between clocks may
# stand.
set sdc_text [read [set file [open $::env(FLAT_SDC)]]]
close $file
set cut_lines [lsearch -all -inline -regexp [split $sdc_text "\n"] {^\s*(set_clock_groups|set_false_path(?!.*-hold).*get_clocks)}]
item crossings_kept [expr {[llength $cut_lines] == 0}] \
  "clock groups and setup false paths between clocks in the constraints: [expr {$cut_lines eq {} ? "none" : $cut_lines}]"

# Check the port budgets against the top's
# Flat timing keeps the top's drivers, loads, port delays, case analysis, derates and port
# exceptions line for line, so that a change at the top cannot leave it behind.
proc port_lines {file_name} {
  set lines {}
  foreach line [split [read [set file [open $file_name]]] "\n"] {
    set line [string trim $line]
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_max_delay|set_false_path|set_case_analysis|set_timing_derate|set \w+ \[(get_ports|at_mean_arrival))} $line]} {
      lappend lines $line
    }
  }
  close $file
  lsort -unique $lines
}
set flat_lines [port_lines $::env(FLAT_SDC)]
set top_lines [port_lines $::env(TOP_SDC)]
set only_top [lmap line $top_lines {expr {$line in $flat_lines ? [continue] : $line}}]
set only_flat [lmap line $flat_lines {expr {$line in $top_lines ? [continue] : $line}}]
item port_budgets [expr {[llength $top_lines] > 0 && [llength $only_top] == 0 && [llength $only_flat] == 0}] \
  "[llength $top_lines] port constraint lines of the top, missing here: [expr {$only_top eq {} ? "none" : $only_top}], added here: [expr {$only_flat eq {} ? "none" : $only_flat}]"

# Report setup and hold
puts "flat timing: searching every path"
with_output_to_variable setup_text {report_worst_slack -max -digits 1; report_tns -max -digits 1}
with_output_to_variable hold_text {report_worst_slack -min -digits 1; report_tns -min -digits 1}
set setup_wns [figure $setup_text "worst slack max"]
set setup_tns [figure $setup_text "tns max"]
set hold_wns [figure $hold_text "worst slack min"]
set hold_tns [figure $hold_text "tns min"]
report_check_types -max_delay -min_delay -digits 1 > $report_dir/groups.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock -digits 1 > $report_dir/hold.rpt
foreach delay {max min} {
  report_checks -path_delay $delay -slack_max -0.001 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > $report_dir/failing_$delay.rpt
  set failing($delay) [llength [regexp -all -inline {VIOLATED} [read [set file [open $report_dir/failing_$delay.rpt]]]]]
  close $file
}
item setup [expr {$setup_wns >= 0}] "worst slack $setup_wns ps, TNS $setup_tns ps, failing endpoints $failing(max)"
item hold [expr {$hold_wns >= 0}] "worst slack $hold_wns ps, TNS $hold_tns ps, failing endpoints $failing(min)"

# Report the boundary paths
set boundary_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set boundary_outputs [get_pins -of_objects $partitions -filter "direction == output"]
set boundary_file [open $report_dir/boundary.rpt w]
foreach {side pins} [list into $boundary_inputs out_of $boundary_outputs] {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 -format full_clock -digits 1}
    puts $boundary_file "Paths [string map {_ " "} $side] the partitions, [expr {$delay eq "max" ? "setup" : "hold"}]\n$text"
    set slack [expr {[regexp {([-0-9.]+)\s+slack} $text -> value] ? $value : "none"}]
    set start [expr {[regexp {Startpoint: (\S+)} $text -> name] ? $name : "-"}]
    set end [expr {[regexp {Endpoint: (\S+)} $text -> name] ? $name : "-"}]
    puts [format "flat timing: worst %-5s path %-8s the partitions %8s ps, %s to %s" \
      [expr {$delay eq "max" ? "setup" : "hold"}] [string map {_ " "} $side] $slack $start $end]
  }
}
close $boundary_file

# Report the crossings between clocks
# Each row gives the worst path of a pair with its window from launch to capture edge.
puts "flat timing: crossings between [llength $clocks] clocks"
set crossing_file [open $report_dir/crossings.rpt w]
puts $crossing_file [format "%-18s %-18s %13s %13s %13s %13s" launch capture "setup window" "setup slack" "hold window" "hold slack"]
set crossings 0
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set columns {}
    foreach delay {max min} {
      with_output_to_variable text {report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] -digits 1}
      lassign [path_edges $text] launch_time capture_time slack
      lappend columns [expr {$slack eq "" ? "-" : [format %.1f [expr {$capture_time - $launch_time}]]}] [expr {$slack eq "" ? "-" : $slack}]
    }
    if {$columns eq {- - - -}} continue
    puts $crossing_file [format "%-18s %-18s %13s %13s %13s %13s" $launch $capture {*}$columns]
    incr crossings
  }
}
close $crossing_file
puts "flat timing: $crossings clock pairs with timed paths, see crossings.rpt"

# Cover the top's multicycle paths
# The top's own constraints may time some paths at the partition views across several core
# cycles, since a view times every pin against its core clock. Flat timing must reach every
# pin that they name, through the real registers, with the same setup and hold windows.
set top_text [read [set file [open $::env(TOP_SDC)]]]
close $file
set command ""
set definitions {}
set multicycles {}
foreach line [split $top_text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set command [string trim [string map {"\\\n" " "} $command]]
  if {[regexp {^set (\w+) \[get_(pins|ports)} $command -> name]} {
    dict set definitions $name $command
  } elseif {[string match set_multicycle_path* $command]} {
    lappend multicycles $command
  }
  set command ""
}
set multicycle_file [open $report_dir/multicycle.rpt w]
puts "flat timing: [llength $multicycles] multicycle paths in $::env(TOP_SDC)"
set unparsed {}
set pin_sets {}
foreach multicycle $multicycles {
  puts $multicycle_file "top constraint: $multicycle"
  if {![regexp {\$(\w+)} $multicycle -> pin_set] || ![dict exists $definitions $pin_set]
      || ![regexp {\-(setup|hold) (\d+)} $multicycle -> check multiplier]} {
    lappend unparsed $multicycle
    continue
  }
  dict set pin_sets $pin_set $check $multiplier
}
item multicycle_parsed [expr {[llength $unparsed] == 0}] \
  "multicycle paths whose pins and multiplier are not named by a variable of the file: [expr {$unparsed eq {} ? "none" : $unparsed}]"
dict for {pin_set multipliers} $pin_sets {
  set core_period [get_property [get_clocks core_clk] period]
  uplevel #0 [dict get $definitions $pin_set]
  set setup_cycles [expr {[dict exists $multipliers setup] ? [dict get $multipliers setup] : 1}]
  set hold_cycles [expr {[dict exists $multipliers hold] ? [dict get $multipliers hold] : 0}]
  set setup_window [expr {$setup_cycles * $core_period}]
  set hold_window [expr {($setup_cycles - 1 - $hold_cycles) * $core_period}]
  set uncovered {}
  set wrong {}
  set worst_setup ""
  set worst_hold ""
  foreach pin [set ::$pin_set] {
    foreach delay {max min} window [list $setup_window $hold_window] {
      with_output_to_variable text {report_checks -path_delay $delay -through $pin -digits 2}
      lassign [path_edges $text] launch_time capture_time slack launch_clock capture_clock
      if {$slack eq ""} {
        lappend uncovered "[get_full_name $pin] $delay"
        continue
      }
      if {abs($capture_time - $launch_time - $window) > 0.05} {
        lappend wrong "[get_full_name $pin] $delay: $launch_clock $launch_time to $capture_clock $capture_time"
      }
      if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
        set worst_setup $slack
      }
      if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
      puts $multicycle_file [format "%-40s %-4s %-18s %9s %-18s %9s %8s" [get_full_name $pin] $delay $launch_clock $launch_time $capture_clock $capture_time $slack]
    }
  }
  set count [llength [set ::$pin_set]]
  item multicycle_$pin_set [expr {$count > 0 && [llength $uncovered] == 0 && [llength $wrong] == 0}] \
    [format "%d pins, setup window %.1f ps and hold window %.1f ps as in the top's constraints, worst slack %s and %s ps, no path: %s, other window: %s" \
      $count $setup_window $hold_window $worst_setup $worst_hold \
      [expr {$uncovered eq {} ? "none" : [lrange $uncovered 0 4]}] [expr {$wrong eq {} ? "none" : [lrange $wrong 0 2]}]]
}
close $multicycle_file

# End with the verdict
puts "flat timing: $mode $corner setup worst $setup_wns TNS $setup_tns, hold worst $hold_wns TNS $hold_tns, $failures failed"
if {$failures} {
  exit 1
}
