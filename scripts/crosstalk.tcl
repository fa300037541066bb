# Crosstalk timing

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set failures 0
source $::env(LAYOUT_HOOKS)

# Report one item
proc item {name passed text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Load the level
source scripts/timing_session.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "crosstalk: $level $mode at $corner, constraints $::env(SDC)"

# Read the coupled parasitics again
# The mean clock arrivals of the constraints need parasitics first, and the timer keeps each
# net's reduced model from then on, which misses the loads that the constraints set later.
# The couplings are kept for the neighbour lists only: timing counts them as ground, as it does
# in the other measurements.
if {$level eq "lpm_partition"} {
  read_spef -keep_capacitive_coupling $::env(PARTITION_COUPLED_SPEF)
} else {
  read_spef -keep_capacitive_coupling $::env(TOP_COUPLED_SPEF)
}
foreach partition $partitions {
  read_spef -keep_capacitive_coupling -path [get_full_name $partition] $::env(PARTITION_COUPLED_SPEF)
}
lassign [coupling_coverage] listed nets wire coupled
item couplings [expr {$nets > 0 && $listed == $nets && $coupled > 0}] \
  "$listed of $nets nets have their couplings read, $coupled of $wire fF of wire capacitance coupled"

# Check at the corner's own side
# Setup is judged at the slow corner and hold at the fast one.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set side [expr {$delay eq "max" ? "late" : "early"}]

# Class of a path by its ends
# The ring and the top links are told by the partition ports that they reach, the result banks,
# the slot array and the scan chains by their register and pin names.
proc path_class {start end} {
  global level
  set ends [list $start $end]
  set parts [lsort -unique [lmap name $ends {expr {[regexp {^u_part(\d)/} $name -> index] ? $index : [continue]}}]]
  set inside [llength [lsearch -all -regexp $ends {^u_part\d/}]]
  if {[lsearch -regexp $ends {/(SI|SE)$|(^|/)scan_}] >= 0} {
    return scan
  }
  if {[regexp {/ENA$} $end]} {
    return clock_gates
  }
  if {[lsearch -regexp $ends {(^|[/.])ring_(in|out)_}] >= 0 || [llength $parts] == 2} {
    return ring_hops
  }
  if {$level ne "lpm_partition" && $inside == 1} {
    return top_links
  }
  if {$level eq "lpm_partition" && [lsearch -regexp $ends {^(inj_|bid_|exit_|ret_|tbl_|epoch_|div_phase|core_rst_n|half_rst_n)}] >= 0} {
    return top_links
  }
  if {[lsearch -regexp $ends {u_results[.]}] >= 0} {
    return result_banks
  }
  if {[lsearch -regexp $ends {g_slot\[}] >= 0} {
    return slot_array
  }
  if {$level eq "lpm_partition" || $inside == 2} {
    return partition_logic
  }
  if {[lsearch -regexp $ends {^[^/]+$}] >= 0} {
    return top_ports
  }
  return spine
}
set classes {ring_hops top_links result_banks slot_array spine partition_logic top_ports clock_gates scan}

# Time at one coupling factor
# Ends within the window are classed, so that each class shows its worst slack at both factors.
set window 50.0
proc time_factor {factor} {
  global delay window classes
  set_coupling_timing $factor
  with_output_to_variable text {report_worst_slack -$delay -digits 2; report_tns -$delay -digits 1}
  if {![regexp {worst slack \w+ ([-0-9.]+)} $text -> worst] || ![regexp {tns \w+ ([-0-9.]+)} $text -> tns]} {
    error "crosstalk: no worst slack or TNS at factor $factor in: $text"
  }
  set result [dict create worst $worst tns $tns failing 0]
  foreach class $classes {
    dict set result $class [list 0 ""]
  }
  foreach path [find_timing_paths -path_delay $delay -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lassign [dict get $result $class] count class_worst
    if {$slack < 0} {
      incr count
      dict incr result failing
    }
    if {$class_worst eq "" || $slack < $class_worst} {
      set class_worst $slack
    }
    dict set result $class [list $count $class_worst]
  }
  return $result
}

# Read the arrivals at every pin
proc arrivals {key} {
  set values {}
  foreach pin [get_pins -hierarchical *] {
    set value [get_property $pin $key]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      dict set values [get_full_name $pin] $value
    }
  }
  return $values
}

# Time without and with coupling
# Plain timing comes first, so that the figures meet those of the other measurements.
set plain [time_factor off]
set without [time_factor 1]
set arrival_key arrival_$delay
set before [arrivals $arrival_key]
set with [time_factor 2]
set after [arrivals $arrival_key]
set_coupling_timing off
puts [format "crosstalk: %s worst slack plain %s ps, coupling off %s ps, coupling on %s ps" \
  $check [dict get $plain worst] [dict get $without worst] [dict get $with worst]]

# Report the aim's own offset
# Under the aim the common path credit counts only where launch and capture take the same
# transition, which moves paths between unlike clock edges (the shift mode's lockup paths at
# SS). Both coupling runs carry that offset, so their difference is the coupling alone.
puts [format "INFO  %-22s worst %s slack plain %s ps, under the aim with coupling off %s ps" \
  aim_offset $check [dict get $plain worst] [dict get $without worst]]

# Check that coupling was counted
set moved 0
dict for {pin value} $after {
  if {[dict exists $before $pin] && abs($value - [dict get $before $pin]) > 0.05} {
    incr moved
  }
}
item coupling_counted [expr {$moved > 0}] "$moved pins whose $side arrival moved by more than 0.05 ps"

# Report the classes
set class_file [open $report_dir/classes.rpt w]
puts $class_file [format "%-16s %14s %14s %14s %14s" class "worst off" "failing off" "worst on" "failing on"]
foreach class $classes {
  lassign [dict get $without $class] count_off worst_off
  lassign [dict get $with $class] count_on worst_on
  set row [format "%-16s %14s %14d %14s %14d" $class [expr {$worst_off eq "" ? ">$window" : [format %.1f $worst_off]}] $count_off \
    [expr {$worst_on eq "" ? ">$window" : [format %.1f $worst_on]}] $count_on]
  puts $class_file $row
  puts "crosstalk: $row"
}
close $class_file

# Check the slack with coupling
item $check [expr {[dict get $with worst] >= 0}] \
  "worst slack with coupling [dict get $with worst] ps (without [dict get $without worst] ps), TNS [dict get $with tns] ps, failing ends [dict get $with failing] (without [dict get $without failing])"

# Measure the clock pins
# A register's clock pin moves when coupling reaches the clock nets, which changes launch and
# capture alike.
set clock_moves {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $before $name] && [dict exists $after $name]} {
    lappend clock_moves [expr {[dict get $after $name] - [dict get $before $name]}]
  }
}
if {![llength $clock_moves]} {
  error "crosstalk: no register clock pin has an arrival"
}
set clock_moves [lsort -real $clock_moves]
set largest [expr {$delay eq "max" ? [lindex $clock_moves end] : [lindex $clock_moves 0]}]
set clock_moved [llength [lmap move $clock_moves {expr {abs($move) > 0.05 ? 1 : [continue]}}]]
puts [format "INFO  %-22s %d of %d register clock pins moved by more than 0.05 ps, largest %+.1f ps, median %+.1f ps" \
  clock_pins $clock_moved [llength $clock_moves] $largest [lindex $clock_moves [expr {[llength $clock_moves] / 2}]]]

