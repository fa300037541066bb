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
# delay and its tree. Each gate whose registers arrive more than gate_tolerance after the
# level's other core registers takes its clock from the net above it whose arrival, plus the
# gate's own delay to its registers, comes closest to theirs.
set block [ord::get_db_block]
set register_gates {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [gated_clock_pins $inst]
  if {[llength $pins] && ![llength [lmap iterm $pins {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} {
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

# Measure the core registers that no gate serves
proc free_arrival {} {
  global gated_names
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
  mean_pin_arrival $free_pins
}
proc net_time {net} {
  set driver [$net getFirstOutput]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}
set target [free_arrival]
set moves {}
set gaps {}
foreach gate $register_gates {
  set clock_input [$gate findITerm CLK]
  set gate_time [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set gate_delay [expr {[mean_pin_arrival [dict get $gate_pins $gate]] - $gate_time}]
  set gap [expr {$gate_time + $gate_delay - $target}]
  lappend gaps $gap
  if {$gap <= $gate_tolerance} continue
  set best ""
  set best_gap $gap
  set net [$clock_input getNet]
  for {set level 0} {$level < 6} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
    set net [[lindex [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set net_gap [expr {[net_time $net] + $gate_delay - $target}]
    if {abs($net_gap) < abs($best_gap)} {
      set best $net
      set best_gap $net_gap
    }
  }
  if {$best ne ""} {
    lappend moves $clock_input $best
  }
}
foreach {clock_input net} $moves {
  $clock_input disconnect
  $clock_input connect $net
}
set after [free_arrival]
set late 0
set worst 0.0
foreach gate $register_gates {
  set gap [expr {[mean_pin_arrival [dict get $gate_pins $gate]] - $after}]
  set worst [expr {max($worst, $gap)}]
  if {$gap > $gate_tolerance} {
    incr late
  }
}
puts [format "gate balance: %d register gates, registers behind them up to %.1f ps after the others at first, %d moved up, core registers %.1f then %.1f ps, %d still later by over %s ps, worst %.1f ps" \
  [llength $register_gates] [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}] [expr {[llength $moves] / 2}] $target $after $late $gate_tolerance $worst]
