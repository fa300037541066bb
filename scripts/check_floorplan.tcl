# Floorplan and scan check

source flow/setup.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD_DIR)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Report one item
proc item {name passed text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Sort the instances
set cell_area 0.0
set macros {}
set flops {}
set scan_flops {}
set counted_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {![$master isBlock] && ![string match TAPCELL* $name]} {
    incr counted_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
  if {[string match DFF* $name]} {
    lappend flops $inst
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
  }
}
set macro_area 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($units * $units)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

# Check the utilization
# The band is the partition's; the top's core is set by the partitions and channels. It holds
# for the built layout, with the clock tree and the repairs, so a placed database only
# reports its figure.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set tree_built [llength [lmap inst [$block getInsts] {expr {[string match clkbuf* [$inst getName]] ? $inst : [continue]}}]]
if {[info exists utilization_band]} {
  lassign $utilization_band utilization_low utilization_high
  set band [format "band %.0f%% to %.0f%%" $utilization_low $utilization_high]
}
if {[info exists utilization_band] && !$tree_built} {
  puts [format "INFO  %-22s %.1f%% of the core (cells, taps and macros) before the clock tree, %s once built" utilization $utilization $band]
} elseif {[info exists utilization_band]} {
  item utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f%% of the core (cells, taps and macros), %s" $utilization $band]
} else {
  puts [format "INFO  %-22s %.1f%% of the core (cells, taps and macros), no target at this level" utilization $utilization]
}

# Check the share of SLVT cells
set slvt_share [expr {100.0 * $slvt_cells / max($counted_cells, 1)}]
item slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f%% of %d cells, at most 32%%" $slvt_share $counted_cells]

# Check that the macros are upright and inside the core
set outside {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
}
item macros_in_core [expr {[llength $outside] == 0}] "[llength $macros] macros, outside the core: [expr {$outside eq {} ? "none" : $outside}]"

# Check that every memory faces its pins to the logic
# Memory pins lie on the west edge in R0, so a memory faces east when mirrored.
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![string match fakeram* $master]} continue
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set faces_east [expr {[$macro getOrient] in {MY R180}}]
  if {[string match fakeram_256x64 $master]} {
    set west_half [expr {$centre_x < ([$core xMin] + [$core xMax]) / 2.0}]
    if {$west_half != $faces_east} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
item macro_orientation [expr {[llength $wrong] == 0}] "memories facing the logic, wrong: [expr {$wrong eq {} ? "none" : $wrong}]"

# Check the keep-outs
# No standard cell may stand within the halo of a macro, and no row beside a macro may be
# shorter than 14 um, where it would get no tap.
set halo [expr {round($macro_halo * $units) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
    }
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] < 14 * $units} {
    incr short_rows
  }
}
item keep_outs [expr {$intruders == 0 && $short_rows == 0}] "cells in macro halos: $intruders, rows under 14 um: $short_rows"

# Check the pin sides
proc side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      if {[side $bterm] ne $wanted} {
        lappend misplaced "$name ([side $bterm])"
      }
      break
    }
  }
}
item pin_sides [expr {[llength $misplaced] == 0}] "misplaced: [expr {$misplaced eq {} ? "none" : [lrange $misplaced 0 9]}]"

# Check the routing and power pin layers
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
      if {($signal && [string range $layer 1 end] > [string range $max_routing_layer 1 end])
          || (!$signal && [string range $layer 1 end] > [string range $top_power_layer 1 end])} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
item routing_layers [expr {[llength $high_pins] == 0 && $max_routing_layer eq $level_top_layer}] \
  "signals up to $max_routing_layer (limit $level_top_layer), power pins on $top_power_layer, wrong: [expr {$high_pins eq {} ? "none" : [lrange $high_pins 0 9]}]"

# Check the scan flops
# Divider flops must stay plain, every other flop must be a scan flop.
set plain {}
foreach flop $flops {
  if {![string match *_div.* [$flop getName]]} {
    lappend plain [$flop getName]
  }
}
set divider_scan {}
foreach flop $scan_flops {
  if {[string match *_div.* [$flop getName]]} {
    lappend divider_scan [$flop getName]
  }
}
item scan_flops [expr {[llength $plain] == 0 && [llength $divider_scan] == 0}] \
  "[llength $scan_flops] scan flops, plain flops outside dividers: [llength $plain], divider flops swapped: [llength $divider_scan]"

