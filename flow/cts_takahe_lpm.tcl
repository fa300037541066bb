# Top clock tree

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
read_db $build/trunk.odb

# Set the crosstalk repair of this and later stages
source $::env(LAYOUT_HOOKS)
set_crosstalk_repair $crosstalk_repair

# Read the constraints and wire values
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Buffer the inputs that placement left bare
# Setup repair in placement removes the port buffers in front of the reset synchronizers,
# whose paths have slack to spare. Each bare input gets its buffer back beside its pin, held
# so that later repair keeps it. The mode select, which the trunk holds at the clock muxes,
# is left as it is.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
  set loads [$net getITerms]
  set bare [lmap iterm $loads {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  set held [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? $iterm : [continue]}}]
  if {![llength $bare] || [llength $held]} continue
  set name port_buffer_[llength $port_buffers]
  set buffer [odb::dbInst_create $block $port_master $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered_net
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
if {[llength $port_buffers]} {
  global_connect
  detailed_placement
  set_dont_touch [get_cells [lmap inst $port_buffers {$inst getName}]]
}
puts "clock tree: [llength $port_buffers] bare inputs buffered"

# Find the taps that the trunk left at the spine centre
set register_tap [$block findInst clock_register_tap]
set divider_tap [$block findInst clock_divider_tap]
foreach iterm [$register_tap getITerms] {
  if {[$iterm isInputSignal]} {
    set spine_net [$iterm getNet]
  } elseif {[$iterm isOutputSignal]} {
    set register_net [$iterm getNet]
  }
}

# Find the dividers on the divider tap
set divider_flops {}
foreach iterm [$divider_tap getITerms] {
  if {![$iterm isOutputSignal]} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} {
      lappend divider_flops [$load getInst]
    }
  }
}
set divider_names [lmap flop $divider_flops {$flop getName}]

# Find the divided clock nets
set clock_nets [list [$register_net getName]]
foreach inst [$block getInsts] {
  foreach pattern $clock_mux_cells {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_nets [[$iterm getNet] getName]
      }
    }
  }
}

# Put a buffer between each memory's clock gate and its clock pin
# The gate alone would take the memory's clock pin to over 200 ps of slew at the slow
# corner. The buffer stands beside the pin, and the gate, a sink of the register tree, beside
# the buffer.
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set pins [lmap iterm [$gated_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {![llength $pins]} continue
  set name clock_memory_gate_[llength $gate_buffers]
  set buffer [odb::dbInst_create $block $memory_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $gated_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[lindex $pins 0] getBBox]
  foreach cell [list $buffer $inst] {
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
  }
  lappend gate_buffers $buffer
}
if {[llength $gate_buffers]} {
  global_connect
  detailed_placement
  set_dont_touch [get_cells [lmap inst $gate_buffers {$inst getName}]]
}
puts "clock tree: [llength $gate_buffers] memories behind their gates and a buffer of their own"

# Add the nets behind the clock gates
# The builder gives a net behind a gate a tree only if the net is named, and counts the time
# behind a gate when it balances the tree above it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock tree: building on [llength $clock_nets] nets, and first on [llength $gated_nets] nets behind clock gates"

# Put a buffer beside each memory's clock pin
# The tree builder would give the memories a macro tree of their own that arrives far from
# the registers. Behind a buffer of its own, each memory is a sink of the register tree, and
# the builder counts the buffer's delay when it balances the tree.
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_buffers {}
foreach iterm [$register_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set name clock_memory_[llength $memory_buffers]
  set buffer [odb::dbInst_create $block $memory_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $register_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers $buffer
}
global_connect
detailed_placement
set_dont_touch [get_cells [lmap inst $memory_buffers {$inst getName}]]
puts "clock tree: [llength $memory_buffers] memories behind buffers of their own"

# Build the register and divided clock trees
# Build the trees behind the register gates, then the register and divided clock trees
# Built first, the gates' own trees count as the gates' insertion delay when the tree above
# them is balanced. Built in one pass with the rest, they are not balanced against it: the
# registers behind gates came up to 131 ps after the others in a trial.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Bring the registers behind gates that are still late to their neighbours' time
source flow/gate_balance.tcl

# Look up a partition's own insertion delay
# The timing view holds the delay from the clock pin to its registers as a table over the
# slew at the pin, and this returns it at the given slew.
proc view_insertion {corner kind slew} {
  set file [open [string map [list _ss.lib _$corner.lib] $::env(PARTITION_LIB)]]
  set text [read $file]
  close $file
  if {![regexp {time_unit : "1ps"} $text]} {
    error "the partition view for $corner is not in ps"
  }
  set start [string first "pin(\"$::clock_port\")" $text]
  if {$start >= 0} {
    set start [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  }
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no ${kind}_clock_tree_path table on $::clock_port in the partition view for $corner"
  }
  if {$template eq "scalar"} {
    return $values
  }
  regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}] $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set index 0
  while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $slews $index]
  set high [lindex $slews [expr {$index + 1}]]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $index] + $fraction * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}
}

