# Clock tree

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
read_db $build/place.odb

# Read the constraints and wire values
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Find the half-clock divider and its clock mux
# The mux's functional input is the one whose driver chain of buffers and inverters leads
# back to the divider.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set divider [$block findInst [get_full_name [get_cells $half_clock_divider]]]
set mux [$block findInst [get_full_name [get_cells $half_clock_mux]]]
set divider_clock [lindex [lmap iterm [$divider getITerms] {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
set divider_output [lindex [lmap iterm [$divider getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set mux_function ""
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[$net getFirstOutput] eq "NULL"} break
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $divider} {
      set mux_function $iterm
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {![string match INV* $driver_master] && ![string match BUF* $driver_master]} break
    if {[string match INV* $driver_master]} {
      incr inversions
    }
    set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  if {$mux_function ne ""} break
}
if {$mux_function eq ""} {
  error "no chain of buffers and inverters joins [$divider getName] to [$mux getName]"
}
puts "half clock: [$divider getName] drives [$mux getName]/[[$mux_function getMTerm] getName] through $inversions inverters"

# Use fast cells on the half-clock path
$divider swapMaster [[ord::get_db] findMaster $half_clock_divider_cell]
$mux swapMaster [[ord::get_db] findMaster $half_clock_mux_cell]

# Give the mux a driver of its own
# The divider's output also feeds the core logic's view of the half-clock phase, and the
# buffers that repair put on that shared net made the half clock about 300 ps late. The
# new cell keeps the polarity of the old chain.
if {$inversions % 2} {
  set driver_master $half_clock_inverter
} else {
  set driver_master $half_clock_buffer
}
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] half_clock_driver]
set driver_net [odb::dbNet_create $block half_clock_function]
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect [$divider_output getNet]
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $driver_net
  }
}
$mux_function disconnect
$mux_function connect $driver_net

# Move the divider's other loads behind a buffer
# Left on the divider's output, their wire slowed its clock-to-output by 150 ps.
set phase_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $half_clock_buffer] half_phase_buffer]
set phase_net [odb::dbNet_create $block half_phase]
set divider_net [$divider_output getNet]
foreach iterm [$divider_net getITerms] {
  if {$iterm ne $divider_output && [$iterm getInst] ne $driver} {
    $iterm disconnect
    $iterm connect $phase_net
  }
}
foreach iterm [$phase_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $divider_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $phase_net
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Move the clock generator beside the clock pin
# The divider is clocked from the pin's own net once the tree stands, so that its
# clock-to-output, the new driver and the mux stand in for the depth of the core tree.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMax] + 2000}]
set generator [list $divider $driver $mux $phase_buffer]
foreach inst $generator {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Bring the divider's load logic along
# The divider captures about 190 ps ahead of the phase and reset registers that feed its
# load, so its own gates stand beside it to keep those paths short.
set divider_input [get_pins -of_objects [get_cells [$divider getName]] -filter "direction == input"]
foreach cell [get_fanin -to $divider_input -only_cells -levels 8] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || $inst eq $divider || [get_property $cell is_sequential]} continue
  $inst setLocation $x $y
}

# Bring the mux's select drivers along
# Left behind, the select inverter drove the moved mux over the slew limit.
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || $iterm eq $mux_function || [$iterm getNet] eq $clock_net} continue
  set select_driver [[$iterm getNet] getFirstOutput]
  if {$select_driver ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
    [$select_driver getInst] setLocation $x $y
  }
}
detailed_placement
foreach inst $generator {
  $inst setPlacementStatus LOCKED
}

