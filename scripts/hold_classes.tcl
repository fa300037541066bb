# Hold cells by class

source flow/corners.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/settings/$::env(DESIGN).backend.tcl
set level $::env(DESIGN)
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : $eco_hold_margin}]

# Check the inputs
set hold_pattern {^(hold|eco_hold(_repair)?)[0-9]+$}
foreach variable {DATABASE REPORT} {
  if {![info exists ::env($variable)]} {
    error "hold classes: $variable is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  error "hold classes: $::env(DATABASE) can't be read"
}

# List the hold cells of an earlier checkpoint
# The layout tool holds one database a session, so the clock tree checkpoint's hold cells are
# listed by a session of their own, which ends here.
if {[info exists ::env(LIST_ONLY)]} {
  read_db $::env(DATABASE)
  set names [lmap inst [[ord::get_db_block] getInsts] {expr {[regexp $hold_pattern [$inst getName]] ? [$inst getName] : [continue]}}]
  set file [open $::env(REPORT) w]
  puts $file [join $names "\n"]
  close $file
  puts "hold classes: [llength $names] hold cells in $::env(DATABASE), listed in $::env(REPORT)"
  exit 0
}

# Read the clock tree stage's hold cells
# The clock tree stage repairs hold on the placement estimate, and the routing stage again on
# the global routes, so a hold cell missing from the clock tree stage's list came from routing.
if {![info exists ::env(CTS_CELLS)] || ![file readable $::env(CTS_CELLS)]} {
  error "hold classes: the clock tree stage's list of hold cells (CTS_CELLS) can't be read"
}
set file [open $::env(CTS_CELLS)]
set cts_holds [dict create]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set cts_holds $name 1
  }
}
close $file
if {[dict size $cts_holds] == 0} {
  error "hold classes: $::env(CTS_CELLS) lists no hold cell"
}
puts "hold classes: [dict size $cts_holds] hold cells at the clock tree stage"

# Read the final database and time it on the extracted wires
puts "hold classes: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "hold classes: $::env(DATABASE) holds [$block getName], not $level"
}
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set scenes [lmap scene [sta::scenes] {$scene name}]

# Find the hold cells
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold_cells $inst 1
  }
}
if {[dict size $hold_cells] == 0} {
  error "hold classes: no hold cell in $::env(DATABASE)"
}
puts "hold classes: [dict size $hold_cells] hold cells at the final stage"

# Find the tree of a clock pin
# The pin's net is followed back through buffers, inverters and clock gates to the half-clock
# mux or to the clock port.
set half_mux [$block findInst [get_full_name [get_cells $half_clock_mux]]]
proc clock_tree {iterm} {
  global half_mux clock_port
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return core
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$inst eq $half_mux} {
      return half
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  return ""
}
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc instance_tree {inst} {
  set pin [clock_pin $inst]
  expr {$pin eq "NULL" ? "" : [clock_tree $pin]}
}

# Follow each hold cell to the loads at the end of its chain
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set unknown {}
set cell_loads [dict create]
set loads [dict create]
foreach inst [dict keys $hold_cells] {
  set master [$inst getMaster]
  set inputs [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {[$master isSequential] || $inputs != 1} {
    lappend unknown "[$inst getName] ([$master getName] is no delay cell)"
    continue
  }
  set found {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found "port [$bterm getName]"
      dict set loads "port [$bterm getName]" [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $hold_cells $load]} {
        lappend nets [output_net $load]
        continue
      }
      set key "[$load getName]/[[$iterm getMTerm] getName]"
      lappend found $key
      dict set loads $key [list pin $iterm]
    }
  }
  if {[llength $found] == 0} {
    lappend unknown "[$inst getName] (hold cell with no load)"
    continue
  }
  dict set cell_loads $inst [lsort -unique $found]
}
puts "hold classes: [dict size $loads] load pins at the ends of the chains"

