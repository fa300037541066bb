# Clock insertion, skew and slew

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

# Read a limit
proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Load the level
source scripts/timing_session.tcl
puts "clock report: $level $mode at $corner"
set ::clock_tree_built 1
source flow/strict_sdc.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Restore the plain queries
# The strict ones fail on an empty answer even with -quiet, which the searches below expect.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::strict_sdc::$query $query
}

# Trace the divided clocks
# A generated clock starts at its mux output, whose clock input is driven by the divider
# register through buffers at most. Those pins carry the clock but no clock of the timer.
set divider_pins {}
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      set pin $input
      set chain {}
      while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        lappend chain $pin $driver
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_sequential]} {
          lappend divider_pins {*}$chain
          lappend dividers [get_full_name $cell]
          break
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
}
set dividers [lsort -unique $dividers]
puts "clock report: dividers $dividers"

# Check the clock network slew
# The limit is the constraints' own clock-path transition, unless CLOCK_SLEW_LIMIT names one.
set slew_limit [limit CLOCK_SLEW_LIMIT ""]
set unparsed {}
if {$slew_limit eq ""} {
  foreach line [split [read [set file [open $::env(SDC)]]] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
        && ![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> slew_limit]} {
      lappend unparsed $line
    }
  }
  close $file
}
if {[llength $unparsed]} {
  item clock_slew_limit 0 "clock-path transition limits without a plain number: $unparsed"
}
set clock_pins $divider_pins
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $pin clocks] ne ""} {
    lappend clock_pins $pin
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend clock_pins {*}[get_property $clock sources]
  }
}
set worst_slew 0.0
set worst_pin ""
set over {}
set slew_file [open $report_dir/clock_slew.rpt w]
foreach pin [lsort -unique $clock_pins] {
  set slew [get_property $pin slew_max]
  puts $slew_file [format "%-70s %8.1f" [get_full_name $pin] $slew]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over [get_full_name $pin]
  }
}
close $slew_file
set slew_text [format "%d pins, worst %.1f ps at %s" [llength [lsort -unique $clock_pins]] $worst_slew $worst_pin]
if {$slew_limit eq ""} {
  puts "INFO  clock_slew             $slew_text, no clock-path limit in the constraints"
} else {
  item clock_slew [expr {[llength $over] == 0}] "$slew_text, at most $slew_limit ps, over: [llength $over] [lrange $over 0 4]"
}

# Report the mean clock arrival
# The port budgets count from the mean of each clock's rising-edge registers, with macros,
# clock gates and dividers left out. The registers behind the divided clocks' muxes are
# given apart, because in shift mode they take the scan clock through the mux's scan input.
set mux_registers {}
foreach mux [get_cells -quiet -hierarchical {*u_half_mux?u_mux *u_update_mux?u_mux}] {
  set frontier [get_pins -of_objects $mux -filter "direction == output"]
  while {[llength $frontier]} {
    set frontier [lassign $frontier driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend frontier [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        dict set mux_registers [get_full_name $load] {}
      }
    }
  }
}
proc mean_of {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}
foreach clock [all_clocks] {
  set behind {}
  set others {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne [get_name $clock]} continue
    if {[get_property $cell is_macro] || [get_full_name $cell] in $dividers || [get_property $cell ref_name] eq "lpm_partition"} continue
    if {1 in [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {[dict exists $mux_registers [get_full_name $pin]]} {
      lappend behind $arrival
    } else {
      lappend others $arrival
    }
  }
  if {[llength $behind] + [llength $others] == 0} continue
  puts [format "INFO  mean_arrival           %s: %d registers at %.1f ps, %d behind the divided clock muxes at %.1f ps, %d others at %.1f ps" \
    [get_name $clock] [expr {[llength $behind] + [llength $others]}] [mean_of [concat $behind $others]] \
    [llength $behind] [mean_of $behind] [llength $others] [mean_of $others]]
}

# Check the partition clock pins
# The link hold pairs allow 20 ps of skew among the eight copies' core clock pins, and 15 ps
# between the copies' registers and the top's own, both counted from mean arrivals. Through
# the views a copy's register mean is its pin arrival plus the partition's own mean
# insertion, which the partition's session of the same mode and corner writes, because the
# view holds only the latest register's insertion. Flat timing gives the registers
# themselves, and the loads of the copy's clock net stand in for its pin. The balance figure
# is the mean over the copies, since the top's registers sit on one tap for all eight and
# the spread among the copies is the pin skew.
set main_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == lpm_partition" *] {get_full_name $cell}]]

# Gather register arrivals by clock and place
set register_arrivals {}
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_full_name $cell] in $dividers || [get_property $cell ref_name] eq "lpm_partition"} continue
  if {1 in [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} continue
  set place [lindex [split [get_full_name $pin] /] 0]
  if {$place ni $copies} {
    set place own
  }
  dict lappend register_arrivals [list [get_name $pin_clocks] $place] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
proc mid_arrival {pins} {
  mean_of [lmap pin $pins {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}}]
}
set own_key [list $main_clock own]
set own_mean [expr {[dict exists $register_arrivals $own_key] ? [mean_of [dict get $register_arrivals $own_key]] : ""}]

