# Placer buffers without a reason

# Take out the trees that no limit or path needs
# The timing-driven placer buffers nets against its own early estimate. A tree of its
# buffers whose net is short, has few loads and has slack to spare goes again, and the
# design repair below buffers what the slew, load and fanout limits still call for. A tree
# runs from the cell that drives its first buffer to the loads of its last ones.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement
proc placer_buffer {inst} {
  expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]}
}
proc buffer_net {inst side} {
  foreach iterm [$inst getITerms] {
    if {($side eq "in" && [$iterm isInputSignal]) || ($side eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set spare {}
set trees 0
foreach inst [$block getInsts] {
  if {![placer_buffer $inst]} continue
  set input_net [buffer_net $inst in]
  set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
  if {$driver eq "NULL" || [placer_buffer [$driver getInst]]} continue
  incr trees
  set buffers {}
  set loads {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set frontier [lassign $frontier buffer]
    lappend buffers $buffer
    set net [buffer_net $buffer out]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[placer_buffer [$iterm getInst]]} {
        lappend frontier [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {"port" in $loads || [llength $loads] > $placer_buffer_fanout} continue
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$length > $placer_buffer_length} continue
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  if {$slack eq "INF" || $slack > $placer_buffer_slack} {
    lappend spare {*}[lmap buffer $buffers {$buffer getName}]
  }
}
if {[llength $spare]} {
  remove_buffers {*}$spare
}
puts "placer buffers: [llength $spare] in trees under $placer_buffer_length um with $placer_buffer_fanout loads at most and over $placer_buffer_slack ps of slack taken out, of $trees trees"