# Find the worst hold path to each load
# The path is found in every scene, so that the class comes from the mode and corner that
# needed the cells. The slack without the hold cells takes each hold stage's own delay and the
# wire into it off the path, which leaves out the load that the cells took off their driver.
proc is_endpoint {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  expr {[$master isBlock] || ([$master isSequential] && $pin in {D SI})}
}
set load_class [dict create]
dict for {key entry} $loads {
  lassign $entry kind object
  if {$kind eq "port"} {
    set sta_pin [get_ports [$object getName]]
    set through 0
  } else {
    set sta_pin [get_pins $key]
    set through [expr {![is_endpoint $object]}]
  }
  set worst ""
  foreach scene $scenes {
    if {$through} {
      set paths [find_timing_paths -through $sta_pin -path_delay min -corner $scene]
    } else {
      set paths [find_timing_paths -to $sta_pin -path_delay min -corner $scene]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set removed 0.0
      set before ""
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set owner [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
        if {$owner ne "" && [regexp $hold_pattern $owner]} {
          if {[get_property $pin direction] eq "input"} {
            set before $previous
          } elseif {$before ne ""} {
            set removed [expr {$removed + $arrival - $before}]
            set before ""
          }
        }
        set previous $arrival
      }
      set without [expr {$slack - $removed}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $without $scene $path]
      }
      if {![info exists worst_without] || $without < $worst_without} {
        set worst_without $without
      }
    }
  }
  if {$worst eq ""} {
    lappend unknown "$key (no timed hold path)"
    unset -nocomplain worst_without
    continue
  }
  lassign $worst slack without scene path
  set without $worst_without
  unset worst_without

  # Class the launch
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set launch ""
  set capture ""
  set place inside
  if {[get_property $start is_port]} {
    set place boundary
    set start_name [get_full_name $start]
    set port_paths [find_timing_paths -from $start -to $end -path_delay min -corner [lindex $scenes 0]]
    if {[llength $port_paths]} {
      set launch [string map {_clk {}} [get_property [get_property [lindex $port_paths 0] startpoint_clock] full_name]]
    }
    set launch "in:$launch"
  } else {
    set launch [instance_tree [$block findInst [get_full_name [get_cells -of_objects $start]]]]
  }

  # Class the capture and the path
  if {[get_property $end is_port]} {
    set place boundary
    set end_inst ""
    set path_kind [expr {[string match scan_out* $end_name] ? "scan" : "functional"}]
    set port_paths [find_timing_paths -to $end -path_delay min -corner [lindex $scenes 0]]
    if {[llength $port_paths]} {
      set capture "out:[string map {_clk {}} [get_property [get_property [lindex $port_paths 0] endpoint_clock] full_name]]"
    }
    set end_kind port
  } else {
    set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
    set end_pin [get_property $end lib_pin_name]
    set capture [instance_tree $end_inst]
    if {[string match scan_lockup_* [$end_inst getName]]} {
      set path_kind scan
      set end_kind lockup
    } elseif {[[$end_inst getMaster] isBlock]} {
      set path_kind functional
      set end_kind macro
    } elseif {$end_pin eq "SI"} {
      set path_kind scan
      set end_kind SI
    } elseif {$end_pin eq "D"} {
      set path_kind functional
      set end_kind D
    } else {
      set path_kind ""
    }
  }
  if {$launch in {"" "in:"} || $capture in {"" "out:"} || $path_kind eq ""} {
    lappend unknown "$key (path from [get_full_name $start] to $end_name, launch '$launch', capture '$capture')"
    continue
  }
  dict set load_class $key [list "$launch>$capture" $path_kind $place $end_kind $slack $without $scene [get_full_name $start]]
}

# Give each cell the class of its worst load
set cell_class [dict create]
set mixed 0
dict for {inst found} $cell_loads {
  set best ""
  set classes {}
  foreach key $found {
    if {![dict exists $load_class $key]} continue
    set entry [dict get $load_class $key]
    lappend classes [lrange $entry 0 2]
    if {$best eq "" || [lindex $entry 4] < [lindex [dict get $load_class $best] 4]} {
      set best $key
    }
  }
  if {$best eq ""} {
    lappend unknown "[$inst getName] (no load of its chain has a class)"
    continue
  }
  if {[llength [lsort -unique $classes]] > 1} {
    incr mixed
  }
  set stage [expr {[dict exists $cts_holds [$inst getName]] ? "cts" : ([string match eco_* [$inst getName]] ? "eco" : "route")}]
  dict set cell_class $inst [list {*}[dict get $load_class $best] $stage $best]
}

