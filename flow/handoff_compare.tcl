# Top timing view against the routed top

set side $::env(SIDE)
set out $::env(HANDOFF_DIR)
set name [string tolower $::env(CORNER)]
set readback $::env(READBACK_DIR)
file mkdir $readback
set inputs {pipe0_key_valid pipe5_key_dst[7] axi_awvalid axi_wdata[3] upd_valid upd_data[10] clk_phase[0]}
set outputs {pipe0_key_ready pipe5_res_data[7] axi_rdata[3] axi_bvalid upd_ready}

# Figure of each path, independent of its clock edges and budget
# An input gets its setup or hold time at the port, as a timing view states it against the
# clock pin. An output gets its arrival after the launching edge. Uncertainty and clock
# reconvergence credit belong to the budget's reference, so both are taken back out.
proc path_figure {kind text} {
  set edges {}
  set external 0.0
  set uncertainty 0.0
  set reconvergence 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*\S+\s+(-?[0-9.]+) [v^] input external delay} $line -> time]} {
      set external $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty} $line -> delay]} {
      set uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $line -> delay]} {
      set reconvergence $delay
    } elseif {![info exists arrival] && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    } elseif {![info exists required] && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      set required $time
    }
  }
  if {[llength $edges] != 2 || ![info exists arrival] || ![info exists required]} {
    error "handoff compare: unparsed path report\n$text"
  }
  lassign $edges launch capture
  set data [expr {$arrival - $external}]
  set window [expr {$required - $capture - $uncertainty - $reconvergence}]
  switch $kind {
    setup { return [expr {$data - $window}] }
    hold { return [expr {$window - $data}] }
    max - min { return [expr {$arrival - $launch}] }
  }
}

# Largest figure over every endpoint of a port
proc port_figure {port kind} {
  set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set delay [expr {$kind in {setup max} ? "max" : "min"}]
  with_output_to_variable text {
    report_checks $direction [get_ports $port] -path_delay $delay -group_path_count 10000 \
      -endpoint_path_count 1 -digits 3 -no_line_splits
  }
  set reports [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
  if {![llength $reports]} {
    error "handoff compare: no $delay path at $port"
  }
  tcl::mathfunc::max {*}[lmap report $reports {path_figure $kind $report}]
}

if {$side eq "routed"} {

  # Read the routed top as its timing view was written
  source flow/setup.tcl
  read_db $::env(BUILD_DIR)/$::env(CHECKPOINT).odb
  read_spef $out/takahe_lpm_$name.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Record each port's figures
  set stream [open $readback/routed_$name.tsv w]
  foreach port $inputs {
    puts $stream "$port\tsetup\t[port_figure $port setup]"
    puts $stream "$port\thold\t[port_figure $port hold]"
  }
  foreach port $outputs {
    puts $stream "$port\tmax\t[port_figure $port max]"
    puts $stream "$port\tmin\t[port_figure $port min]"
  }
  close $stream
  puts "handoff compare: routed top at $name recorded"

} else {

  # Wrap the timing view in a netlist of its own
  # The ports and their widths are those of the hand-off netlist.
  set library $out/takahe_lpm_$name.lib
  read_liberty $library
  set stream [open $out/takahe_lpm.v]
  set declarations {}
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+);} $line -> direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend ports $port
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  set connections [lmap port $ports {format "    .%s(%s)" $port $port}]
  set wrapper $readback/model_$name.v
  set stream [open $wrapper w]
  puts $stream "module takahe_lpm_model ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  takahe_lpm u_model (\n[join $connections ,\n]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design takahe_lpm_model

  # Time the view against its clock pin
  # The ports get no delay, and the loads and the design-wide derates of the hand-off
  # constraints, as a parent that places the view times it. The view's setup and hold times
  # already hold the derates, and its delays do not. The clock is propagated, because with an
  # ideal clock the timer takes the view's insertion delay back off its clock pin.
  create_clock -name core_clk -period 888.9 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock core_clk [get_ports $inputs]
  set_output_delay 0 -clock core_clk [get_ports $outputs]
  set stream [open $out/takahe_lpm_func.sdc]
  foreach line [split [read $stream] \n] {
    if {[string match set_load* $line] || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      eval $line
    }
  }
  close $stream

  # Compare with the routed top
  set report $readback/compare_$name.txt
  set stream [open $readback/routed_$name.tsv]
  set rows [split [string trim [read $stream]] \n]
  close $stream
  set table [open $report w]
  puts $table [format "%-18s %-6s %-4s %9s %9s %7s" port check corner view routed diff]
  set worst 0.0
  foreach row $rows {
    lassign [split $row \t] port kind routed
    set view [port_figure $port $kind]
    set difference [expr {$view - $routed}]
    set worst [expr {max($worst, abs($difference))}]
    puts $table [format "%-18s %-6s %-4s %9.2f %9.2f %7.2f" $port $kind $name $view $routed $difference]
  }
  close $table
  puts "handoff compare: [llength $rows] figures at $name, largest difference [format %.2f $worst] ps"

  # Fail on a view that strays from the layout
  # A few picoseconds come from the view's tables, which the timer interpolates between
  # their load and slew points.
  set limit 5.0
  if {$worst > $limit} {
    error "handoff compare: the timing view differs from the routed top by up to [format %.2f $worst] ps at $name, over $limit ps"
  }
}