# Write the partition's own mean insertion
if {$level eq "lpm_partition"} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
  if {$own_mean ne "" && $loads ne ""} {
    set insertion [expr {$own_mean - [mid_arrival $loads]}]
    set file [open $report_dir/partition_insertion.rpt w]
    puts $file [format "insertion %.2f" $insertion]
    close $file
    puts [format "INFO  partition_insertion    %s registers %.1f ps after the clock pin's loads on average" $main_clock $insertion]
  } else {
    item partition_insertion 0 "no $main_clock registers or clock pin loads to measure"
  }
}

# Read the top's figures of the partition
# The view's latest-register table at the pin's slew is given beside the mean. The top's tree
# balance starts from it and takes off the partition's spread between latest and mean.
if {$level eq "takahe_lpm"} {
  set partition_insertion ""
  if {[info exists ::env(PARTITION_INSERTION)] && [file exists $::env(PARTITION_INSERTION)]} {
    set file [open $::env(PARTITION_INSERTION)]
    regexp {^insertion ([-0-9.]+)} [read $file] -> partition_insertion
    close $file
  }
  set view_slews {}
  set view_values {}
  set file [open [string map [list _ss.lib _[string tolower $corner].lib] $::env(PARTITION_LIB)]]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start >= 0} {
    set start [string first "timing_type : max_clock_tree_path" $text $start]
  }
  if {[regexp {time_unit : "1ps"} $text] && $start >= 0
      && [regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
      && [regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}] $text -> slews]} {
    set view_slews [split $slews ,]
    set view_values [split $values ,]
  }
}

