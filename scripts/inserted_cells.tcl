# Inserted cells of a level

set level $::env(DESIGN)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set partition_master lpm_partition

# Read the synthesized netlist
# The netlist writes a name such as u_a.b[3] as an escaped identifier, and the database
# keeps it with its brackets escaped.
if {![file readable $::env(NETLIST)]} {
  error "inserted cells: netlist $::env(NETLIST) can't be read"
}
set file [open $::env(NETLIST)]
set text [read $file]
close $file
if {![regexp -line "^\\s*module\\s+$level\\M" $text]} {
  error "inserted cells: $::env(NETLIST) holds no module $level"
}
set netlist_names [dict create]
foreach {match cell name} [regexp -all -line -inline {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $text] {
  if {$cell in {module input output inout wire reg assign}} continue
  set name [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
  dict set netlist_names $name 1
}
unset text
if {[dict size $netlist_names] == 0} {
  error "inserted cells: no cell instances found in $::env(NETLIST)"
}
puts "inserted cells: [dict size $netlist_names] cells in the netlist of $level"

# Read the database
puts "inserted cells: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "inserted cells: $::env(DATABASE) holds [$block getName], not $level"
}

# Classes of inserted cells
# Each class names its cells by a pattern and the kind of master they must have. The flow's
# own steps name their cells in flow/, and the layout tool names the cells of a command by
# the command's purpose.
set classes {
  hold_repair     {^hold[0-9]+$}                       repeater
  eco             {^eco_hold(_repair)?[0-9]+$}         repeater
  eco_slew        {^eco_slew_repair[0-9]+$}            repeater
  eco_output      {^eco_output_buffer[0-9]+$}          repeater
  eco_enable      {^eco_enable_buffer[0-9]+$}          repeater
  rebuffer        {^rebuffer[0-9]+$}                   repeater
  setup_logic     {^remap[0-9]+$}                      logic
  design_slew     {^load_slew[0-9]+$}                  repeater
  design_cap      {^max_cap[0-9]+$}                    repeater
  design_length   {^max_length[0-9]+$}                 repeater
  design_wire     {^wire[0-9]+$}                       repeater
  design_fanout   {^fanout[0-9]+$}                     repeater
  port_input      {^input[0-9]+$}                      repeater
  port_output     {^output[0-9]+$}                     repeater
  port_bare       {^port_buffer_[0-9]+$}               repeater
  clock_memory    {^(clkbuf|clock)_memory_(gate_)?[0-9]+$} repeater
  clock_tree      {^clkbuf_}                           repeater
  clock_balance   {^clock_balance_[0-9]+$}             repeater
  clock_trunk     {^clock_(trunk_[0-9]+|spine|branch_(upper|lower)(_west|_east)?|leaf_.+|register_tap|divider_tap)$} repeater
  clock_generator {^(clock_divider_driver_[0-9]+|half_clock_driver|half_phase_buffer)$} repeater
  scan_enable     {^scan_enable_buffer_[0-9]+_[0-9]+$} repeater
  scan_lockup     {^scan_(domain_)?lockup_[0-9_]+$}    register
  tie             {^.+_[0-9]+$}                        tie
  tap             {^TAP_}                              tap
  endcap          {^PHY_EDGE_ROW_}                     tap
  fill            {^FILLER_}                           spacer
}
set counts [dict create]
foreach {class pattern kind} $classes {
  dict set counts $class 0
}
foreach class {placer setup_rebuffer decap netlist unplaced} {
  dict set counts $class 0
}

# Check the kind of a master
proc master_is {master kind} {
  set type [$master getType]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  switch $kind {
    repeater { expr {$type eq "CORE" && ![$master isSequential] && $inputs == 1 && $outputs == 1} }
    logic { expr {$type eq "CORE" && ![$master isSequential] && $inputs >= 1 && $outputs >= 1} }
    register { expr {[$master isSequential]} }
    tie { expr {$type in {CORE_TIEHIGH CORE_TIELOW}} }
    tap { expr {$type eq "CORE_WELLTAP"} }
    spacer { expr {$type eq "CORE_SPACER"} }
  }
}

# Classify every cell
# A cell that no class takes, or whose master does not suit its class, is listed and fails
# the run after the count.
set unknown {}
set hold_cells [dict create]
set rebuffers {}
set port_buffer_first ""
set blocks [dict create memory 0 partition 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    dict incr counts unplaced
  }
  if {[dict exists $netlist_names $name]} {
    dict incr counts netlist
    if {[$master isBlock]} {
      dict incr blocks [expr {[$master getName] eq $partition_master ? "partition" : "memory"}]
    }
    continue
  }
  set found ""
  foreach {class pattern kind} $classes {
    if {![regexp $pattern $name]} continue
    if {[master_is $master $kind]} {
      set found $class
      break
    }
    # Names of taps and fill also fit the pattern of tie cells.
    if {$class ne "tie"} {
      lappend unknown "$name ([$master getName] is not a $kind cell for $class)"
      set found bad
      break
    }
  }
  switch $found {
    "" { lappend unknown "$name ([$master getName])" }
    bad {}
    rebuffer { lappend rebuffers $name }
    hold_repair - eco {
      dict incr counts $found
      dict set hold_cells $inst 1
    }
    fill { dict incr counts [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}] }
    default {
      dict incr counts $found
      if {$found in {port_input port_output}} {
        regexp {[0-9]+$} $name number
        if {$port_buffer_first eq "" || $number < $port_buffer_first} {
          set port_buffer_first $number
        }
      }
    }
  }
}

