# Hold cells of the top by link group

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Name the link group of a partition pin
proc group_of {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  regsub {\[.*} $pin {} base
  switch -glob -- $base {
    ring_* { set name ring }
    inj_* { set name inj }
    bid_* { set name bid }
    exit_* { set name exit }
    ret_* { set name ret }
    tbl_* { set name tbl }
    epoch_empty* { set name epoch }
    core_rst_n - half_rst_n - div_phase { set name control }
    pipe_* { set name pipe }
    scan_* { set name scan }
    default { set name other }
  }
  return "$name"
}

# Tell partitions and repeaters apart
proc is_partition {iterm} { expr {[[[$iterm getInst] getMaster] getName] eq "lpm_partition"} }
proc single_io {inst dir} {
  foreach it [$inst getITerms] {
    if {$dir eq "in" && [$it isInputSignal] && [$it getNet] ne "NULL"} { return $it }
    if {$dir eq "out" && [$it isOutputSignal] && [$it getNet] ne "NULL"} { return $it }
  }
  return ""
}
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# Class each hold cell by the ends of its chain
# A chain is followed forward to its loads and back to its driver through repeaters, and
# classed by the partition pins, ports or top registers at its ends.
set counts {}
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold[0-9]+|eco_hold(_repair)?[0-9]+)$} $name]} continue
  set stage [expr {[string match hold* $name] ? "before_route" : "eco"}]
  incr total
  # Follow the chain to its loads
  set to {}
  set front [list [[single_io $inst out] getNet]]
  set seen 0
  while {[llength $front] && $seen < 200} {
    set front [lassign $front net]
    incr seen
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set load [$it getInst]
      if {[is_partition $it]} { lappend to "[$load getName]:[group_of $it]"; continue }
      if {[is_repeater $load] && [single_io $load out] ne ""} { lappend front [[single_io $load out] getNet] } else { lappend to "top" }
    }
    foreach bt [$net getBTerms] { lappend to "port" }
  }

  # Follow it back to its driver
  set from ""
  set net [[single_io $inst in] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { set from "port"; break }
    if {[is_partition $drv]} { set from "[[$drv getInst] getName]:[group_of $drv]"; break }
    if {[is_repeater [$drv getInst]] && [single_io [$drv getInst] in] ne ""} { set net [[single_io [$drv getInst] in] getNet] } else { set from "top"; break }
  }
  set to_parts [lsort -unique [lmap t $to {expr {[string match u_part* $t] ? [lindex [split $t :] 1] : [continue]}}]]
  set from_part [expr {[string match u_part* $from] ? [lindex [split $from :] 1] : ""}]
  if {$from_part ne "" && [llength $to_parts]} {
    set class "partition>partition $from_part"
  } elseif {$from_part ne ""} {
    set class "partition>top $from_part"
  } elseif {[llength $to_parts]} {
    set class "[expr {$from eq "port" ? "port" : "top"}]>partition [join $to_parts ,]"
  } else {
    set class "top>top [expr {$from eq "port" || "port" in $to ? "port" : "inside"}]"
  }
  dict incr counts "$class $stage"
}

# Write the counts
set out [open $::env(REPORT) w]
foreach key [lsort [dict keys $counts]] { puts $out [format "%-40s %6d" $key [dict get $counts $key]] }
puts $out "total $total"
close $out
puts "top link hold: $total cells"

# Compare the count with its goal
if {[info exists ::env(HOLD_CELL_GOAL)]} {
  if {$total > $::env(HOLD_CELL_GOAL)} {
    puts "top link hold: FAIL $total hold cells, over the goal of $::env(HOLD_CELL_GOAL)"
    exit 1
  }
  puts "top link hold: $total hold cells, within the goal of $::env(HOLD_CELL_GOAL)"
}