# Add up by class
set rows [dict create]
dict for {inst entry} $cell_class {
  lassign $entry pair path_kind place end_kind slack without scene start stage key
  set row [list $pair $path_kind $place $end_kind]
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create cells 0 cts 0 route 0 eco 0 func 0 shift 0 clear 0 near 0 deep 0 loads {} withouts {}]
  }
  dict with rows $row {
    incr cells
    incr $stage
    incr [expr {[string match shift_* $scene] ? "shift" : "func"}]
    if {$without >= $margin} {
      incr clear
    } elseif {$without >= -20} {
      incr near
    } else {
      incr deep
    }
    lappend loads $key
    lappend withouts $without
  }
}

# Write the report
set lines {}
lappend lines "Hold cells of $level by class" "Database $::env(DATABASE)" "Hold cells of the clock tree stage $::env(CTS_CELLS)" ""
lappend lines "Slack without the cells is the worst path's hold slack on the extracted wires less the delay of its hold stages, at the worst scene (ps)."
lappend lines "Without the cells, a chain clears at $margin ps or more, is near from -20 to $margin ps, and is deep below -20 ps." ""
set format "%-16s %-10s %-8s %-6s %6s %6s %5s %6s %5s %6s %6s %5s %5s %5s %8s %8s"
lappend lines [format $format "clocks" "path" "place" "end" cells loads cts route eco func shift clear near deep "min" "median"]
set total 0
foreach row [lsort [dict keys $rows]] {
  set entry [dict get $rows $row]
  set withouts [lsort -real [dict get $entry withouts]]
  set median [lindex $withouts [expr {[llength $withouts] / 2}]]
  lassign $row pair path_kind place end_kind
  lappend lines [format $format $pair $path_kind $place $end_kind [dict get $entry cells] \
    [llength [lsort -unique [dict get $entry loads]]] [dict get $entry cts] [dict get $entry route] [dict get $entry eco] \
    [dict get $entry func] [dict get $entry shift] [dict get $entry clear] [dict get $entry near] [dict get $entry deep] \
    [format %.1f [lindex $withouts 0]] [format %.1f $median]]
  incr total [dict get $entry cells]
}
lappend lines "" "cells classed $total of [dict size $hold_cells], cells whose chain ends on loads of several classes $mixed"

# List every cell
set cell_lines [list "# cell master stage clocks path place end slack without scene start load"]
dict for {inst entry} $cell_class {
  lassign $entry pair path_kind place end_kind slack without scene start stage key
  lappend cell_lines [format "%s %s %s %s %s %s %s %.1f %.1f %s %s %s" [$inst getName] [[$inst getMaster] getName] $stage \
    $pair $path_kind $place $end_kind $slack $without $scene $start $key]
}
set file [open [file rootname $::env(REPORT)].cells.txt w]
puts $file [join $cell_lines "\n"]
close $file

# Give the cells that fit no class
if {[llength $unknown]} {
  lappend lines "" "Hold cells or loads that fit no class: [llength $unknown]"
  foreach entry [lrange $unknown 0 49] {
    lappend lines "  $entry"
  }
}
set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $unknown]} {
  puts "hold classes: [llength $unknown] hold cells or loads of $level fit no class, first [lindex $unknown 0]"
  exit 1
}
if {$total != [dict size $hold_cells]} {
  error "hold classes: $total of [dict size $hold_cells] hold cells classed"
}
puts "hold classes: report written to $::env(REPORT)"

# Compare the count with its goal
# A count over the goal is reported as a miss, which the release's record lists as open.
if {[info exists ::env(HOLD_CELL_GOAL)]} {
  if {$total > $::env(HOLD_CELL_GOAL)} {
    puts "hold classes: MISS $total hold cells, over the goal of $::env(HOLD_CELL_GOAL)"
  } else {
    puts "hold classes: $total hold cells, within the goal of $::env(HOLD_CELL_GOAL)"
  }
}