# Split the rebuffered cells
# Global placement and setup repair both name their buffers rebuffer<N>, and the tool numbers
# every new cell from one count that rises through the flow. Port buffering runs between the
# two in the placement step, so a buffer numbered below the first port buffer is the placer's.
foreach name $rebuffers {
  if {$port_buffer_first eq ""} {
    lappend unknown "$name (no port buffer tells the placer's buffers from setup repair's)"
  } else {
    dict incr counts [expr {[string range $name 8 end] < $port_buffer_first ? "placer" : "setup_rebuffer"}]
  }
}

set unclassified [llength $unknown]

# Follow each hold buffer to the end of its chain
# A chain is the run of hold buffers, ECO buffers included, in front of a load. Each load
# pin counts once, and each buffer counts with the kind of the loads at the end of its chain.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_hold {inst} {
  dict exists $::hold_cells $inst
}
proc load_kind {iterm} {
  global partition_master
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq $partition_master} {
    return partition
  } elseif {[$master isBlock]} {
    return memory
  } elseif {[$master isSequential] && $pin eq "SI"} {
    return si
  } elseif {[$master isSequential] && $pin eq "D"} {
    return d
  }
  return other
}
set load_kinds {si d partition port memory other}
set hold_loads [dict create]
set hold_buffers [dict create]
foreach kind [concat $load_kinds mixed] {
  dict set hold_buffers $kind 0
}
foreach inst [dict keys $hold_cells] {
  set kinds {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      dict set hold_loads "port [$bterm getName]" port
      lappend kinds port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend nets [output_net $load]
        continue
      }
      set kind [load_kind $iterm]
      dict set hold_loads "[$load getName]/[[$iterm getMTerm] getName]" $kind
      lappend kinds $kind
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 0} {
    lappend unknown "[$inst getName] (hold buffer with no load)"
  } elseif {[llength $kinds] == 1} {
    dict incr hold_buffers $kinds
  } else {
    dict incr hold_buffers mixed
  }
}
set hold_pins [dict create]
foreach kind $load_kinds {
  dict set hold_pins $kind 0
}
dict for {pin kind} $hold_loads {
  dict incr hold_pins $kind
}

