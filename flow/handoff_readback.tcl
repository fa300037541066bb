# Hand-off read-back

set level $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set session $::env(SESSION)
set part [expr {$session eq "timing" ? "timing_$::env(MODE)_[string tolower $::env(CORNER)]" : $session}]
set readback $::env(READBACK_DIR)
file mkdir $readback
set section [open $readback/$part.txt w]
set failures 0

# Record a line of the report, or a failed check
proc record {text} {
  puts $::section $text
  puts "handoff readback: $text"
}
proc failed {text} {
  record "FAIL $text"
  incr ::failures
}

switch $session {

  layout {

    # Read the abstract beside the routed database
    read_db $::env(BUILD_DIR)/$::env(CHECKPOINT).odb
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    read_lef $out/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "handoff readback: $level.lef holds no macro $level"
    }
    record "== LEF $level.lef"
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    record "macro $level, class [$master getType], size $width x $height um"
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      failed "outline differs from the die, [expr {[$die dx] / double($units)}] x [expr {[$die dy] / double($units)}] um"
    }

    # Compare the pins with the block's
    set pin_layers {}
    set signal_pins {}
    foreach mterm [$master getMTerms] {
      set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {[$box getTechLayer] getName}}]]]
      dict set pin_layers [$mterm getName] $layers
      if {[$mterm getSigType] in {POWER GROUND}} {
        record "power pin [$mterm getName], [$mterm getSigType], layers $layers, [llength [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]] shapes"
      } else {
        dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set power [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "POWER" ? $mterm : [continue]}}]]
    set ground [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "GROUND" ? $mterm : [continue]}}]]
    if {!$power || !$ground} {
      failed "$power power and $ground ground pins"
    }
    set per_layer {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $pin_layers $name]} {
        failed "block pin $name is missing"
        continue
      }
      set layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] {lmap box [$bpin getBoxes] {[$box getTechLayer] getName}}]]]
      if {$layers ne [dict get $pin_layers $name]} {
        failed "pin $name on [dict get $pin_layers $name], the block's on $layers"
      }
      if {[$bterm getSigType] ni {POWER GROUND}} {
        if {[dict get $signal_pins $name] ne [string tolower [$bterm getIoType]]} {
          failed "pin $name is [dict get $signal_pins $name], the block's [string tolower [$bterm getIoType]]"
        }
        foreach layer $layers {
          dict incr per_layer $layer
        }
      }
    }
    if {[dict size $pin_layers] != [llength [$block getBTerms]]} {
      failed "[dict size $pin_layers] pins against the block's [llength [$block getBTerms]]"
    }
    record "signal pins [dict size $signal_pins]: [join [lmap {layer count} [lsort -stride 2 $per_layer] {format "%s %d" $layer $count}] {, }]"

    # Compare the obstructions with the layers that the layout routes on
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    record "obstructions on $obstructed"
    set routed [lsort -unique [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M[0-9]+} [exec grep -o -E {(ROUTED|NEW|FIXED|COVER) M[0-9]+} $::env(BUILD_DIR)/$::env(CHECKPOINT).def | sort -u]]]
    set routed [lsort -unique [lmap word $routed {lindex $word 1}]]
    record "layers with wires in the layout: $routed"
    foreach layer $routed {
      if {$layer ni $obstructed} {
        failed "no obstruction on $layer"
      }
    }

    # Read each corner's timing view and compare its pins with the abstract
    foreach corner {ss tt ff} {
      set library $out/${level}_$corner.lib
      record "== Liberty ${level}_$corner.lib"
      read_liberty $library
      set cell [get_lib_cells ${level}_$corner/$level]
      set pins {}
      foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        set direction [get_property $pin direction]
        if {$direction in {input output inout}} {
          dict set pins [get_property $pin name] $direction
        }
      }
      set clocks [lmap pin [get_lib_pins -filter "is_clock" ${level}_$corner/$level/*] {get_property $pin name}]
      record "cell $level: [dict size $pins] signal pins, clock pins $clocks"
      dict for {name direction} $signal_pins {
        if {![dict exists $pins $name]} {
          failed "pin $name of the abstract is missing"
        } elseif {[dict get $pins $name] ne $direction} {
          failed "pin $name is [dict get $pins $name], the abstract's $direction"
        }
      }
      if {[dict size $pins] != [dict size $signal_pins]} {
        failed "[dict size $pins] signal pins against the abstract's [dict size $signal_pins]"
      }

      # Count the arcs by their role
      with_output_to_variable text {report_lib_cell ${level}_$corner/$level}
      set roles {}
      set previous ""
      foreach line [split $text \n] {
        if {[regexp {^  ([A-Za-z][A-Za-z ]*)$} $line -> role] && [regexp {^ \S+ -> \S+$} $previous]} {
          dict incr roles $role
        }
        set previous $line
      }
      if {![dict exists $roles setup] || ![dict exists $roles "Reg Clk to Q"]} {
        failed "no setup or clock-to-output arcs"
      }
      record "arcs: [join [lmap {role count} [lsort -stride 2 $roles] {format "%s %d" $role $count}] {, }]"
    }

    # Compare the partition's views with those that the top was made with
    if {[info exists ::env(ROUTED_VIEWS)]} {
      foreach file [list $level.lef ${level}_ss.lib ${level}_tt.lib ${level}_ff.lib] {
        set streams [list [open $out/$file] [open $::env(ROUTED_VIEWS)/$file]]
        set texts [lmap stream $streams {read $stream}]
        foreach stream $streams {
          close $stream
        }
        if {[lindex $texts 0] eq [lindex $texts 1]} {
          record "$file is the view that the top was made with"
        } else {
          failed "$file differs from the view that the top was made with"
        }
      }
    }
  }

  netlist {

    # Read the netlist with physical cells
    source flow/setup.tcl
    record "== Verilog ${level}_physical.v"
    read_verilog $out/${level}_physical.v
    link_design $level
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set physical 0
    set logic 0
    dict for {name count} $masters {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical $count
      } else {
        incr logic $count
      }
    }
    record "instances [expr {$physical + $logic}]: $logic logic and macro, $physical taps, fillers and decaps"
    set supplies [lmap port {VDD VSS} {expr {[llength [get_ports -quiet $port]] ? $port : [continue]}}]
    record "ports [llength [get_ports *]], supplies $supplies"
    if {!$physical || [llength $supplies] != 2} {
      failed "the physical netlist lacks its physical cells or supplies"
    }
    set stream [open $readback/logic_count w]
    puts $stream $logic
    close $stream
  }

  timing {

    # Read the netlist, the parasitics and the constraints at one corner and mode
    source flow/setup.tcl
    set name [string tolower $corner]
    set mode $::env(MODE)
    record "== $mode mode at $name: $level.v, ${level}_$name.spef, ${level}_$mode.sdc"
    read_verilog $out/$level.v
    link_design $level
    set instances [get_cells *]
    set physical [lmap inst $instances {expr {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]] ? $inst : [continue]}}]
    record "instances [llength $instances], ports [llength [get_ports *]]"
    if {[llength $physical]} {
      failed "[llength $physical] physical cells in $level.v"
    }
    if {[file exists $readback/logic_count]} {
      set stream [open $readback/logic_count]
      set logic [string trim [read $stream]]
      close $stream
      if {$logic != [llength $instances]} {
        failed "$logic logic instances in ${level}_physical.v against [llength $instances] here"
      }
    }

    # Check that every driven net has its parasitics
    # A driver whose net has no load has no wire either.
    set spef $out/${level}_$name.spef
    read_spef $spef
    set nets [exec grep -c {^\*D_NET} $spef]
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    foreach line [split $text \n] {
      if {[regexp {^ (\S+)$} $line -> driver]} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
        if {[llength $loads]} {
          failed "$driver drives [llength $loads] pins without parasitics"
        } else {
          incr unloaded
        }
      }
    }
    record "SPEF nets $nets, drivers without parasitics $unloaded (none of them has a load)"

    # Read the constraints and list every warning
    with_output_to_variable text {read_sdc $out/${level}_$mode.sdc}
    set warnings [lmap line [split [string trim $text] \n] {expr {$line ne "" ? $line : [continue]}}]
    foreach line $warnings {
      failed "reading the constraints: $line"
    }
    record "constraints read with [llength $warnings] warnings"
    foreach clock [all_clocks] {
      set sources [lmap source [get_property $clock sources] {get_full_name $source}]
      record "clock [get_property $clock name], period [get_property $clock period], [expr {[get_property $clock is_generated] ? "generated" : "master"}], [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}], at $sources"
    }
    with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks -loops}
    foreach line [split [string trim $text] \n] {
      if {$line ne ""} {
        record "check: $line"
      }
    }
    # Hold each budget's reference register to its clock's mean arrival at this corner
    # The constraints name one register for all three corners, where sign-off takes the one
    # nearest the mean at each corner alone.
    source $::env(SDC_HELPER)
    set ::clock_tree_built 1
    set stream [open $out/${level}_$mode.sdc]
    set references [lsort -unique [regexp -all -inline {get_clocks \{[^\}]+\}\] -[a-z]+ -add_delay -reference_pin \[get_pins \{[^\}]+\}} [read $stream]]]
    close $stream
    set pairs [lsort -unique [lmap reference $references {regexp {get_clocks \{([^\}]+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin; list $clock $pin}]]
    foreach pair $pairs {
      lassign $pair clock pin
      with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        failed "no arrival of $clock at $pin"
        continue
      }
      set mean [mean_clock_arrival $clock]
      record [format "budget reference of %s: %s, %.1f ps against a mean of %.1f ps (%+.1f)" $clock $pin [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
    }

    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    record "[string trim $setup], [string trim $hold]"
  }
}

close $section
if {$failures} {
  error "handoff readback: $failures failed checks in the $session session of $level"
}
