# Hold ECO on the routed database

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
source flow/stage_report.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

# Choose the steps of this session
# A level may repair hold in a session of its own, at the corners that it names.
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "setup hold"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $build/$eco_input.odb

# Read the constraints and wire values
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage ${eco_output}_before $build

# Keep every placed cell where it is
# Only the new buffers are placed, and only the nets whose pins changed are routed again.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and hold on the extracted wires
# A net whose slew met its limit on the global routes can miss it once routed. The earlier
# stages repair only large hold misses, because the global routes price the clock early. The
# level's settings name the hold margin, the delay cells that this repair may take, and
# whether it pads ends that already meet the margin.
global_route -start_incremental
set touched {}
set added {}
set resized 0
proc master_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Take note of the cells that a repair adds or resizes, and of their nets
# New cells are named after the repair that made them.
proc note_changes {before prefix} {
  global touched added resized
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} continue
      incr resized
    } else {
      $inst rename $prefix[llength $added]
      lappend added $inst
      incr count
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  return $count
}

# Repair wires, slew and setup
set slew_buffers 0
if {"setup" in $eco_steps} {
  # Widen long resistive wires
  # Sign-off's extraction reads a long straight wire nearly as one resistance ahead of all its
  # capacitance, so its load's slew comes close to 2.2 times the net's resistance times its
  # capacitance, where this session's extraction reads a distributed wire. Each net from one
  # cell to one other whose 2.2 RC on its extracted wires is over eco_wire_slew is routed again
  # at eco_wire_scale times the width and spacing. Such wires run beside the result banks, where
  # no row is left for a buffer halfway along. A net of many loads is left to the slew repair
  # below.
  write_spef $build/eco_wires.spef
  set file [open $build/eco_wires.spef]
  set names [dict create]
  set long_nets {}
  set section ""
  while {[gets $file line] >= 0} {
    if {[string match "\*NAME_MAP" $line]} {
      set section map
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index capacitance]} {
      set section net
      set net_name [expr {[dict exists $names $index] ? [dict get $names $index] : [string range $index 1 end]}]
      set resistance 0.0
    } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[string match "\*RES" $line]} {
      set section res
    } elseif {$section eq "res" && [regexp {^\d+ \S+ \S+ (\S+)$} $line -> ohms]} {
      set resistance [expr {$resistance + $ohms}]
    } elseif {[string match "\*END" $line]} {
      if {$section eq "res" && 2.2 * $resistance * $capacitance > $eco_wire_slew} {
        lappend long_nets $net_name
      }
      set section ""
    }
  }
  close $file
  if {![dict size $names]} {
    error "eco: no name map in $build/eco_wires.spef"
  }
  create_ndr -name eco_long_wire -width "$min_routing_layer:$max_routing_layer *$eco_wire_scale" -spacing "$min_routing_layer:$max_routing_layer *$eco_wire_scale"
  set widened {}
  foreach name $long_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[$net getFirstOutput] eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] || [[$loads getMTerm] getName] eq "CLK"} continue
    assign_ndr -ndr eco_long_wire -net [$net getName]
    lappend touched $net
    lappend widened [$net getName]
  }
  puts "eco: [llength $long_nets] nets over $eco_wire_slew ps of 2.2 RC, [llength $widened] of them from one cell to one other widened: [lrange $widened 0 9]"

  set before [master_names]
  repair_design -slew_margin $eco_slew_margin
  set slew_buffers [note_changes $before eco_slew_repair]
  set before [master_names]

  # Swap thresholds on late paths
  # A path that the global routes priced within reach can miss setup on the extracted wires,
  # and the repair's own threshold swaps stop at its price of leakage. Each cell on a path
  # under the margin takes its SLVT twin, which has the same footprint and pins, so no cell
  # moves and no wire changes. Clock gates keep theirs, since a faster gate would move the
  # clock of every register behind it, against the skew and the chains' order.
  # The swaps may read late paths with crosstalk counted, at the level's coupling factor, and
  # timing goes back to plain delays after them.
  if {[info exists eco_setup_margin]} {
    if {[info exists eco_coupling_factor]} {
      set_coupling_timing $eco_coupling_factor
    }
    set swapped 0
    for {set round 0} {$round < 10} {incr round} {
      set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin]
      if {![llength $paths]} break
      set round_swaps 0
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          set name [[$inst getMaster] getName]
          if {[string match ICG* $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
          set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
          $inst swapMaster $twin
          incr round_swaps
        }
      }
      incr swapped $round_swaps
      puts [format "eco: setup round %d, %d paths under %.1f ps, worst %.1f ps, %d cells to SLVT" $round [llength $paths] $eco_setup_margin [get_property [lindex $paths 0] slack] $round_swaps]
      if {!$round_swaps} break
    }
    puts "eco: $swapped cells swapped to SLVT for setup"
    if {[info exists eco_coupling_factor]} {
      set_coupling_timing off
    }
    set before [master_names]
  }
}