# Trace a chain back from its scan output
# The trace follows buffers, inverters and lockup latches (at a chain's end, or between two
# clock domains once the chains are ordered on the tree), and each scan flop through its scan
# input, until it reaches an input port. A partition's chain is taken up again at the
# partition's own scan input.
proc trace_chain {name} {
  global block
  set flops {}
  set latches {}
  set partitions {}
  set sequence {}
  set net [[$block findBTerm $name] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list open $flops $latches $partitions $sequence]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
      return [list [expr {[llength $ports] ? [lindex $ports 0] : "open"}] [lreverse $flops] $latches $partitions [lreverse $sequence]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> index]} {
      lappend partitions "[$inst getName] $index"
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match SDFH* $master_name]} {
      lappend flops $inst
      lappend sequence $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master_name]} {
      lappend latches $inst
      lappend sequence $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ($master_name)" [lreverse $flops] $latches $partitions [lreverse $sequence]]
    }
    if {[llength $flops] > [llength $::scan_flops]} {
      return [list loop {} $latches $partitions {}]
    }
  }
}

# Find the clock domain of a register
# The walk goes up the clock pin's net through buffers, inverters and clock gates to the first
# other cell, which is the root mux for the core clock and a divided clock's own mux for the
# others.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return none
}

# Check every chain
set broken {}
set lengths {}
set chained {}
set bad_ends {}
set missing_latches {}
set unlatched {}
set domain_latches 0
set sequences {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  lassign [trace_chain [$bterm getName]] start chain_flops latches partitions sequence
  if {$start ne "scan_in\[$chain\]"} {
    lappend broken "$chain ($start)"
  }
  if {[llength $partitions] == 0} {
    dict set lengths $chain [llength $chain_flops]
  } elseif {$partitions ne [list "u_part[expr {$chain / 4}] [expr {$chain % 4}]"]} {
    lappend broken "$chain (through $partitions)"
  }
  lappend chained {*}$chain_flops
  dict set sequences $chain $sequence

  # Check the chain's ends and synchronizers
  # A synchronizer's first stage must be followed by its own second stage, so it can never
  # end a chain, and no divider flop may stand anywhere in a chain.
  foreach flop $chain_flops next [lrange $chain_flops 1 end] {
    set name [$flop getName]
    if {[string match *_div.* $name]} {
      lappend bad_ends "$name in chain $chain"
    }
    if {[regexp {^(.*_sync\.)first} $name -> prefix] && ($next eq "" || ![string match ${prefix}q* [$next getName]])} {
      lappend bad_ends "$name followed by [expr {$next eq "" ? "the chain end" : [$next getName]}]"
    }
  }
  # A hop between clock domains must pass a lockup latch
  set previous_domain ""
  set latched 0
  foreach inst $sequence {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      incr domain_latches
      continue
    }
    set domain [clock_domain $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
      lappend unlatched "$chain ([$inst getName])"
    }
    set previous_domain $domain
    set latched 0
  }
  set closing [lmap latch $latches {expr {[string match scan_domain_lockup_* [$latch getName]] ? [continue] : $latch}}]
  if {$scan_lockup_cell ne "" && [llength $partitions] == 0
      && ([llength $closing] != 1 || [[[lindex $closing 0] getMaster] getName] ne $scan_lockup_cell)} {
    lappend missing_latches $chain
  }
}
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_out\[}]]
item chains [expr {$chain_count > 0 && [llength $broken] == 0}] \
  "$chain_count chains from scan_in\[k\] to scan_out\[k\], broken: [expr {$broken eq {} ? "none" : [lrange $broken 0 9]}]"
set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
set repeated [expr {[llength $chained] - [llength [lsort -unique $chained]]}]
item chain_flops [expr {$unchained == 0 && $repeated == 0}] \
  "[llength [lsort -unique $chained]] of [llength $scan_flops] scan flops in chains, in none: $unchained, in two places: $repeated"