# Take the memories and the divider off the clock net
# The tree builder would put the memories on a macro tree of their own that arrives far
# from the registers, so they go back onto the register tree once it stands. A memory
# behind a clock gate goes back through its gate, whose clock pin is what leaves the net.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend memory_clock_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    foreach gated [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[[[$gated getInst] getMaster] isBlock]} {
        lappend memory_clock_pins $iterm
        break
      }
    }
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
$divider_clock disconnect
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Hang each memory on the register tree
# Each memory gets a buffer of its own on the branch that feeds the nearest register leaf,
# so that it is clocked at the registers' time. A memory's clock gate takes that buffer's
# place and stands beside the memory. Only leaves of core-clock registers serve, because the
# half-clock tree behind the mux arrives at another time.
# Leaves behind a register clock gate don't serve either.
proc behind_gate {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$input eq "" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  error "no clock root found above [$inst getName]"
}
set half_registers [lmap cell [all_registers -clock half_clk] {get_full_name $cell}]
set leaf_drivers {}
set checked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $half_registers || [get_property $cell is_macro]} continue
  set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || [dict exists $checked [[$leaf_driver getInst] getName]]} continue
  dict set checked [[$leaf_driver getInst] getName] 1
  if {![behind_gate [$leaf_driver getInst]]} {
    dict set leaf_drivers [[$leaf_driver getInst] getName] $leaf_driver
  }
}
set gated_memories {}
foreach iterm $memory_clock_pins {
  set memory [$iterm getInst]
  set gate ""
  if {![[$memory getMaster] isBlock]} {
    set gate $memory
    foreach gated [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$gated getInst] getMaster] isBlock]} {
        set memory [$gated getInst]
        set box [$gated getBBox]
      }
    }
  } else {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance 1e12
  foreach leaf_driver [dict values $leaf_drivers] {
    set leaf_box [$leaf_driver getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf_driver
    }
  }
  set leaf [$nearest getInst]
  set branch_net [[lindex [lmap input [$leaf getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  if {$gate ne ""} {
    lappend gated_memories [list $gate $memory $leaf $branch_net [expr {int($x)}] [expr {int($y)}]]
    continue
  }
  set memory_buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory_[$memory getId]]
  set memory_net [odb::dbNet_create $block clknet_memory_[$memory getId]]
  $memory_net setSigType CLOCK
  foreach buffer_iterm [$memory_buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $branch_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $memory_net
    }
  }
  $iterm connect $memory_net
  $memory_buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $memory_buffer setPlacementStatus PLACED
  puts "memory [$memory getName] clocked beside [$leaf getName] from [$branch_net getName]"
}

# Clock each gated memory at its leaf's time
# A gate drives a buffer of the leaf's size, which drives the memory's clock pin, whose load
# the gate alone would take 120 ps to switch at the slow corner. The gate's clock then comes
# from the net, the leaf's input or one or two levels above it, that brings the memory's
# clock pin closest to the leaf's registers.
foreach entry $gated_memories {
  lassign $entry gate memory leaf branch_net x y
  set memory_pin [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  set memory_buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory_[$memory getId]]
  set memory_net [odb::dbNet_create $block clknet_memory_[$memory getId]]
  $memory_net setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  foreach buffer_iterm [$memory_buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect [[$gate findITerm GCLK] getNet]
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $memory_net
    }
  }
  $memory_pin disconnect
  $memory_pin connect $memory_net
  foreach inst [list $gate $memory_buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set candidates [list $branch_net]
  set net $branch_net
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
    set net [[lindex [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    lappend candidates $net
  }
  set leaf_load [lindex [lmap load [[[lindex [lmap output [$leaf getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
  set clock_input [$gate findITerm CLK]
  set best ""
  foreach net $candidates {
    if {[$clock_input getNet] ne "NULL"} {
      $clock_input disconnect
    }
    $clock_input connect $net
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins [$memory getName]/clk] arrival_max_rise] - [get_property [get_pins [[$leaf_load getInst] getName]/[[$leaf_load getMTerm] getName]] arrival_max_rise])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $clock_input disconnect
  $clock_input connect $best
  puts [format "memory %s clocked through %s from %s, %.1f ps from the registers of %s" [$memory getName] [$gate getName] [$best getName] $best_gap [$leaf getName]]
}
global_connect
detailed_placement

# Clock the divider from the pin
$divider_clock connect $clock_net

# Keep the scan side of the half clock mux on the pin's net
# In shift mode the mux passes the pin's clock, so its registers skip the divider and meet
# the core registers' mean arrival (7 ps early at SS and 2 ps late at FF in release 1.3), as
# the top's scan taps do. A tap on the core tree at the divider's own time took them 22 to 24 ps
# past that mean, and the pipe inputs, which shift mode times from the mean, took 98 more
# hold cells. The mean itself moves by under 1 ps either way, since the half registers are
# 260 of the 7,501.
set_dont_touch [get_cells [lmap inst $generator {$inst getName}]]

# Clock the link input registers early
# The link inputs may change right at the clock pin's edge (the port budget's earliest
# arrival is 0 ps), so every register that captures them needs its clock's whole insertion
# delay in data delay. Those registers take their clock from a buffer of their leaf's size
# one level above the leaf, which brings their edge earlier by about a leaf's delay.
set_propagated_clock [all_clocks]
set early_registers {}
foreach pin [get_fanout -from [get_ports $early_inputs] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set clock_input [$inst findITerm CLK]
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} continue
  set leaf_driver [[$clock_input getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match clkbuf* [[$leaf_driver getInst] getName]] || [behind_gate [$leaf_driver getInst]]} continue
  if {[get_full_name $cell] in $half_registers} continue
  dict lappend early_registers [$leaf_driver getInst] $clock_input
}
set early_count 0
dict for {leaf inputs} $early_registers {
  set leaf_input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set upper_driver [[$leaf_input getNet] getFirstOutput]
  if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} continue
  set upper_input [lindex [lmap iterm [[$upper_driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set early_buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_early_[$leaf getId]"]
  set early_net [odb::dbNet_create $block "clknet_early_[$leaf getId]"]
  $early_net setSigType CLOCK
  foreach iterm [$early_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$upper_input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $early_net
    }
  }
  foreach clock_input $inputs {
    $clock_input disconnect
    $clock_input connect $early_net
  }
  lassign [$leaf getLocation] x y
  $early_buffer setLocation $x $y
  $early_buffer setPlacementStatus PLACED
  incr early_count [llength $inputs]
}
global_connect
detailed_placement
puts "early clock: [dict size $early_registers] leaves, $early_count link input registers one level up"

# Order the scan chains on the built tree
# A chain that passes between the core and half trees does so through a lockup latch.
set register_net $clock_net
set clock_mux_cells [list $half_clock_mux]
source flow/scan_restitch.tcl

# Time against the built tree
# The constraints are read again so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage cts_built $build
report_cts -out_file $build/cts.rpt

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_stage cts $build

# Save the checkpoint
write_db $build/cts.odb
