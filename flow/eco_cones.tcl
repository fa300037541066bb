# Fan-in cones of the changed registers

source flow/setup.tcl
source flow/settings/$::env(DESIGN).eco.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Name a register without escapes and without the suffix of its kind
proc base_name {name} {
  regsub {\$_[A-Z_]+_$} [string map {\\ {}} $name] {} name
  return $name
}

proc changed {inst} {
  global eco_registers
  set name [base_name [$inst getName]]
  foreach prefix $eco_registers {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Registers, latches, memories and the partitions bound a cone
proc boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Find the changed registers
set registers {}
foreach inst [$block getInsts] {
  if {[boundary $inst] && ![[$inst getMaster] isBlock] && [changed $inst]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "eco: no register matches $eco_registers"
}
puts "eco: [llength $registers] changed registers"

# Walk each cone back to registers, macros and ports
set cells [dict create]
set nets [dict create]
set pending {}
foreach register $registers {
  lappend pending [[$register findITerm D] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[boundary $inst]} {
      set source [list register [$inst getName] [[$driver getMTerm] getName]]
    } else {
      set source [list cell [$inst getName] [[$driver getMTerm] getName]]
      if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  } elseif {[llength [$net getBTerms]] == 1} {
    set source [list port [[lindex [$net getBTerms] 0] getName]]
  } else {
    error "eco: net [$net getName] has no driver"
  }
  dict set nets [$net getName] $source
}

# List the loads of each net inside the cones
proc loads {net} {
  global cells registers
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $cells [$inst getName]] || ([lsearch -exact $registers $inst] >= 0 && [[$iterm getMTerm] getName] eq "D")} {
      lappend result [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $result
}

# Registers of each changed register's clock
# A new register takes a leaf of the tree that clocks its neighbours.
set clock_nets [dict create]
foreach register $registers {
  set net [[$register findITerm CLK] getNet]
  if {[dict exists $clock_nets [$net getName]]} continue
  set peers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![changed $inst]} {
      lappend peers [$inst getName]
    }
  }
  dict set clock_nets [$net getName] $peers
}

# Write the cones
set file [open $::env(CONES) w]
puts $file "# Fan-in cones of the changed registers, written by flow/eco_cones.tcl from $::env(NETLIST)"
puts $file "set cone_registers {"
foreach register $registers {
  puts $file "  [list [list [$register getName] [[$register getMaster] getName] [[[$register findITerm D] getNet] getName] [[[$register findITerm CLK] getNet] getName]]]"
}
puts $file "}"
puts $file "set cone_clocks {"
dict for {name peers} $clock_nets {
  puts $file "  [list [list $name $peers]]"
}
puts $file "}"
puts $file "set cone_cells {"
dict for {name master} $cells {
  puts $file "  [list [list $name $master]]"
}
puts $file "}"
puts $file "set cone_nets {"
dict for {name source} $nets {
  puts $file "  [list [list $name $source [loads [$block findNet $name]]]]"
}
puts $file "}"
close $file
set boundary_count [llength [lsearch -all -index 0 [dict values $nets] register]]
puts "eco: [dict size $cells] cells and [dict size $nets] nets in the cones, $boundary_count nets from registers and macros"
