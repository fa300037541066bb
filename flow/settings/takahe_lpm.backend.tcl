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

# Balance target
# The tree's balance reads the partitions' registers on the global routes and the views about
# 17 ps earlier against the top's registers than the clock report reads them on the routed
# and extracted block: release 1.4 balanced to -28.4 ps by the partitions' mean and measured
# -10.3 ps at SS, and release 1.5's first balance by the mean gave +9.1 and measured +25.1 ps.
# The top's registers are therefore delayed until the partitions lead them by 17 ps on the
# global routes, within half a balance buffer's delay.
set balance_target -17.0
set balance_step 8.0

# Scan chain order on the tree
# A chain that passes between the core, half and update trees does so through this latch.
set scan_lockup_latch DLLx1_ASAP7_75t_R

# Crosstalk repair
# The layout tool can buffer nets into and over the partitions to sharpen their edges
# against crosstalk. No limit of the specification or the sign-off asks for it. At the top it
# put 3,300 nets behind about 3,000 buffers on the global routes, and in two trials those on
# the table write nets into the partitions left setup 58 to 85 ps short after routing, so it
# is off from the clock tree on. Slew and load stay within the Liberty limits.
set crosstalk_repair 0

# Register clock gates
# A gate's registers may arrive this much after the other core registers before the gate
# takes its clock one level up the tree.
set gate_tolerance 15.0

# Timing repair
# Before routing, hold is repaired only where it fails by more than 20 ps, and the rest on the
# extracted wires in the hold ECO. The global routes price the clock trunk about 21 ps early at
# the fast corner against extraction, and the top's register leaves 11 to 15 ps early, so
# paths from the partitions read up to 20 ps worse there than as built, and paths into them
# better. Repaired at a margin of 25 ps on the global routes, the top held 8,699 hold buffers
# (run top-07).
set setup_margin 0
set hold_margin -20

# Global routing
# As in the partition, the global routes keep 10% of each layer's tracks for detailed
# routing. At 25% the gated top's global routes kept 39 edges over capacity beside the result
# table, each with free tracks; at 10% none, and detailed routing ended clean. With the
# sharper edges of release 1.5, the repair's buffers left one edge of the west channel (x 11.4,
# y 181.3 um) one track over at 10%, and at 9% none.
set routing_adjustment 0.09

# Detailed routing
set route_iterations 64
set route_time_limit 5400

# Hold ECO on the routed top
# Hold is repaired on the extracted wires with 5 ps to spare, because the sign-off extraction
# read the final top's hold up to 2 ps worse than the layout's own (run top-07). The repair may
# take the kit's hold delay cells, which the other steps leave out with every other cell of
# the smallest sizes. With them the pipe key inputs of the partitions took 693 cells in a
# trial, and 1,257 buffers without. The hold repair left the router no violation there. No
# load pin needs a buffer of its own.
set eco_hold_margin 5

# Long wires and slew in the hold ECO
# Sign-off read six nets of run top-09, 170 to 180 um straight wires of about 3.8 kilohm
# beside the result banks, at up to 349 ps of slew at their loads against the limit of
# 320 ps, where the layout's own extraction read 219 ps. Its readings come close to 2.2 times
# each net's resistance times its capacitance (379 ps on the worst). A buffer halfway along
# could not stand there, since no row is left beside the banks (run top-10 moved them to the
# wires' ends and read up to 413 ps). Nets over 280 ps by that measure are routed again at
# twice the width and spacing, and slew is then repaired with 5% of each limit in hand.
set eco_wire_slew 280.0
set eco_wire_scale 2
set eco_slew_margin 5
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_hold_loads {}

# Hold margin of the inputs
# The ECO reads the ends behind the top's inputs better at FF in shift mode than sign-off
# does: 9.0 to 12.9 ps at the partitions' pipe and scan inputs and 6.0 to 7.7 ps at the
# top's own registers, against at most 2.0 ps between registers, which the 5 ps margin
# covers. The inputs take the difference, rounded up (run record Hold correlation).
set eco_hold_port_margins {{pipe*_key_valid pipe*_key_dst* pipe*_key_tag* scan_in*} 11 {axi_* upd_*} 6}

# Pad no end that meets the hold margin
# On release 1.4's routed top, timed at the fast corner alone, 10 ends between the top's own
# registers came under the 5 ps margin, where the padding ECO had put 403 cells on such paths.
set eco_hold_missed_only 1

# Finish
# The spine and channels leave wide gaps in the rows, which single-site fillers alone would
# fill with several million cells, so decap cells of each threshold take the gaps first.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_R DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_R DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_R DECAPx2_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# Crosstalk
# As in the partition, cells on paths within 10 ps of setup with crosstalk counted take their
# SLVT twins in the ECO (5,183 in the trial, from -220.0 to -160.7 ps), and outputs left on a
# delay cell get a BUFx4f.
set eco_coupling_factor 2
set eco_setup_margin 10
set eco_output_buffer BUFx4f_ASAP7_75t_R
set eco_output_setup_margin 20