# Repair hold
set hold_buffers 0
if {"hold" in $eco_steps} {
  set before [master_names]

  # Add each input class's own margin in both modes
  foreach {ports margin} $eco_hold_port_margins {
    foreach mode {func shift} {
      set_mode $mode
      add_hold_margin $ports $margin
    }
  }
  set_mode func
  unset_dont_use $eco_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}[expr {$eco_hold_missed_only ? "-hold_missed_only" : ""}]
  set_dont_use $eco_hold_cells
  set hold_buffers [note_changes $before eco_hold_repair]

  # Insert the listed buffers
  # The level's settings may name load pins that get one delay buffer each, with a reason.
  foreach {pin_name cell} $eco_hold_loads {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "eco: load pin $pin_name not found"
    }
    set load_inst [$block findInst [file dirname $pin_name]]
    set old_net [[$load_inst findITerm [file tail $pin_name]] getNet]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
    set db_inst [$block findInst [get_full_name $inst]]
    lappend added $db_inst
    lappend touched $old_net
    foreach iterm [$db_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
        lappend touched [$iterm getNet]
      }
    }
    puts "eco: [get_full_name $inst] ($cell) before $pin_name"
  }
}

# Split the scan enable nets that carry too many loads
# Timing repair may take buffers out of the scan enable tree and gather their loads on one
# net, over the tree's fanout. Each such net gets buffers that take its loads in groups by
# location.
set enable_buffers 0
if {"outputs" in $eco_steps} {
  set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {[llength $loads] <= $scan_enable_fanout} continue
      set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
      set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lmap item [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $item 0}]
        set buffer [odb::dbInst_create $block $enable_master eco_enable_buffer$enable_buffers]
        set branch [odb::dbNet_create $block eco_enable_net$enable_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set xs {}
        set ys {}
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
          $iterm disconnect
          $iterm connect $branch
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend touched $branch
        incr enable_buffers
      }
      lappend touched $net
      puts "eco: scan enable net [$net getName] with [llength $loads] loads split into $groups"
    }
    set frontier $next
  }
  global_connect
}

# Drive the outputs from buffers
# A delay cell that the hold repair leaves as an output's driver gives the port a slow edge,
# which switching neighbours outside the level push far (run record Crosstalk). This step
# runs in a session of its own with both corners, after the hold repair, and gives each such
# output the level's output buffer behind the delay cell. An output whose setup the buffer
# leaves under the level's margin at any scene keeps its delay cell as driver, since the
# setup budget of a link output leaves little room, and the margin covers what the buffer's
# routed wires add to this session's reading.
set output_buffers 0
if {"outputs" in $eco_steps} {
  set buffer_master [[ord::get_db] findMaster $eco_output_buffer]
  set candidates {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [lsearch -exact $eco_hold_cells [[[$driver getInst] getMaster] getName]] < 0} continue
    set inner [odb::dbNet_create $block eco_output_net$output_buffers]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $buffer_master eco_output_buffer$output_buffers]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend candidates [list [$bterm getName] $driver $net $inner $buffer]
    incr output_buffers
  }

  # Take back the buffers that break setup
  set kept 0
  foreach candidate $candidates {
    lassign $candidate port driver net inner buffer
    set path [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
    if {$path eq ""} {
      error "eco: no setup path to output $port"
    }
    set slack [get_property $path slack]
    if {$slack < $eco_output_setup_margin} {
      odb::dbInst_destroy $buffer
      $driver disconnect
      $driver connect $net
      odb::dbNet_destroy $inner
      puts [format "eco: output %s keeps its delay cell as driver, setup %.1f ps with a buffer" $port $slack]
      continue
    }
    lappend added $buffer
    lappend touched $net $inner
    incr kept
  }
  puts "eco: [llength $candidates] outputs driven by delay cells, $kept given buffers"
  set output_buffers $kept
  global_connect
}
puts "eco: $slew_buffers slew and $hold_buffers hold buffers on the extracted wires, $output_buffers output buffers, $resized cells resized"
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: [llength $added] buffers, [llength [lsort -unique $touched]] nets routed again, router violations $violations, antenna violations $antenna_violations"
if {$violations > 0 || $antenna_violations > 0} {
  error "eco: $violations router and $antenna_violations antenna violations, see $build/eco_drc.rpt"
}

# Save the checkpoint
write_db $build/$eco_output.odb

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $eco_output $build
set file [open $build/$eco_output.summary a]
puts $file "eco buffers [llength $added] violations $violations antenna $antenna_violations"
close $file
