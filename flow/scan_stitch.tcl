# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the chains that this level stitches
# A scan input that already reaches a pin inside the level belongs to a partition's chain.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "no scan input is free for a chain"
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Pair each synchronizer's stages
# The second stage follows its first stage directly, so that no chain ends on a first stage
# and a first stage feeds nothing but its second stage.
set second_stages {}
set pairs {}
foreach flop $flops {
  if {[regexp {^(.*_sync\.)first(.*)$} [$flop getName] -> prefix suffix]} {
    set second [$block findInst ${prefix}q$suffix]
    if {$second eq "NULL" || ![string match SDFH* [[$second getMaster] getName]]} {
      error "synchronizer stage [$flop getName] has no second scan stage ${prefix}q$suffix"
    }
    dict set pairs $flop $second
    lappend second_stages $second
  }
}

# Locate each flop or synchronizer pair
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set items {}
foreach flop $flops {
  if {$flop in $second_stages} continue
  set members [list $flop]
  if {[dict exists $pairs $flop]} {
    lappend members [dict get $pairs $flop]
  }
  lappend items [list {*}[centre [$flop getBBox]] $members]
}

# Find the edge of a port
proc edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}
proc port_centre {name} {
  global block
  centre [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
}

# Choose the direction of the chains
# Chains whose ports share an edge run away from it and come back. Chains with ports on
# opposite edges run from one to the other. The run axis is 0 for x and 1 for y.
set first_chain [lindex $chains 0]
set in_edge [edge [$block findBTerm "scan_in\[$first_chain\]"]]
set out_edge [edge [$block findBTerm "scan_out\[$first_chain\]"]]
set run_axis [expr {$in_edge in {south north} ? 1 : 0}]
set cross_axis [expr {1 - $run_axis}]
set outward [expr {$in_edge in {south west} ? 1 : -1}]
set return_trip [expr {$in_edge eq $out_edge}]
puts "scan stitch: [llength $flops] scan flops in [llength $chains] chains, ports on the $in_edge and $out_edge edges"

# Split the flops into strips across the run
# Strips hold equal counts, a synchronizer pair counting two, and go to the chains in the
# order of their ports.
set items [lsort -integer -index $cross_axis $items]
set total [llength [concat {*}[lmap item $items {lindex $item 2}]]]
set strips [lrepeat [llength $chains] {}]
set count 0
foreach item $items {
  set strip [expr {min([llength $chains] - 1, $count * [llength $chains] / $total)}]
  lset strips $strip [concat [lindex $strips $strip] [list $item]]
  incr count [llength [lindex $item 2]]
}
set chains [lsort -integer -command {apply {{a b} {
  global cross_axis
  expr {[lindex [port_centre "scan_in\[$a\]"] $cross_axis] - [lindex [port_centre "scan_in\[$b\]"] $cross_axis]}
}}} $chains]

# Order a strip in bands across the run, alternating within each band
proc serpentine {items direction} {
  global run_axis cross_axis units scan_band
  set band [expr {$scan_band * $units}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(floor($direction * [lindex $item $run_axis] / $band))}] $item
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index $cross_axis [dict get $bands $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Take a scan output's tie cell and buffers away
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Stitch each chain
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach chain $chains strip $strips {

  # Order the strip
  if {$return_trip} {
    set in_cross [lindex [port_centre "scan_in\[$chain\]"] $cross_axis]
    set half [expr {[llength $strip] / 2}]
    set near [lrange $strip 0 [expr {$half - 1}]]
    set far [lrange $strip $half end]
    set near_mean [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item $cross_axis}]] / double([llength $near])}]
    set far_mean [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item $cross_axis}]] / double([llength $far])}]
    if {abs($far_mean - $in_cross) < abs($near_mean - $in_cross)} {
      lassign [list $far $near] near far
    }
    set ordered [concat [serpentine $near $outward] [serpentine $far [expr {-$outward}]]]
  } else {
    set ordered [serpentine $strip $outward]
  }
  set order [concat {*}[lmap item $ordered {lindex $item 2}]]

  # Connect the scan inputs in order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set last [lindex $order end]
  if {[string match *_sync.first* [$last getName]]} {
    error "chain $chain ends on synchronizer stage [$last getName]"
  }

  # End in a lockup latch where the chain leaves the level
  # The latch opens while the clock is low, so the next level's first flop gets half a scan
  # period of hold margin against this level's last one.
  if {$scan_lockup_cell ne ""} {
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[centre [$last getBBox]]
    $latch setPlacementStatus PLACED
    $latch setDoNotTouch 1
  }

  # Drive the scan output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unloaded $tied

  puts "scan stitch: chain $chain has [llength $order] flops from [[lindex $order 0] getName] to [$last getName]"
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [$last getName]"
}
close $report

# Take away the placer's buffering of the scan enable
# The timing-driven placer buffers the enable by its own fanout, so its tree is replaced.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
set tree_cells {}
set frontier [list [list $enable_net 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier next]
  lassign $next net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      lappend tree_cells $inst
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master_name]}]]
    } elseif {$inversions % 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $tree_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan stitch: [llength $tree_cells] placer buffers taken off the scan enable, [llength $loads] loads"

# Buffer the scan enable by location
# Groups of loads are halved across their longer side until each fits the fanout, and each
# group gets a buffer at its centre. The buffers' inputs are grouped again the same way.
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set located [lmap pin $pins {list {*}[centre [$pin getBBox]] $pin}]
  set xs [lmap item $located {lindex $item 0}]
  set ys [lmap item $located {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $located] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_location [lrange $sorted $half end] $limit]
}
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set inputs {}
  set index 0
  foreach group [split_by_location $loads $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [centre [$pin getBBox]] x y
      lappend xs $x
      lappend ys $y
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend inputs [$buffer findITerm A]
    incr index
  }
  puts "scan stitch: scan enable level $level has $index buffers"
  set loads $inputs
  incr level
}
