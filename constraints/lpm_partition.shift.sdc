# Pipe partition, scan shift mode

# Scan clock
# The top's root mux drives the scan clock onto the core clock pin in this mode.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the test clock at the half clock mux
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
set_load 4.0 [all_outputs]

# Every port, scan clock
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Ring and top links, scan clock
# The links keep the functional mode's hold budget, derived in the functional constraints:
# outputs at least 30 ps after the mean, ring inputs from 10 ps and top link inputs from
# 25 ps after it. The half clock mux takes the scan clock where its registers meet their
# functional arrival, so the mean that these figures count from is within a ps of the
# functional mode's.
set ring_inputs [get_ports {ring_in_valid* ring_in_data* ring_out_credit*}]
set top_inputs [get_ports {bid_credit inj_valid* inj_data* exit_credit ret_* tbl_valid tbl_op* tbl_bank* tbl_index* tbl_wdata* tbl_epoch core_rst_n half_rst_n div_phase}]
set link_outputs [get_ports {ring_out_valid* ring_out_data* ring_in_credit* bid_valid bid_stage* bid_data* inj_credit* exit_valid exit_data* tbl_rvalid tbl_rdata* epoch_empty*}]
set_input_delay {*}$scan -max 4000 $ring_inputs
set_input_delay {*}$scan -min 10 $ring_inputs
set_input_delay {*}$scan -max 4000 $top_inputs
set_input_delay {*}$scan -min 25 $top_inputs
set_output_delay {*}$scan -max 4000 $link_outputs
set_output_delay {*}$scan -min -30 $link_outputs
