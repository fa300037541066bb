# Netlist and parasitics of a level

source flow/setup.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl

# Estimate or extract the wires
# The coupled SPEF is a file of its own for the crosstalk reading, and the run ends with it.
if {$::env(PARASITICS) eq "coupled"} {
  source $::env(LAYOUT_HOOKS)
  puts "level parasitics: extracting the wires of $::env(DESIGN) with their couplings"
  extract_coupled_parasitics $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit 0
} elseif {$::env(PARASITICS) eq "estimate"} {
  puts "level parasitics: estimating the wires of $::env(DESIGN)"
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  puts "level parasitics: extracting the wires of $::env(DESIGN)"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
}

# Write the logic netlist
puts "level parasitics: writing $::env(NETLIST)"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
