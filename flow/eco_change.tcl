# Functional ECO on the routed top
#
# The fan-in cones of the changed registers come from the patched RTL's synthesis. They are
# copied into the released database, the gates that then drive nothing are removed, and only
# the new cells are placed. Every start cell keeps its place and its size.

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/settings/$::env(DESIGN).eco.tcl
source flow/stage_report.tcl
set build $::env(BUILD_DIR)
set out $::env(ECO_DIR)
read_db $::env(START)
source $::env(CONES)

# Read the constraints and wire values
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set db [ord::get_db]
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage change_before $out

# Take out the fill
# Fill is placed again at the end, under the same names wherever no new cell stands.
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells taken out"

# Lock every start cell
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# Find a register by its name in the synthesized netlist
# The start database carries the same names, and a register's kind suffix may differ.
proc base_name {name} {
  regsub {\$_[A-Z_]+_$} [string map {\\ {}} $name] {} name
  return $name
}
set start_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    dict set start_registers [base_name [$inst getName]] $inst
  }
}
proc find_register {name} {
  global block start_registers
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [dict exists $start_registers [base_name $name]]} {
    set inst [dict get $start_registers [base_name $name]]
  }
  return $inst
}

# Add the registers that the start lacks
set added {}
set new_registers {}
foreach record $cone_registers {
  lassign $record name master d_net clock_net
  if {[find_register $name] ne "NULL"} continue
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $master -> size vt]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  lappend added $inst
  lappend new_registers [list $inst $clock_net]
}
puts "eco: [llength $new_registers] new registers: [lmap record $new_registers {[lindex $record 0] getName}]"

# Add the cone cells
set cell_names [dict create]
set index 0
foreach record $cone_cells {
  lassign $record name master
  set inst [odb::dbInst_create $block [$db findMaster $master] change_cell_$index]
  incr index
  dict set cell_names $name $inst
  lappend added $inst
}

# Connect each net of the cones
# A net from a register, a memory or a partition is the start's own net of that pin. An input
# port's net reaches the logic through the port buffer, so the buffer's output is taken.
set touched {}
set fixed_size {}
set index 0
foreach record $cone_nets {
  lassign $record name source loads
  lassign $source kind source_inst source_pin
  switch $kind {
    cell {
      set driver [[dict get $cell_names $source_inst] findITerm $source_pin]
    }
    register {
      set driver [[find_register $source_inst] findITerm $source_pin]
    }
    port {
      set driver ""
      set net [[$block findBTerm $source_inst] getNet]
      set port_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $port_loads] == 1 && [string match BUF* [[[$port_loads getInst] getMaster] getName]]} {
        set net [[[$port_loads getInst] findITerm Y] getNet]
      }
    }
  }
  if {$kind ne "port"} {
    set net [$driver getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block change_net_$index]
      incr index
      $driver connect $net
    } elseif {[dict exists $start_nets [$net getName]]} {
      lappend touched $net
    }
  } else {
    lappend touched $net
  }
  # Give the new loads of a start net a buffer of their own
  # The start driver then sees one small input more, and keeps its timing and its size. A
  # single new load is connected directly and keeps its size.
  set new_loads [lmap load $loads {expr {[dict exists $cell_names [lindex $load 0]] ? $load : [continue]}}]
  if {[dict exists $start_nets [$net getName]] && [llength $new_loads] == 1} {
    lappend fixed_size [dict get $cell_names [lindex $new_loads 0 0]]
  } elseif {[dict exists $start_nets [$net getName]] && [llength $new_loads] > 1} {
    set buffer [odb::dbInst_create $block [$db findMaster $boundary_buffer] change_boundary_$index]
    set buffered [odb::dbNet_create $block change_net_$index]
    incr index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    if {[$net getFirstOutput] ne "NULL"} {
      $buffer setLocation {*}[lrange [[$net getFirstOutput] getAvgXY] 1 2]
    } else {
      $buffer setLocation {*}[[lindex [$net getBTerms] 0] getFirstPinLocation]
    }
    lappend added $buffer
    set net $buffered
  }
  dict set cone_net $name $net
  foreach load $new_loads {
    lassign $load load_inst load_pin
    [[dict get $cell_names $load_inst] findITerm $load_pin] connect $net
  }
}

