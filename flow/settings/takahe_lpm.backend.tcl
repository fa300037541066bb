# Top level back-end settings

# Clock trunk
# Trunk and branch buffers are strong SLVT cells, because the path from the corner pin to
# the partition pins is about 900 um against a budget of about 380 ps. A trunk segment
# that crosses rows is split at this length, and one over a partition or a channel without
# rows is not.
set clock_port core_clk
set clock_ports {core_clk scan_clk}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segment 190.0
set trunk_wire_scale 2
set clock_mux_cells {*u_clocks.u_half_mux.u_mux *u_clocks.u_update_mux.u_mux}
set clock_mux_cell AO22x2_ASAP7_75t_SL
set divider_flop DFFHQNx3_ASAP7_75t_SL
set divider_inverter INVx4_ASAP7_75t_SL
set divider_buffer BUFx4f_ASAP7_75t_SL

# Register tree
# Clock nets route on M6 and M7 above the spine, and only M7 is free over a partition.
set clock_wire_layer M6
set clock_min_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew 30
set memory_clock_buffer BUFx4f_ASAP7_75t_SL
set balance_buffer BUFx4f_ASAP7_75t_SL
set balance_tolerance 15.0

# Timing repair
# Hold is repaired with 25 ps to spare, because the extracted clock leaves after detailed
# routing gave the port inputs up to 17 ps less hold at the fast corner than the global routes.
set setup_margin 0
set hold_margin 25
set hold_buffer BUFx2_ASAP7_75t_R

# Global routing
set routing_adjustment 0.25

# Detailed routing
set route_iterations 64
set route_time_limit 5400

# Hold ECO on the routed top
# Flat timing of both levels read the functional-mode hold at the SS corner 0.1 ps short at
# the scan input of the update reset synchronizer's first stage, from scan_in[35]. The port's
# budget counts from the core clock's mean arrival over the whole die, which the partitions'
# registers set, and that stage is clocked about 120 ps after the mean, so the top alone reads
# 16.5 ps to spare there. One buffer before the pin gives the flat path its hold.
set eco_hold_loads {u_clocks.u_update_sync.first$_DFF_P_/SI BUFx2_ASAP7_75t_R}

# Finish
# The spine and channels leave wide gaps in the rows, which single-site fillers alone would
# fill with several million cells, so decap cells of each threshold take the gaps first.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
