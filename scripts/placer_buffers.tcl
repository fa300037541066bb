# Global placement buffers by net

source flow/corners.tcl
set level $::env(DESIGN)
foreach variable {DATABASE REPORT} {
  if {![info exists ::env($variable)]} {
    error "placer buffers: $variable is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  error "placer buffers: $::env(DATABASE) can't be read"
}

# Read the placed level and time it on the placement estimate
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Find the placer's buffers
# Port buffering runs after global placement and takes numbers from the same count, so a
# rebuffer numbered below the first port buffer is the placer's.
set first_port ""
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)([0-9]+)$} [$inst getName] -> kind number]} {
    if {$first_port eq "" || $number < $first_port} {
      set first_port $number
    }
  }
}
if {$first_port eq ""} {
  error "placer buffers: no port buffer in $::env(DATABASE)"
}
set placer [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer([0-9]+)$} [$inst getName] -> number] && $number < $first_port} {
    dict set placer $inst 1
  }
}
puts "placer buffers: [dict size $placer] placer buffers below port buffer $first_port"

# Name the kind of a pin
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq "lpm_partition"} {
    regexp {^([a-z]+_(rst_n|phase|en|mode|in|out|key|res)|[a-z]+)} $pin prefix
    return "partition:$prefix"
  }
  if {[$master isBlock]} { return bank }
  if {[regexp {^input[0-9]+$} $name]} { return "port" }
  if {[regexp {^output[0-9]+$} $name]} { return "port" }
  if {[string match scan_enable_buffer* $name]} { return "scan enable" }
  if {[$master isSequential]} {
    return [expr {$pin eq "CLK" ? "clock pin" : "register"}]
  }
  return logic
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Gather each tree of placer buffers from its root driver
set trees [dict create]
set unknown {}
dict for {inst _} $placer {
  set net [input_net $inst]
  set guard 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [dict exists $placer [[$net getFirstOutput] getInst]] && [incr guard] < 100} {
    set net [input_net [[$net getFirstOutput] getInst]]
  }
  if {$net eq "NULL"} {
    lappend unknown "[$inst getName] (no input net)"
    continue
  }
  dict lappend trees $net $inst
}

# Class each tree
set rows [dict create]
set tree_lines {}
foreach root [dict keys $trees] {
  set members [dict get $trees $root]
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_kind [pin_kind $driver]
    set points [list [location $driver]]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {[llength [$root getBTerms]]} {
    set driver_kind port
    set points [list [location [lindex [$root getBTerms] 0]]]
    set driver_name [[lindex [$root getBTerms] 0] getName]
  } else {
    lappend unknown "[$root getName] (tree root without a driver)"
    continue
  }
  set load_kinds {}
  set fanout 0
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend load_kinds port
        lappend points [location $bterm]
        incr fanout
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $placer [$iterm getInst]]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
        continue
      }
      lappend load_kinds [pin_kind $iterm]
      lappend points [location $iterm]
      incr fanout
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]

  # Name the net by its function
  set name [$root getName]
  if {[$root getSigType] eq "CLOCK" || "clock pin" in $load_kinds} {
    set function clock
  } elseif {"scan enable" in $load_kinds || [string match *scan_en* $name]} {
    set function "scan enable"
  } elseif {[regexp {rst} $name] || [lsearch -glob $load_kinds *rst_n] >= 0} {
    set function reset
  } else {
    set function data
  }
  set load_kinds [lsort -unique $load_kinds]
  set loads [expr {[llength $load_kinds] > 2 ? "[lindex $load_kinds 0] and [expr {[llength $load_kinds] - 1}] more" : [join $load_kinds ","]}]

  # Read the slack at the root driver
  set slack ""
  if {$driver ne "NULL"} {
    set slack [get_property [get_pins $driver_name] slack_max]
  }
  set length_bin [expr {$hpwl < 100 ? "<100" : ($hpwl < 200 ? "100-200" : ($hpwl < 400 ? "200-400" : ">=400"))}]
  set fanout_bin [expr {$fanout == 1 ? "1" : ($fanout <= 8 ? "2-8" : ($fanout <= 32 ? "9-32" : ">32"))}]
  set row [list $function $driver_kind $loads]
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create tree_count 0 buffer_count 0 lengths {} fanouts {} slacks {}]
  }
  dict with rows $row {
    incr tree_count
    incr buffer_count [llength $members]
    lappend lengths $hpwl
    lappend fanouts $fanout
    if {$slack ne "" && [string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  lappend tree_lines [format "%s %d %d %.1f %s %s %s" $driver_name [llength $members] $fanout $hpwl $slack [string map {" " _} $function] [string map {" " _} "$driver_kind>$loads"]]
}

# Write the report
proc median {values} {
  if {[llength $values] == 0} { return - }
  set sorted [lsort -real $values]
  format %.0f [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc share_over {values limit} {
  if {[llength $values] == 0} { return - }
  set count 0
  foreach value $values {
    if {$value >= $limit} { incr count }
  }
  format %d [expr {round(100.0 * $count / [llength $values])}]
}
set lines [list "Global placement buffers of $level by net" "Database $::env(DATABASE)" ""]
lappend lines "Length is the half-perimeter of the root driver and the final loads as placed (um). Slack is the setup slack at the root driver on the placement estimate (ps)."
set format "%-11s %-24s %-40s %6s %7s %7s %6s %6s %6s %7s %7s"
lappend lines [format $format function driver loads trees buffers length len200 fanout fo>32 slack "sl>100"]
set total 0
foreach row [lsort [dict keys $rows]] {
  set entry [dict get $rows $row]
  lassign $row function driver_kind loads
  lappend lines [format $format $function $driver_kind $loads [dict get $entry tree_count] [dict get $entry buffer_count] \
    [median [dict get $entry lengths]] [share_over [dict get $entry lengths] 200]% [median [dict get $entry fanouts]] \
    [share_over [dict get $entry fanouts] 33]% [median [dict get $entry slacks]] [share_over [dict get $entry slacks] 100]%]
  incr total [dict get $entry buffer_count]
}
lappend lines "" "buffers classed $total of [dict size $placer] in [dict size $trees] trees"
if {[llength $unknown]} {
  lappend lines "" "Buffers that fit no class: [llength $unknown]" {*}[lrange $unknown 0 49]
}
set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
set file [open [file rootname $::env(REPORT)].trees.txt w]
puts $file "# root_driver buffers fanout length slack function driver>loads"
puts $file [join $tree_lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $unknown] || $total != [dict size $placer]} {
  puts "placer buffers: [llength $unknown] buffers fit no class"
  exit 1
}
puts "placer buffers: report written to $::env(REPORT)"
