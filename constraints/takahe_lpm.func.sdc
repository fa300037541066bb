# Takahe-LPM top level, functional mode

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Half clock from the top's divider
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects [get_cells *u_half_mux?u_mux] -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# Update clock from the top's divider
create_generated_clock -name update_clk -source [get_ports core_clk] -divide_by 4 \
  [get_pins -of_objects [get_cells *u_update_mux?u_mux] -filter "direction == output"]
set_clock_uncertainty -setup 100 [get_clocks update_clk]
set_clock_uncertainty -hold 8 [get_clocks update_clk]

# Select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drive at every input
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads by interface
set_load 4.0 [get_ports {pipe*_key_ready pipe*_res_*}]
set_load 10.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* upd_ready scan_out*}]

# Pipe ports, half clock
source /opt/signoff/sdc.tcl
set half [at_mean_arrival half_clk]
set pipe_inputs [get_ports {pipe*_key_valid pipe*_key_dst* pipe*_key_tag*}]
set pipe_outputs [get_ports {pipe*_key_ready pipe*_res_*}]
set_input_delay {*}$half -max 710 $pipe_inputs
set_input_delay {*}$half -min 0 $pipe_inputs
set_output_delay {*}$half -max 710 $pipe_outputs
set_output_delay {*}$half -min 0 $pipe_outputs

# AXI4-Lite control, half clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$half -max 980 $axi_inputs
set_input_delay {*}$half -min 0 $axi_inputs
set_output_delay {*}$half -max 980 $axi_outputs
set_output_delay {*}$half -min 0 $axi_outputs

# Update stream, update clock
set update [at_mean_arrival update_clk]
set update_inputs [get_ports {upd_valid upd_data*}]
set_input_delay {*}$update -max 1780 $update_inputs
set_input_delay {*}$update -min 0 $update_inputs
set_output_delay {*}$update -max 1780 [get_ports upd_ready]
set_output_delay {*}$update -min 0 [get_ports upd_ready]

# Divider phase reference and scan ports, core clock
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {clk_phase* scan_in* scan_en scan_mode}]
set_input_delay {*}$core -max 444 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 444 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Each partition chain leaves through a lockup latch that opens on the falling edge, so the
# scan outputs start half a cycle after the budget's reference. Nothing reads them in this
# mode, and the shift mode times them against the scan clock.
set_false_path -to [get_ports scan_out*]

# Asynchronous resets
# Each reset port goes straight to the first stage of its synchronizer, so it gets a bound of
# half a core period from the pin and no hold check.
set resets [get_ports {core_rst_n half_rst_n update_rst_n}]
set_input_delay 0 -clock core_clk $resets
set_max_delay 444 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Links at the partition views
# The ring hops and the top links are timed through the views' own arcs and get no delay
# here. Their hold is budgeted as pairs in the partition's constraints: link outputs change
# at least 30 ps after the partition's mean clock arrival, a ring input may change 10 ps after
# it (30 ps less 20 ps of skew between partition clock pins, over a channel wire taken as
# 0 ps), and a top link input 25 ps after it (the 40 ps of the top's own link cells less the
# 15 ps to which this level balances its registers to the partitions'). What the top links
# need beyond that is repaired here, in the spine.

# Pipe ports at the partition views
# A partition's timing view times its pipe ports against its core clock pin, since a view
# holds no internal divided clock. Inside, these ports are registered on the partition's half
# clock, which rises on every second core edge in phase with the top's half clock, so each
# transfer has two core cycles. Flat timing covers the same paths with the real half clocks.
set partition_pipe_inputs [get_pins {u_part*/pipe_key_valid u_part*/pipe_key_dst* u_part*/pipe_key_tag*}]
set partition_pipe_outputs [get_pins {u_part*/pipe_key_ready u_part*/pipe_res_*}]
set_multicycle_path -setup 2 -end -from [get_clocks half_clk] -to $partition_pipe_inputs
set_multicycle_path -hold 1 -end -from [get_clocks half_clk] -to $partition_pipe_inputs
set_multicycle_path -setup 2 -start -through $partition_pipe_outputs -to [get_clocks half_clk]
set_multicycle_path -hold 1 -start -through $partition_pipe_outputs -to [get_clocks half_clk]

# Scan inputs at the partition views
# A partition's view keeps setup and hold checks from its clock pin to its scan inputs, since
# it holds no condition on scan_en. With scan_en held at 0 those pins capture nothing, so the
# checks are disabled in this mode. The shift mode times them against the scan clock.
foreach pin [get_pins u_part*/scan_in*] {
  set_disable_timing -from core_clk -to [get_property $pin name] [get_cells -of_objects $pin]
}
