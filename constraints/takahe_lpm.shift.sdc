# Takahe-LPM top level, scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the test clock at every clock mux
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drive and load at every port
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Data ports, scan clock
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {pipe*_key_valid pipe*_key_dst* pipe*_key_tag* upd_valid upd_data* clk_phase* scan_in* scan_en scan_mode}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_input_delay {*}$scan -max 4000 $axi_inputs
set_input_delay {*}$scan -min 0 $axi_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Links at the partition views
# The ring hops and the top links keep the functional mode's hold budget, which the
# partition's constraints set in both modes.

# Asynchronous resets
# Each reset port goes straight to the first stage of its synchronizer, so it gets a bound of
# half a core period from the pin and no hold check.
set resets [get_ports {core_rst_n half_rst_n update_rst_n}]
set_input_delay 0 -clock scan_clk $resets
set_max_delay 444 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
