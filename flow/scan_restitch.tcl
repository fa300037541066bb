# Scan chain order on the built clock tree

set block [ord::get_db_block]
set db [ord::get_db]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc origin_of {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre_of [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find each scan flop's domain and leaf
# The walk starts at the register tree's root and at each divided clock mux, and goes
# through the tree's buffers and clock gates to the flops' clock pins. Each chain then keeps
# its flops and ports, and runs domain by domain and, within a domain, leaf by leaf, so that
# a hop joins flops of nearly equal clock arrival.
proc walk_tree {net domain} {
  global flop_domain flop_leaf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flop_domain $inst $domain
      dict set flop_leaf $inst [$net getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      walk_tree [[output_of $inst] getNet] $domain
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      walk_tree [[$inst findITerm GCLK] getNet] $domain
    }
  }
}
set flop_domain {}
set flop_leaf {}
walk_tree $register_net core
foreach inst [$block getInsts] {
  foreach pattern $clock_mux_cells {
    if {[string match $pattern [$inst getName]]} {
      walk_tree [[output_of $inst] getNet] [expr {[string match *half* [$inst getName]] ? "half" : "update"}]
    }
  }
}
puts "scan order: [dict size $flop_domain] scan flops on the tree"

# Read each scan flop's clock arrival
# A level that sets scan_order_tolerance orders its chains by the latest arrival at the slow
# corner, on the placement estimate, which the floorplan and scan check reads again.
set flop_arrival {}
if {[info exists scan_order_tolerance]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach flop [dict keys $flop_domain] {
    dict set flop_arrival $flop [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  }
  puts "scan order: clock arrivals of [dict size $flop_arrival] scan flops read"
}

# Trace one chain back from its scan output
# Buffers next to the ports stay. The chain's new last flop takes over the first pin back
# from the scan output whose net serves the scan output alone, so that a buffer that also
# drives functional loads keeps its driver. Buffers between two flops of the chain are
# taken out.
proc trace_own_chain {index} {
  global block
  set tail_pin [$block findBTerm "scan_out\[$index\]"]
  set net [$tail_pin getNet]
  set driver [driver_of $net]
  set dedicated 1
  set end_latch ""
  while {$driver ne "NULL" && ([regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [string match scan_lockup_* [[$driver getInst] getName]])} {
    if {[string match scan_lockup_* [[$driver getInst] getName]]} {
      set end_latch [$driver getInst]
      set tail_pin [$end_latch findITerm D]
      set net [$tail_pin getNet]
      set driver [driver_of $net]
      continue
    }
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set sinks [expr {$sinks + [llength [$net getBTerms]]}]
    if {$sinks != 1} {
      set dedicated 0
    }
    if {$dedicated} {
      set tail_pin [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set flops {}
  set between {}
  while {1} {
    set flop [$driver getInst]
    lappend flops $flop
    set head_net [[$flop findITerm SI] getNet]
    set net $head_net
    set driver [driver_of $net]
    set buffers {}
    set inversions 0
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
      incr inversions [string match INV* [[[$driver getInst] getMaster] getName]]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
    if {$inversions % 2} {
      error "scan order: chain $index inverts between flops at [[lindex $buffers 0] getName]"
    }
    if {$driver eq "NULL"} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
        error "scan order: chain $index starts at net [$net getName], not at scan_in\[$index\]"
      }
      return [list [lreverse $flops] $head_net $tail_pin $between $end_latch]
    }
    if {![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      error "scan order: chain $index passes [[$driver getInst] getName]"
    }
    lappend between {*}$buffers
  }
}

# Order items from later to earlier clock arrival
# The next item is the nearest one that arrives no later than the last so far, within the
# tolerance, so that the hop needs no hold delay. Where none is left within the level's reach
# beyond the nearest item, the nearest follows.
# An item is a leaf (x, y, flops, latest arrival) or a flop (x, y, members, first arrival,
# last arrival). A leaf starts at the nearest of its flops within the tolerance of its latest.
proc arrival_order {items start last kind} {
  global scan_order_tolerance scan_order_reach
  set ordered {}
  lassign $start x y
  while {[llength $items]} {
    set best ""
    set best_distance ""
    set fallback ""
    set fallback_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$last eq "" || [lindex $item 3] <= $last + $scan_order_tolerance} {
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$fallback_distance eq "" || $distance < $fallback_distance} {
        set fallback $index
        set fallback_distance $distance
      }
      incr index
    }
    if {$best eq "" || $best_distance > $fallback_distance + $scan_order_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
      set best $fallback
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if {$kind eq "leaf"} {
      set flops [lindex $item 2]
      set latest [lindex $item 3]
      set late [lmap flop $flops {expr {[lindex $flop 3] >= $latest - $scan_order_tolerance ? $flop : [continue]}}]
      set first [lindex [nearest_order $late [list $x $y]] 0]
      set rest [lreplace $flops [lsearch -exact $flops $first] [lsearch -exact $flops $first]]
      set flops [list $first {*}[arrival_order $rest [lrange $first 0 1] [lindex $first 4] flop]]
      lappend ordered {*}$flops
      lassign [lindex $flops end] x y
      set last [lindex $flops end 4]
    } else {
      lappend ordered $item
      lassign $item x y
      set last [lindex $item 4]
    }
  }
  return $ordered
}

# Order a list of items by nearest neighbour from a point
proc nearest_order {items start} {
  set ordered {}
  lassign $start x y
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item x y
  }
  return $ordered
}

set latch_master [$db findMaster $scan_lockup_latch]
set latches 0
set removed 0
set report [open $::env(BUILD_DIR)/scan_order.txt w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set traced [trace_own_chain $index]
  if {![llength $traced]} continue
  lassign $traced flops head_net tail_pin between end_latch

  # Take out the buffers between flops
  # Inverter pairs that repair put between two flops go once the chain no longer needs them.
  set inverters [lmap cell $between {expr {[string match INV* [[$cell getMaster] getName]] ? $cell : [continue]}}]
  set between [lmap cell $between {expr {[string match INV* [[$cell getMaster] getName]] ? [continue] : $cell}}]
  foreach buffer $between {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[output_of $buffer] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
  }

  # Group the flops, a synchronizer's two stages as one item
  set seconds {}
  foreach flop $flops {
    if {[regexp {^(.*_sync\.)first(.*)$} [$flop getName] -> prefix suffix]} {
      lappend seconds [$block findInst ${prefix}q$suffix]
    }
  }
  set groups {}
  foreach flop $flops {
    if {$flop in $seconds} continue
    if {![dict exists $flop_domain $flop]} {
      error "scan order: [$flop getName] is on no clock tree branch"
    }
    set members [list $flop]
    if {[regexp {^(.*_sync\.)first(.*)$} [$flop getName] -> prefix suffix]} {
      lappend members [$block findInst ${prefix}q$suffix]
    }
    set item [list {*}[centre_of $flop] $members]
    if {[dict size $flop_arrival]} {
      lappend item [dict get $flop_arrival $flop] [dict get $flop_arrival [lindex $members end]]
    }
    dict lappend groups [list [dict get $flop_domain $flop] [dict get $flop_leaf $flop]] $item
  }

  # Order the domains, then the leaves of each domain, then each leaf's flops
  set point [origin_of $head_net]
  set order {}
  foreach domain {core half update} {
    set leaves {}
    dict for {key items} $groups {
      if {[lindex $key 0] ne $domain} continue
      set xs [lmap item $items {lindex $item 0}]
      set ys [lmap item $items {lindex $item 1}]
      lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $items]
    }
    if {[dict size $flop_arrival]} {
      set leaves [lmap leaf $leaves {list {*}$leaf [tcl::mathfunc::max {*}[lmap item [lindex $leaf 2] {lindex $item 3}]]}]
      foreach item [arrival_order $leaves $point "" leaf] {
        lappend order {*}[lindex $item 2]
        set point [lrange $item 0 1]
      }
      continue
    }
    foreach leaf [nearest_order $leaves $point] {
      foreach item [nearest_order [lindex $leaf 2] $point] {
        lappend order {*}[lindex $item 2]
        set point [lrange $item 0 1]
      }
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $index has [llength $flops] flops but [llength $order] were ordered"
  }

  # Connect the scan inputs in the new order
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  set previous_flop ""
  foreach flop $order {
    if {$previous_flop ne "" && [dict get $flop_domain $previous_flop] ne [dict get $flop_domain $flop]} {
      set latch [odb::dbInst_create $block $latch_master "scan_domain_lockup_${index}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_domain_lockup_${index}_${latches}_out"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[centre_of $previous_flop]
      $latch setPlacementStatus PLACED
      incr latches
      puts "scan order: chain $index passes from [dict get $flop_domain $previous_flop] to [dict get $flop_domain $flop] through [$latch getName]"
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }
  if {[string match *_sync.first* [[lindex $order end] getName]]} {
    error "scan order: chain $index ends on synchronizer stage [[lindex $order end] getName]"
  }
  if {$end_latch ne ""} {
    $end_latch setDoNotTouch 0
  }
  $tail_pin disconnect
  $tail_pin connect $previous

  # Take out the inverters that drive nothing now
  set swept 1
  while {$swept} {
    set swept 0
    foreach inverter $inverters {
      if {$inverter eq ""} continue
      set output_net [[output_of $inverter] getNet]
      if {[llength [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] || [llength [$output_net getBTerms]]} continue
      set inverters [lmap cell $inverters {expr {$cell eq $inverter ? [continue] : $cell}}]
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $output_net
      incr removed
      set swept 1
      break
    }
  }

  # Clock the chain's closing lockup latch from its new last flop, and move it there
  # Left where it stood, its clock pin hung at the end of a long leaf wire.
  if {$end_latch ne ""} {
    [$end_latch findITerm CLK] disconnect
    [$end_latch findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
    $end_latch setLocation {*}[centre_of [lindex $order end]]
    $end_latch setPlacementStatus PLACED
    $end_latch setDoNotTouch 1
  }
  set leaf_changes 0
  foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[dict get $flop_leaf $flop] ne [dict get $flop_leaf $next]} {
      incr leaf_changes
    }
  }
  puts "scan order: chain $index has [llength $order] flops, [expr {[llength $order] - 1 - $leaf_changes}] hops within a leaf and $leaf_changes between leaves"
  if {[dict size $flop_arrival]} {
    set rising 0
    set wire 0
    foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
      lassign [centre_of $flop] x0 y0
      lassign [centre_of $next] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[dict get $flop_domain $flop] eq [dict get $flop_domain $next]
          && [dict get $flop_arrival $next] > [dict get $flop_arrival $flop] + $scan_order_tolerance} {
        incr rising
      }
    }
    puts [format "scan order: chain %d has %d hops to a later clock by over %.1f ps, %.0f um from flop to flop" $index $rising $scan_order_tolerance [expr {$wire / double([$block getDbUnitsPerMicron])}]]
  }
  puts $report "$index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan order: $latches lockup latches between domains, $removed buffers taken out of the chains"
global_connect
detailed_placement
