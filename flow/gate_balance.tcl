# Register clock gates on the built tree

# Find the registers behind a gate
proc gated_clock_pins {gate} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean clock arrival of some register clock pins
proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  expr {[llength $iterms] ? $sum / [llength $iterms] : 0.0}
}

# Move the register gates up the tree
# The builder makes each gate a sink of the tree above it and builds the gate's own tree
# below it, so the registers behind a gate arrive later than their neighbours by the gate's
# delay and its tree. A gate whose registers arrive more than gate_tolerance after the
# level's other core registers takes its clock from the net one level up, the input of the
# buffer that drove it, for up to three rounds.
set block [ord::get_db_block]
set register_gates {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [gated_clock_pins $inst]
  if {[llength $pins]} {
    lappend register_gates $inst
    dict set gate_pins $inst $pins
  }
}
set gated_names {}
dict for {gate pins} $gate_pins {
  foreach iterm $pins {
    lappend gated_names [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
set gated_names [lsort -unique $gated_names]
set moved 0
for {set round 0} {$round < 3 && [llength $register_gates]} {incr round} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set free_pins {}
  set divided [lmap cell [all_registers -clock {half_clk update_clk}] {get_full_name $cell}]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro] || $name in $divided} continue
    if {[lsearch -sorted -exact $gated_names [string map {\\ {}} $name]] >= 0} continue
    lappend free_pins [sta::sta_to_db_pin $pin]
  }
  set free_arrival [mean_pin_arrival $free_pins]
  set late 0
  set moved_now 0
  foreach gate $register_gates {
    set gap [expr {[mean_pin_arrival [dict get $gate_pins $gate]] - $free_arrival}]
    if {$gap <= $gate_tolerance} continue
    incr late
    set clock_input [$gate findITerm CLK]
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set upper [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[$upper getNet] eq "NULL" || [[$upper getNet] getFirstOutput] eq "NULL"} continue
    $clock_input disconnect
    $clock_input connect [$upper getNet]
    incr moved_now
  }
  puts [format "gate balance: round %d, core registers %.1f ps, %d of %d gates later by over %s ps, %d moved up" \
    $round $free_arrival $late [llength $register_gates] $gate_tolerance $moved_now]
  incr moved $moved_now
  if {$moved_now == 0} break
}
puts "gate balance: $moved moves over [llength $register_gates] register gates"