# Add up
set total [llength [$block getInsts]]
set physical [expr {[dict get $counts tap] + [dict get $counts endcap] + [dict get $counts fill] + [dict get $counts decap]}]
set placed [expr {$total - [dict get $counts unplaced]}]
set inserted [expr {$total - [dict get $counts netlist] - $physical - $unclassified}]
set hold [expr {[dict get $counts hold_repair] + [dict get $counts eco]}]
set removed [expr {[dict size $netlist_names] - [dict get $counts netlist]}]
set titles {
  hold_repair "hold repair buffers" eco "ECO hold buffers" placer "global placement buffers"
  setup_rebuffer "setup repair buffers" setup_logic "setup repair, rebuilt logic"
  design_slew "design repair, slew" eco_slew "design repair on the extracted wires, slew"
  eco_output "ECO output buffers" eco_enable "ECO scan enable buffers"
  design_cap "design repair, capacitance"
  design_length "design repair, long wire" design_wire "design repair, along one wire"
  design_fanout "design repair, fanout" port_input "port buffers, inputs"
  port_output "port buffers, outputs" port_bare "port buffers, bare inputs at the clock tree"
  tie "tie cells" clock_tree "clock tree buffers" clock_trunk "clock trunk buffers"
  clock_balance "clock balance buffers" clock_memory "clock buffers at memories"
  clock_generator "divided clock drivers" scan_enable "scan enable buffers"
  scan_lockup "scan lockup latches"
}
set class_sum 0
foreach class [dict keys $titles] {
  incr class_sum [dict get $counts $class]
}
if {$class_sum != $inserted} {
  error "inserted cells: the classes hold $class_sum cells, not the $inserted inserted"
}

# Write the report
set lines {}
lappend lines "Inserted cells of $level at $stage" "Database $::env(DATABASE)" "Netlist $::env(NETLIST)" ""
lappend lines [format "%-46s %7s" "Cells" count]
lappend lines [format "  %-44s %7d" "in the database" $total]
lappend lines [format "  %-44s %7d" "placed" $placed]
lappend lines [format "  %-44s %7d" "placed, less taps, endcaps, fill and decap" [expr {$placed - $physical}]]
lappend lines [format "  %-44s %7d" "from the netlist" [dict get $counts netlist]]
lappend lines [format "    %-42s %7d" "memories" [dict get $blocks memory]]
lappend lines [format "    %-42s %7d" "partitions" [dict get $blocks partition]]
lappend lines [format "  %-44s %7d" "netlist cells no longer in the database" $removed]
lappend lines [format "  %-44s %7d" "inserted in layout" $inserted]
lappend lines [format "  %-44s %7d" "physical" $physical]
lappend lines "" [format "%-46s %7s" "Inserted cells by class" count]
lappend lines [format "  %-44s %7d" "hold buffers, ECO included" $hold]
dict for {class title} $titles {
  lappend lines [format "  %-44s %7d" $title [dict get $counts $class]]
}
lappend lines "" [format "%-46s %7s" "Physical cells" count]
foreach {class title} {tap taps endcap endcaps fill fill decap decap} {
  lappend lines [format "  %-44s %7d" $title [dict get $counts $class]]
}
lappend lines "" [format "%-40s %7s %7s" "Hold buffers by the load of their chain" loads buffers]
foreach {kind title} {si "scan input (SI)" d "register data input (D)" partition "partition pin" port "port" memory "memory pin" other "other pin"} {
  lappend lines [format "  %-38s %7d %7d" $title [dict get $hold_pins $kind] [dict get $hold_buffers $kind]]
}
lappend lines [format "  %-38s %7s %7d" "loads of several kinds" - [dict get $hold_buffers mixed]]

# Give the unclassified cells
if {[llength $unknown]} {
  lappend lines "" "Cells that fit no class, or hold buffers without a load: [llength $unknown]"
  foreach entry [lrange $unknown 0 49] {
    lappend lines "  $entry"
  }
}

# End with the counts on one line
set fields [list level=$level stage=$stage cells=$total placed=$placed logic=[expr {$placed - $physical}] \
  netlist=[dict get $counts netlist] removed=$removed inserted=$inserted hold=$hold]
foreach kind $load_kinds {
  lappend fields hold_$kind=[dict get $hold_pins $kind]
}
foreach kind [concat $load_kinds mixed] {
  lappend fields hold_buffers_$kind=[dict get $hold_buffers $kind]
}
foreach class [concat [dict keys $titles] tap endcap fill decap] {
  lappend fields $class=[dict get $counts $class]
}
lappend fields unclassified=[llength $unknown]
lappend lines "" "inserted: [join $fields]"
set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $unknown]} {
  puts "inserted cells: [llength $unknown] cells of $level fit no class, first [lindex $unknown 0]"
  exit 1
}
puts "inserted cells: report written to $::env(REPORT)"