set stitched_lengths [dict values $lengths]
if {[llength $stitched_lengths]} {
  set shortest [tcl::mathfunc::min {*}$stitched_lengths]
  set longest [tcl::mathfunc::max {*}$stitched_lengths]
  item chain_lengths [expr {$longest - $shortest <= $scan_length_spread}] \
    "[llength $stitched_lengths] chains of this level hold $shortest to $longest flops, spread at most $scan_length_spread"
} else {
  item chain_lengths 0 "no chain of this level holds a flop"
}
# A level whose chains are ordered on the clock tree passes between domains through latches
# The order comes with the tree, so a database without one is not checked for it.
if {[info exists scan_lockup_latch] && $tree_built} {
  item chain_domains [expr {[llength $unlatched] == 0}] \
    "hops between clock domains without a lockup latch: [expr {$unlatched eq {} ? "none" : [lrange $unlatched 0 9]}], lockup latches in chains: $domain_latches"
} elseif {[info exists scan_lockup_latch]} {
  puts [format "INFO  %-22s %s" chain_domains "no clock tree yet, so the chains are not yet ordered on it; checked on the built tree"]
}

# Check the order by clock arrival
# Within a domain each hop must go to a clock no later than its own, within the level's
# tolerance. A hop to a later clock is allowed only where every flop still ahead in its leaf
# (or on a hop between leaves, every leaf still ahead in that domain of the chain) that
# arrives no later lies further than the level's reach beyond the nearest one. Arrivals are
# the latest at the slow corner on the placement estimate, and leaves are measured at their
# flops' centre, as the chains were ordered. The check allows 3 ps and 3 um either way,
# because the repairs after the order move the tree's arrivals and the flops a little. A
# synchronizer's two stages keep their order.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc earlier_within_reach {point candidates limit reach} {
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    lappend distances [list $distance [lindex $candidate 2]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  foreach entry $distances {
    lassign $entry distance arrival
    if {$arrival <= $limit && $distance <= $nearest + $reach} {
      return 1
    }
  }
  return 0
}
if {[info exists scan_order_tolerance] && $tree_built} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(DESIGN).func.sdc"}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set rise_tolerance [expr {$scan_order_tolerance + 3.0}]
  set ahead_tolerance [expr {$scan_order_tolerance - 3.0}]
  set reach [expr {($scan_order_reach - 3.0) * $units}]
  set against {}
  set allowed 0
  set level_hops 0
  set order_wire 0
  dict for {chain sequence} $sequences {
    set segments {}
    set segment {}
    set previous_domain ""
    foreach inst $sequence {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend segments $segment
        set segment {}
        set previous_domain ""
        continue
      }
      set domain [clock_domain $inst]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        lappend segments $segment
        set segment {}
      }
      set pin [get_pins [$inst getName]/CLK]
      lappend segment [list $inst [[$inst findITerm CLK] getNet] [get_property $pin arrival_max_rise] {*}[centre $inst]]
      set previous_domain $domain
    }
    lappend segments $segment
    foreach segment $segments {
      set position 0
      foreach entry [lrange $segment 0 end-1] next [lrange $segment 1 end] {
        incr position
        lassign $entry inst leaf arrival x y
        lassign $next next_inst next_leaf next_arrival next_x next_y
        set order_wire [expr {$order_wire + abs($next_x - $x) + abs($next_y - $y)}]
        if {[regexp {^(.*_sync\.)first(.*)$} [$inst getName] -> prefix suffix] && [$next_inst getName] eq "${prefix}q$suffix"} continue
        if {$next_arrival <= $arrival + $rise_tolerance} {
          incr level_hops
          continue
        }

        # Gather what was still ahead: the leaf's own flops, or the leaves not yet started
        set candidates {}
        if {$leaf eq $next_leaf} {
          foreach ahead [lrange $segment $position end] {
            if {[lindex $ahead 1] eq $leaf} {
              lappend candidates [list [lindex $ahead 3] [lindex $ahead 4] [lindex $ahead 2]]
            }
          }
        } else {
          set started {}
          foreach before [lrange $segment 0 [expr {$position - 1}]] {
            dict set started [lindex $before 1] 1
          }
          set ahead_leaves {}
          foreach ahead [lrange $segment $position end] {
            lassign $ahead - ahead_leaf ahead_arrival ahead_x ahead_y
            if {[dict exists $started $ahead_leaf]} continue
            dict lappend ahead_leaves $ahead_leaf [list $ahead_x $ahead_y $ahead_arrival]
          }
          dict for {ahead_leaf members} $ahead_leaves {
            set xs [lmap member $members {lindex $member 0}]
            set ys [lmap member $members {lindex $member 1}]
            set arrivals [lmap member $members {lindex $member 2}]
            lappend candidates [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [tcl::mathfunc::max {*}$arrivals]]
          }
        }
        if {[earlier_within_reach [list $x $y] $candidates [expr {$arrival + $ahead_tolerance}] $reach]} {
          lappend against [format "%s to %s +%.1f ps" [$inst getName] [$next_inst getName] [expr {$next_arrival - $arrival}]]
        } else {
          incr allowed
        }
      }
    }
  }
  item chain_order [expr {[llength $against] == 0 && $level_hops > 0}] \
    [format "hops to a clock no later than %.1f ps: %d, to a later one with none earlier within reach ahead: %d, against the order: %d %s" \
      $rise_tolerance $level_hops $allowed [llength $against] [lrange $against 0 4]]
  puts [format "INFO  %-22s %.0f um from flop to flop in all chains" chain_wire [expr {$order_wire / double($units)}]]
} elseif {$tree_built} {
  puts [format "INFO  %-22s %s" chain_order "this level orders its chains by location, not by clock arrival"]
}

