# Pipe partition, functional mode

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Half clock from the partition's own divider
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects [get_cells *u_half_mux?u_mux] -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# Select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Pipe ports, half clock
# The top's budget of 710 ps at its pins, plus 40 ps for the port buffer and the channel wire to
# this edge and 50 ps for the skew between the top's half clock and this one.
source /opt/signoff/sdc.tcl
set half [at_mean_arrival half_clk]
set pipe_inputs [get_ports {pipe_key_valid pipe_key_dst* pipe_key_tag*}]
set pipe_outputs [get_ports {pipe_key_ready pipe_res_*}]
set_input_delay {*}$half -max 800 $pipe_inputs
set_input_delay {*}$half -min 0 $pipe_inputs
set_output_delay {*}$half -max 800 $pipe_outputs
set_output_delay {*}$half -min 0 $pipe_outputs

# Ring and top links, core clock
# Every link is registered at both ends. Of the 864 ps that one core cycle leaves after
# uncertainty, each end keeps 264 ps and the wire between them 336 ps, which covers the
# longest hop (across the spine) and 100 ps of skew between partitions and the top.
#
# Hold is budgeted as a pair of figures, each counted from its own level's mean clock
# arrival. Every link output must change no earlier than Y = 30 ps after the mean, so its
# minimum output delay is -30 ps. A link output is a scan flop, an inverter and the port
# buffer into 4 fF, and at FF the fastest of those cells (SDFHx1, INVx1 and BUFx2 in SLVT,
# 5% early) take 40 ps from the flop's clock pin, which leaves 32 ps after the 8 ps hold
# uncertainty. Only an output whose flop is clocked ahead of the mean needs hold delay here.
#
# A ring input may change X after the receiving partition's mean, with
#   X <= Y + shortest wire - skew between the two partitions' clock pins
#      = 30 + 0 - 20 = 10 ps.
# The shortest wire crosses one 12 um channel in well under 1 ps and counts as 0. The skew
# between two partitions' clock pins is what the block's 100 ps leaves after the partition's
# own 80 ps. The channels have no rows, so a ring hop must close on this pair alone.
#
# A top link input comes from a register of the top in the spine, whose own cells take the
# same 40 ps, and the top balances its registers to the partitions' and stops up to 15 ps
# short, so
#   X = 40 - 15 = 25 ps.
# The pin skew and the uncertainty are left to the top, which times these paths through the
# timing views and repairs them in the spine, where it has rows. The resets and the divider
# phase leave registers of the top's equal-depth pipelines and are top links.
set core [at_mean_arrival core_clk]
set ring_inputs [get_ports {ring_in_valid* ring_in_data* ring_out_credit*}]
set top_inputs [get_ports {bid_credit inj_valid* inj_data* exit_credit ret_* tbl_valid tbl_op* tbl_bank* tbl_index* tbl_wdata* tbl_epoch}]
set link_outputs [get_ports {ring_out_valid* ring_out_data* ring_in_credit* bid_valid bid_stage* bid_data* inj_credit* exit_valid exit_data* tbl_rvalid tbl_rdata* epoch_empty*}]
set_input_delay {*}$core -max 600 $ring_inputs
set_input_delay {*}$core -min 10 $ring_inputs
set_input_delay {*}$core -max 600 $top_inputs
set_input_delay {*}$core -min 25 $top_inputs
set_output_delay {*}$core -max 600 $link_outputs
set_output_delay {*}$core -min -30 $link_outputs

# Resets and divider phase, core clock
# These leave registers of the top's equal-depth pipelines, so they are timed as links
# and not as asynchronous inputs.
set control_inputs [get_ports {core_rst_n half_rst_n div_phase}]
set_input_delay {*}$core -max 600 $control_inputs
set_input_delay {*}$core -min 25 $control_inputs

# Scan ports, idle in this mode
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$core -max 444 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 444 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Each partition chain leaves through a lockup latch that opens on the falling edge, so the
# scan outputs start half a cycle after the budget's reference. Nothing reads them in this
# mode, and the shift mode times them against the scan clock.
set_false_path -to [get_ports scan_out*]