# Rank the nets by the delay that coupling adds
# A net's delay is its driver's arc and its wire, taken as the arrival's change at its worst
# load less the change at the driver's worst input. The flat session has the same nets as the
# levels, so it is not ranked again.
if {$level ne "flat"} {
  set pushes {}
  foreach cell [get_cells *] {
    set input_move 0.0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $input]
      if {[dict exists $before $name] && [dict exists $after $name]} {
        set move [expr {[dict get $after $name] - [dict get $before $name]}]
        if {abs($move) > abs($input_move)} {
          set input_move $move
        }
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} continue
      set load_move ""
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $before $name] && [dict exists $after $name]} {
          set move [expr {[dict get $after $name] - [dict get $before $name]}]
          if {$load_move eq "" || abs($move) > abs($load_move)} {
            set load_move $move
          }
        }
      }
      if {$load_move ne ""} {
        lappend pushes [list [get_full_name $net] [expr {$load_move - $input_move}] [get_property $output is_clock]]
      }
    }
  }
  set pushes [lsort -real -index 1 [expr {$delay eq "max" ? "-decreasing" : "-increasing"}] $pushes]
  set net_file [open $report_dir/nets.rpt w]
  puts $net_file [format "%-48s %9s %6s %9s %9s  %s" net delta_ps clock wire_fF coupled "largest neighbours (fF)"]
  foreach push [lrange $pushes 0 39] {
    lassign $push net move is_clock
    lassign [net_couplings $net] total coupled neighbours
    set named [lmap pair [lrange $neighbours 0 2] {format "%s %.2f" {*}$pair}]
    puts $net_file [format "%-48s %9.1f %6s %9.2f %9.2f  %s" $net $move [expr {$is_clock ? "yes" : "no"}] $total $coupled [join $named ", "]]
  }
  close $net_file
  lassign [lindex $pushes 0] net move
  puts [format "INFO  %-22s %d nets ranked, largest %s %+.1f ps on %s, see nets.rpt" nets [llength $pushes] $side $move $net]
}

# End with the verdict
puts "crosstalk: $level $mode $corner $check worst [dict get $with worst] ps with coupling, [dict get $without worst] ps without, $failures failed"
if {$failures} {
  exit 1
}