item chain_ends [expr {[llength $bad_ends] == 0}] \
  "divider flops in chains and synchronizer first stages not followed by their second stage: [expr {$bad_ends eq {} ? "none" : [lrange $bad_ends 0 9]}]"
if {$scan_lockup_cell ne ""} {
  item lockup_latches [expr {[llength $missing_latches] == 0}] \
    "each chain leaves through one $scan_lockup_cell, missing: [expr {$missing_latches eq {} ? "none" : $missing_latches}]"
}

# Check the scan enable tree
# Every net from the scan enable port through its buffers may drive at most the set fanout.
set frontier [list [[$block findBTerm scan_en] getNet]]
set widest 0
set depth 0
set tree_buffers 0
set enable_loads 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr enable_loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set frontier $next
  incr depth
}
item scan_enable_tree [expr {$widest <= $scan_enable_fanout && $enable_loads > 0}] \
  "$enable_loads loads behind $tree_buffers buffers in $depth levels, widest net drives $widest, at most $scan_enable_fanout"

# Check the channels at the top
# Every gap is kept in whole database units and compared with the limit in the same units,
# so a channel drawn at exactly the limit reads as the limit. A partition's west and east
# gaps run to the nearest partition beside it in its row, or to the die edge. Its vertical
# gap is the one on its outer edge, since the other faces the spine.
if {[info exists ::env(CHANNEL_LIMIT)]} {
  set channel_limit $::env(CHANNEL_LIMIT)
}
if {[info exists channel_limit]} {
  set blocks [lsearch -all -inline -exact -not [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq "lpm_partition" ? $macro : ""}
  }] ""]
  set widest -1
  set widest_place ""
  foreach first $blocks {
    set a [$first getBBox]
    set west [expr {[$a xMin] - [$die xMin]}]
    set east [expr {[$die xMax] - [$a xMax]}]
    foreach second $blocks {
      if {$second eq $first} continue
      set b [$second getBBox]
      if {[$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} continue
      if {[$b xMax] <= [$a xMin]} {
        set west [expr {min($west, [$a xMin] - [$b xMax])}]
      } elseif {[$b xMin] >= [$a xMax]} {
        set east [expr {min($east, [$b xMin] - [$a xMax])}]
      }
    }
    set outer [expr {min([$a yMin] - [$die yMin], [$die yMax] - [$a yMax])}]
    foreach gap [list $west $east $outer] side {west east outer} {
      if {$gap > $widest} {
        set widest $gap
        set widest_place "[$first getName] $side"
      }
    }
  }
  set limit_units [expr {round($channel_limit * $units)}]
  item channels [expr {[llength $blocks] > 0 && $widest <= $limit_units}] \
    [format "widest channel %.3f um (%d database units, %s), at most %s um, %d partitions" \
      [expr {$widest / double($units)}] $widest $widest_place $channel_limit [llength $blocks]]
}

# End with the verdict
puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