# Time each copy's pin and registers
if {$level ne "lpm_partition"} {
  set pin_file [open $report_dir/partition_pins.rpt w]
  puts $pin_file [format "%-10s %9s %9s %9s %9s %9s %12s" copy pin slew insertion registers offset "view latest"]
  set pin_arrivals {}
  set offsets {}
  set missing {}
  set unbalanced {}
  foreach copy $copies {
    if {$level eq "takahe_lpm"} {
      set pins [get_pins -quiet $copy/core_clk]
    } else {
      set pins [get_pins -quiet -of_objects [get_nets -quiet $copy/core_clk] -filter "direction == input && is_hierarchical == 0"]
    }
    set pin_clocks [expr {$pins eq "" ? "" : [get_property [lindex $pins 0] clocks]}]
    if {$pin_clocks eq "" || [get_name [lindex $pin_clocks 0]] ne $main_clock} {
      lappend missing $copy
      continue
    }
    set arrival [mid_arrival $pins]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    set view_latest ""
    lappend pin_arrivals $arrival
    if {$own_mean eq ""} {
      lappend unbalanced $copy
      continue
    }
    if {$level eq "takahe_lpm"} {
      if {$partition_insertion eq ""} {
        lappend unbalanced $copy
        continue
      }
      set insertion $partition_insertion
      set registers [expr {$arrival + $insertion}]
      if {[llength $view_slews] > 1 && [llength $view_slews] == [llength $view_values]} {
        set index 0
        while {$index < [llength $view_slews] - 2 && $slew > [lindex $view_slews [expr {$index + 1}]]} {
          incr index
        }
        lassign [lrange $view_slews $index [expr {$index + 1}]] low high
        lassign [lrange $view_values $index [expr {$index + 1}]] low_value high_value
        set view_latest [format %.1f [expr {$arrival + $low_value + ($slew - $low) / ($high - $low) * ($high_value - $low_value)}]]
      }
    } else {
      if {![dict exists $register_arrivals [list $main_clock $copy]]} {
        lappend unbalanced $copy
        continue
      }
      set registers [mean_of [dict get $register_arrivals [list $main_clock $copy]]]
      set insertion [expr {$registers - $arrival}]
    }
    lappend offsets [expr {$registers - $own_mean}]
    puts $pin_file [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %12s" $copy $arrival $slew $insertion $registers [lindex $offsets end] $view_latest]
    puts [format "INFO  partition_pin          %s: pin %.1f ps, registers %.1f ps, %+.1f ps from the top's registers" $copy $arrival $registers [lindex $offsets end]]
  }
  if {$own_mean ne ""} {
    puts $pin_file [format "top's own %s registers: %d at %.1f ps" $main_clock [llength [dict get $register_arrivals $own_key]] $own_mean]
  }
  close $pin_file

  # Check the skew and the balance
  set pin_limit [limit PIN_SKEW_LIMIT 20]
  set balance_limit [limit BALANCE_LIMIT 15]
  if {[llength $copies] == 8 && [llength $missing] == 0} {
    set earliest [tcl::mathfunc::min {*}$pin_arrivals]
    set latest [tcl::mathfunc::max {*}$pin_arrivals]
    item partition_pin_skew [expr {$latest - $earliest <= $pin_limit}] \
      [format "%.1f ps over 8 %s pins (%.1f to %.1f ps), at most %s ps" [expr {$latest - $earliest}] $main_clock $earliest $latest $pin_limit]
  } else {
    item partition_pin_skew 0 "[llength $copies] copies, pins not timed: [llength $missing] $missing"
  }
  if {[llength $offsets] == 8} {
    set balance [mean_of $offsets]
    item partition_balance [expr {abs($balance) <= $balance_limit}] \
      [format "copies' registers %+.1f ps from the top's %.1f ps on average (%+.1f to %+.1f ps by copy), at most %s ps" \
        $balance $own_mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $balance_limit]
  } else {
    item partition_balance 0 "[llength $copies] copies, registers not timed: [llength [concat $missing $unbalanced]] [concat $missing $unbalanced]"
  }

  # Report the copies' half clocks
  # The partition has no half clock pin, since each copy divides its own core clock.
  set half_means {}
  foreach copy $copies {
    set key [list ${copy}_half_clk $copy]
    if {[dict exists $register_arrivals $key]} {
      lappend half_means [mean_of [dict get $register_arrivals $key]]
    }
  }
  if {[llength $half_means]} {
    set low [tcl::mathfunc::min {*}$half_means]
    set high [tcl::mathfunc::max {*}$half_means]
    puts [format "INFO  partition_half         %d copies' half registers at %.1f to %.1f ps on average, spread %.1f ps" [llength $half_means] $low $high [expr {$high - $low}]]
  }
}

# Leave shift mode here
if {$mode ne "func"} {
  puts "clock report: $level $mode $corner, $failures failed"
  exit [expr {$failures > 0}]
}

# Read every sink's latency
# A sink's latency is the mean of its early and late clock arrival, so that the derates of
# on-chip variation do not count as skew. Dividers are part of the tree, not sinks. Sinks are
# grouped by clock and by the partition copy that holds them.
set partition_names [lmap partition $partitions {get_full_name $partition}]
set latency {}
set groups {}
set unclear {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $dividers || [get_property $cell ref_name] eq "lpm_partition"} continue
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1} {
    lappend unclear $pin_name
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set latency $pin_name [expr {($early + $late) / 2.0}]
  set place [lindex [split $pin_name /] 0]
  if {$place ni $partition_names} {
    set place [expr {$level eq "lpm_partition" ? "partition" : "top"}]
  }
  dict lappend groups [list [get_name [lindex $pin_clocks 0]] $place] $pin_name
}
set falling [get_cells -quiet [all_registers -edge_triggered -fall_clock [all_clocks]] -filter "ref_name != lpm_partition"]
puts "clock report: [dict size $latency] sinks, [llength $falling] on falling edges"
item sink_clocks [expr {[llength $unclear] == 0 && [llength $falling] == 0}] \
  "sinks with no clock or several: [llength $unclear] [lrange $unclear 0 4], on a falling edge: [llength $falling]"