# Read how far the partition's mean register lies before its latest sink at the slow corner
set file [open [string map {_ss.lib _ss_clock.txt} $::env(PARTITION_LIB)]]
if {![regexp {^latest ([-0-9.]+) mean ([-0-9.]+) half ([-0-9.]+)} [read $file] -> view_latest view_mean view_half]} {
  error "no clock arrivals in the partition's slow view"
}
close $file
set view_spread [expr {$view_latest - $view_mean}]
set partition_half_offset [expr {$view_half - $view_mean}]
puts [format "clock tree: the partition's mean core register lies %.1f ps before its latest sink, its half registers %.1f ps after" \
  $view_spread $partition_half_offset]

# Measure the register arrivals at the slow corner
# A partition's registers see its pin arrival plus its own mean insertion. The top's registers
# count by their mean, as the port budgets do, and the dividers, clocked early on purpose,
# count with neither group. The half and update registers count apart, since each divider
# has a tap of its own.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}
proc measure_arrivals {} {
  global block divider_names
  set_propagated_clock [all_clocks]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set partition_sum 0
  set partition_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_partition"} continue
    set pin [get_pins [$inst getName]/$::clock_port]
    set slew [get_property $pin slew_max_rise]
    set partition_sum [expr {$partition_sum + [get_property $pin arrival_max_rise] + [view_insertion ss max $slew] - $::view_spread}]
    incr partition_count
  }
  set divided_registers [lmap cell [all_registers -clock {half_clk update_clk}] {get_full_name $cell}]
  set top_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $divided_registers || [get_property $cell is_macro]} continue
    if {[string map {\\ {}} $name] in [lmap divider $divider_names {string map {\\ {}} $divider}]} continue
    lappend top_pins $pin
  }
  list [expr {$partition_sum / $partition_count}] [mean_arrival $top_pins] \
    [mean_arrival [all_registers -clock half_clk -clock_pins]] [mean_arrival [all_registers -clock update_clk -clock_pins]]
}