# Move each changed register onto its new cone
set dropped {}
foreach record $cone_registers {
  lassign $record name master d_net clock_net
  set d [[find_register $name] findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend dropped [$d getNet]
    $d disconnect
  }
  $d connect [dict get $cone_net $d_net]
}

# Remove the gates that drive nothing
# Registers, memories, partitions, taps and clock cells are never removed.
set removed {}
while {[llength $dropped]} {
  set net [lindex $dropped end]
  set dropped [lrange $dropped 0 end-1]
  if {[catch {$net getName}]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    lappend touched $net
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
      lappend touched $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend dropped [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set touched [lmap net [lsort -unique $touched] {expr {[catch {$net getName}] ? [continue] : $net}}]
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Place each new cell at the mean of the pins it connects to
# Nets of many pins and clock nets do not pull. Start cells stay where they are, and a buffer
# of a start net's new loads starts at the net's driver pin.
set center_x 0
set center_y 0
foreach record $cone_registers {
  set location [[find_register [lindex $record 0]] getLocation]
  set center_x [expr {$center_x + [lindex $location 0]}]
  set center_y [expr {$center_y + [lindex $location 1]}]
}
set center_x [expr {$center_x / [llength $cone_registers]}]
set center_y [expr {$center_y / [llength $cone_registers]}]
foreach inst $added {
  if {![string match change_boundary_* [$inst getName]]} {
    $inst setLocation $center_x $center_y
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[string match change_boundary_* [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set location [lrange [$other getAvgXY] 1 2]
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

set chained {}
# Clock each new register from the nearest leaf of its clock
foreach record $new_registers {
  lassign $record inst clock_net
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach peer [lindex [lsearch -inline -index 0 $cone_clocks $clock_net] 1] {
    set peer_inst [find_register $peer]
    if {$peer_inst eq "NULL" || [[$peer_inst findITerm CLK] getNet] eq "NULL"} continue
    lassign [$peer_inst getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of clock net $clock_net for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend touched $leaf
  puts "eco: [$inst getName] on clock leaf [$leaf getName], beside [$best getName] ([expr {$best_distance / 4000.0}] um)"

  # Put the register on the top's chain ahead of the nearest scan flop of its leaf
  # That flop's scan input comes straight from another scan flop and it is no synchronizer
  # stage, and its scan enable net has room for one more load within the level's limit, so
  # the chain keeps its domains and the enable tree its fanout.
  set next ""
  set next_distance 0
  foreach iterm [$leaf getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $inst || ![string match SDFH* [[$flop getMaster] getName]] || [string match *sync* [$flop getName]]} continue
    set scan_in [[$flop findITerm SI] getNet]
    set enable [[$flop findITerm SE] getNet]
    if {$scan_in eq "NULL" || $enable eq "NULL" || [llength [$enable getITerms]] >= $scan_enable_fanout} continue
    set source [$scan_in getFirstOutput]
    if {$source eq "NULL" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $flop
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    error "eco: no scan flop on leaf [$leaf getName] can take [$inst getName] ahead of it"
  }
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend touched $scan_in [[$next findITerm SE] getNet] [[$inst findITerm QN] getNet]
  lappend chained [list $inst $next]
  puts "eco: [$inst getName] on the scan chain ahead of [$next getName] ([expr {$next_distance / 4000.0}] um)"
}

# Write the chains with their new lengths
# A chain is followed from each new register to its scan output. From each flop the search
# runs through buffers, delay cells and inverters to the one scan input, lockup latch or scan
# output that it reaches, since a hop may take its data from an inverter of the last flop.
set lengths [dict create]
set file [open $build/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\d+) (\d+) (.*)$} $line -> chain length ends]} {
    error "eco: unreadable line in $build/scan_chains.txt: $line"
  }
  dict set lengths $chain [list $length $ends]
}
close $file
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend found [list cell $iterm]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] chain elements follow net [$net getName]"
  }
  return [lindex $found 0]
}
foreach record $chained {
  set net [[[lindex $record 0] findITerm QN] getNet]
  while {1} {
    lassign [next_in_chain $net] kind next
    if {$kind eq "port"} break
    set inst [$next getInst]
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
  lassign [dict get $lengths $next] length ends
  dict set lengths $next [list [expr {$length + 1}] $ends]
  puts "eco: scan chain $next now holds [expr {$length + 1}] flops"
}
set file [open $out/change_scan_chains.txt w]
dict for {chain record} $lengths {
  puts $file "$chain [lindex $record 0] [lindex $record 1]"
}
close $file

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Repair only the new logic
# Start cells and the nets that the change left alone are held, so that only new cells are
# sized and only changed nets are buffered. The change is small, so the repair may spend area
# freely on its paths.
source $::env(LAYOUT_HOOKS)
set_repair_area_per_period $eco_area_per_period
proc repair_change {stage} {
  global block start_cells start_nets touched added fixed_size eco_slew_margin eco_hold_margin eco_hold_cells
  set changed_nets [dict create]
  foreach net $touched {
    if {![catch {$net getName}]} {
      dict set changed_nets [$net getName] 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach inst $fixed_size {
    if {![catch {$inst getName}]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $changed_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup
  unset_dont_use $eco_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $eco_hold_cells
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Take note of the repair's cells and nets
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} continue
      if {[dict exists $start_cells [$inst getName]]} {
        error "eco: start cell [$inst getName] resized"
      }
    } else {
      $inst rename change_${stage}_$count
      incr count
      lappend added $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  puts "eco: $stage repair added $count cells"
  detailed_placement
  check_placement -verbose
}

# Repair on the placed wires, then route the touched nets again
proc route_changes {report} {
  global touched route_iterations route_time_limit
  set touched [lsort -unique [lmap net $touched {expr {[catch {$net getName}] ? [continue] : $net}}]]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  detailed_route -output_drc $report.drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $report.antenna.rpt]
  puts "eco: [llength $touched] nets routed, router violations $violations, antenna violations $antenna_violations"
  if {$violations > 0 || $antenna_violations > 0} {
    error "eco: $violations router and $antenna_violations antenna violations, see $report.drc.rpt"
  }
}
estimate_parasitics -placement
report_stage change_placed $out
repair_change placed
route_changes $out/change_route

# Repair on the extracted wires, and route the repair's nets
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage change_routed $out
global_route -start_incremental
repair_change routed
route_changes $out/change_repair

# Fill every row again
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Check the wiring
detailed_route -check_only -output_drc $out/change_drc.rpt
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $out/change_antenna.rpt]
puts "eco: final router violations $violations, antenna violations $antenna_violations"
if {$violations > 0 || $antenna_violations > 0} {
  error "eco: $violations router and $antenna_violations antenna violations in the final check"
}

# Save the layout
write_db $out/change.odb
write_def $out/change.def

# Write the change's cells and nets
set file [open $out/change_cells.txt w]
puts $file "# Cells and nets of the ECO, written by flow/eco_change.tcl"
set added [lmap inst $added {expr {[catch {$inst getName}] ? [continue] : $inst}}]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach record $removed {
  puts $file "removed [join $record]"
}
foreach net $touched {
  puts $file "rerouted [$net getName]"
}
close $file

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage change $out
set file [open $out/change.summary a]
puts $file "change added [llength $added] removed [llength $removed] rerouted [llength $touched] violations $violations antenna $antenna_violations"
close $file