# Latency spread of sinks
# It gives the earliest and latest latency, their difference, and the earliest and latest sink.
proc spread {pins} {
  global latency
  if {[llength $pins] == 0} {
    return {0 0 0 - -}
  }
  set ranked [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $latency $pin]}]]
  lassign [lindex $ranked 0] first low
  lassign [lindex $ranked end] last high
  list $low $high [expr {$high - $low}] $first $last
}

# Sinks of one clock
proc sinks {clock} {
  global groups
  set found {}
  dict for {key pins} $groups {
    if {[lindex $key 0] eq $clock} {
      lappend found {*}$pins
    }
  }
  return $found
}

# Start the latency table
set clock_file [open $report_dir/clock_latency.rpt w]
puts $clock_file [format "%-18s %-14s %7s %9s %9s %9s" clock place sinks earliest latest skew]

# Clocks of one family
# In the flat design every partition copy has a half clock of its own, and together with the
# top's half clock they form one family.
proc family {family} {
  lmap clock [all_clocks] {expr {[string match *$family [get_name $clock]] ? [get_name $clock] : [continue]}}
}

# Check the insertion delay
set core_limit [limit CORE_INSERTION_LIMIT 600]
set divided_limit [limit DIVIDED_INSERTION_LIMIT 700]
foreach clock [all_clocks] {
  set pins [sinks [get_name $clock]]
  lassign [spread $pins] low high skew
  puts $clock_file [format "%-18s %-14s %7d %9.1f %9.1f %9.1f" [get_name $clock] all [llength $pins] $low $high $skew]
}
foreach family_name {core_clk half_clk update_clk} {
  set latest 0.0
  set latest_sink ""
  set count 0
  foreach name [family $family_name] {
    set pins [sinks $name]
    incr count [llength $pins]
    lassign [spread $pins] low high skew first last
    if {[llength $pins] && $high >= $latest} {
      set latest $high
      set latest_sink "$last, $name"
    }
  }
  if {[family $family_name] eq ""} continue
  set insertion_limit [expr {$family_name eq "core_clk" ? $core_limit : $divided_limit}]
  item insertion_$family_name [expr {$count > 0 && $latest <= $insertion_limit}] \
    [format "latest sink %.1f ps from the level's clock pin, at most %s ps, %d sinks (%s)" $latest $insertion_limit $count $latest_sink]
}

# Check the partition skew
set partition_limit [limit PARTITION_SKEW_LIMIT 80]
set worst_skew 0.0
set worst_place ""
dict for {key pins} $groups {
  lassign $key name place
  if {$place eq "top"} continue
  lassign [spread $pins] low high skew
  puts $clock_file [format "%-18s %-14s %7d %9.1f %9.1f %9.1f" $name $place [llength $pins] $low $high $skew]
  if {$skew >= $worst_skew} {
    set worst_skew $skew
    set worst_place "$name in $place"
  }
}
if {$level ne "takahe_lpm"} {
  item partition_skew [expr {$worst_place ne "" && $worst_skew <= $partition_limit}] \
    [format "worst %.1f ps (%s), at most %s ps" $worst_skew $worst_place $partition_limit]
}

# Check the block skew
# The top alone sees only its own sinks here, and the flat design all of them.
set block_limit [limit BLOCK_SKEW_LIMIT 100]
if {$level ne "lpm_partition"} {
  foreach family_name {core_clk half_clk update_clk} {
    set pins {}
    foreach name [family $family_name] {
      lappend pins {*}[sinks $name]
    }
    if {[llength $pins] == 0} continue
    lassign [spread $pins] low high skew first last
    puts $clock_file [format "%-18s %-14s %7d %9.1f %9.1f %9.1f" $family_name block [llength $pins] $low $high $skew]
    item block_skew_$family_name [expr {$skew <= $block_limit}] \
      [format "%.1f ps over %d sinks, at most %s ps (%.1f ps at %s, %.1f ps at %s)" $skew [llength $pins] $block_limit $low $first $high $last]
  }
}
close $clock_file