# Delay the top's registers to the partitions' registers
# Balance buffers go in a chain between the spine net and the register tap. Each round adds
# as many as the last round's delay per buffer calls for.
set balance_master [[ord::get_db] findMaster $balance_buffer]
set balance_cells {}
set spine_buffer [[$spine_net getFirstOutput] getInst]
set trunk_net [[lindex [lmap iterm [$spine_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
set chain_nets [list $trunk_net $spine_net]
$spine_net setDoNotTouch 0
set register_input [lindex [lmap iterm [$register_tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set step_delay 20.0
set last_gap ""
for {set round 0} {$round < 4} {incr round} {
  lassign [measure_arrivals] partition_arrival top_arrival half_arrival update_arrival
  set gap [expr {$partition_arrival - $top_arrival}]
  puts [format "clock tree: round %d, partition registers %.1f, top registers %.1f, half %.1f, update %.1f, gap %.1f ps, %d balance buffers" \
    $round $partition_arrival $top_arrival $half_arrival $update_arrival $gap [llength $balance_cells]]
  if {$last_gap ne "" && $added > 0} {
    set step_delay [expr {max(5.0, ($last_gap - $gap) / $added)}]
  }
  if {$gap - $balance_target < $balance_step} break
  set added [expr {max(1, int(round(($gap - $balance_target) / $step_delay)))}]
  set last_gap $gap
  [$register_input getInst] setDoNotTouch 0
  for {set count 0} {$count < $added} {incr count} {
    set name clock_balance_[llength $balance_cells]
    set inst [odb::dbInst_create $block $balance_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $chain_nets end]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $register_input disconnect
    $register_input connect $net
    lappend chain_nets $net
    set location [$register_tap getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    lappend balance_cells $inst
  }
  [$register_input getInst] setDoNotTouch 1
  global_connect
  detailed_placement
}
if {$gap - $balance_target < -$balance_tolerance} {
  puts [format "clock tree: the top's registers are %.1f ps later than the partitions' registers" [expr {-$gap}]]
}

# Tap each divider from the chain
# The update divider's clock takes the point of the chain at which its registers meet the
# top's core registers, since every crossing between them is a one-cycle path. The half
# divider's takes the point at which its registers meet the partitions' half registers, since
# the pipe ports' budgets count from the top's half registers and the partitions' half
# registers capture them. The points are the
# divider tap, which takes the spine buffer's input and is the earliest, and the outputs of
# the spine buffer and of each balance buffer.
set divider_input [lindex [lmap iterm [$divider_tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
[$divider_input getInst] setDoNotTouch 0
[$divider_input getNet] setDoNotTouch 0
$trunk_net setDoNotTouch 0
$divider_input disconnect
$divider_input connect $trunk_net
[$divider_input getInst] setDoNotTouch 1
set divider_net [[lindex [lmap iterm [$divider_tap getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
set tap_nets [concat [list $divider_net] [lrange $chain_nets 1 end]]
proc net_arrival {net} {
  get_property [get_pins [get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]] arrival_max_rise
}
proc move_sink {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
}
proc nearest_tap {target} {
  global tap_nets
  set best ""
  foreach net $tap_nets {
    set distance [expr {abs([net_arrival $net] - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $divider_flops {
  set clock [expr {[string match *u_half_div* [$flop getName]] ? "half" : "update"}]
  set clock_input [$flop findITerm CLK]
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    lassign [measure_arrivals] partition_arrival top_arrival half_arrival update_arrival
    set target [expr {$clock eq "half" ? $partition_arrival + $partition_half_offset : $top_arrival}]
    set registers [set ${clock}_arrival]
    puts [format "clock tree: %s registers %.1f against %.1f, divider on %s" $clock $registers $target [[$clock_input getNet] getName]]
    dict set tried [$clock_input getNet] [expr {abs($registers - $target)}]
    set net [nearest_tap [expr {[net_arrival [$clock_input getNet]] + $target - $registers}]]
    if {[dict exists $tried $net]} break
    move_sink $clock_input $net
  }
  set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  if {$best ne [$clock_input getNet]} {
    move_sink $clock_input $best
  }
}

# Tap the scan side of each divided clock mux
# In shift mode the mux passes the scan clock in place of the divider's output, so its
# registers lose the divider's delay and arrive early. The scan input takes the point of the
# chain at which the mux's registers meet the top's core registers in shift mode too, since
# the shift constraints time every data port against their mean.
lassign [measure_arrivals] partition_arrival top_arrival half_arrival update_arrival
foreach inst [$block getInsts] {
  if {![llength [lmap pattern $clock_mux_cells {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} continue
  set clock [expr {[string match *half* [$inst getName]] ? "half" : "update"}]
  set scan [$inst findITerm B1]
  set function_arrival [get_property [get_pins [$inst getName]/A1] arrival_max_rise]
  set net [nearest_tap [expr {$function_arrival + $top_arrival - [set ${clock}_arrival]}]]
  if {$net ne [$scan getNet]} {
    move_sink $scan $net
  }
  puts [format "clock tree: %s scan input on %s, %.1f ps against the divider's %.1f ps, registers %.1f ps from the top's" \
    [$inst getName] [$net getName] [net_arrival $net] $function_arrival [expr {[set ${clock}_arrival] - $top_arrival}]]
}
lassign [measure_arrivals] partition_arrival top_arrival half_arrival update_arrival
puts [format "clock tree: partition registers %.1f, top registers %.1f, half registers %.1f, update registers %.1f ps" \
  $partition_arrival $top_arrival $half_arrival $update_arrival]
foreach net $chain_nets {
  $net setDoNotTouch 1
}
if {[llength $balance_cells]} {
  set_dont_touch [get_cells [lmap inst $balance_cells {$inst getName}]]
}

# Order the scan chains on the tree
source flow/scan_restitch.tcl

# Time against the built tree
# The constraints are read again so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_modes
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage cts_built $build
report_cts -out_file $build/cts.rpt

# Repair slew, setup and hold
# The lockup latches drive long scan wires from one domain's flops to the next. Buffered
# here, ahead of timing repair, they take about 280 buffers, where setup repair alone took
# 2,486 to mend the functional mode's checks at their scan inputs.
repair_design -slew_margin $design_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage cts $build

# Save the checkpoint
write_db $build/cts.odb