# Report the clock gates
# Each gate's clock arrival and the latency of the sinks behind it go to clock_gates.rpt. The
# sinks behind gates are in every insertion and skew figure above with the rest.
proc gated_sinks {pin} {
  set found {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set frontier [lassign $frontier driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend frontier [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[dict exists $::latency [get_full_name $load]]} {
        lappend found [get_full_name $load]
      }
    }
  }
  return $found
}
set gate_file [open $report_dir/clock_gates.rpt w]
puts $gate_file [format "%-60s %9s %7s %9s %9s" gate arrival sinks earliest latest]
set gates 0
set gated_count 0
set gate_arrivals {}
set unclocked {}
foreach cell [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set output_pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {[get_property $clock_pin clocks] eq ""} {
    lappend unclocked [get_full_name $cell]
    continue
  }
  set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
  set behind [gated_sinks $output_pin]
  lassign [spread $behind] low high
  puts $gate_file [format "%-60s %9.1f %7d %9.1f %9.1f" [get_full_name $cell] $arrival [llength $behind] $low $high]
  lappend gate_arrivals $arrival
  incr gates
  incr gated_count [llength $behind]
}
close $gate_file
if {$gates} {
  puts [format "INFO  clock_gates            %d gates, clock arrival %.1f to %.1f ps, %d of %d sinks behind them" \
    $gates [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] $gated_count [dict size $latency]]
}
item gate_clocks [expr {[llength $unclocked] == 0}] "clock gates without a clock: [llength $unclocked] [lrange $unclocked 0 4]"

# Check the crossing skew
# Every register that launches or captures a path between the core clock and a divided clock
# counts, and the figure is the largest gap between a core and a divided one of them.
set crossing_limit [limit CROSSING_SKEW_LIMIT 80]
set crossing_file [open $report_dir/crossing_skew.rpt w]
set worst_crossing 0.0
set worst_pair ""
set crossing_pairs 0
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set divided [get_name $clock]
  set core_registers {}
  set divided_registers {}
  foreach {from to} [list core_clk $divided $divided core_clk] {
    with_output_to_variable text {
      report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -format summary
    }
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \(\S+\) (\S+) \(\S+\)\s+[-0-9.]+} $line -> start end]} continue
      foreach pin [list $start $end] register_clock [list $from $to] {
        set register_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $pin]] -filter "is_register_clock == 1"]
        if {$register_pin eq "" || ![dict exists $latency [get_full_name $register_pin]]} continue
        if {$register_clock eq "core_clk"} {
          lappend core_registers [get_full_name $register_pin]
        } else {
          lappend divided_registers [get_full_name $register_pin]
        }
      }
    }
  }
  set core_registers [lsort -unique $core_registers]
  set divided_registers [lsort -unique $divided_registers]
  if {[llength $core_registers] == 0 || [llength $divided_registers] == 0} {
    puts $crossing_file "$divided: no crossing with core_clk"
    continue
  }
  incr crossing_pairs
  lassign [spread $core_registers] core_low core_high
  lassign [spread $divided_registers] divided_low divided_high
  set gap [expr {max($divided_high - $core_low, $core_high - $divided_low)}]
  puts $crossing_file [format "%-18s core registers %5d at %.1f to %.1f ps, divided registers %5d at %.1f to %.1f ps, gap %.1f ps" \
    $divided [llength $core_registers] $core_low $core_high [llength $divided_registers] $divided_low $divided_high $gap]
  if {$gap >= $worst_crossing} {
    set worst_crossing $gap
    set worst_pair "core_clk and $divided"
  }
}
close $crossing_file
item crossing_skew [expr {$crossing_pairs > 0 && $worst_crossing <= $crossing_limit}] \
  [format "worst %.1f ps (%s) over %d divided clocks, at most %s ps" $worst_crossing $worst_pair $crossing_pairs $crossing_limit]

# End with the verdict
puts "clock report: $level $mode $corner, $failures failed"
exit [expr {$failures > 0}]
