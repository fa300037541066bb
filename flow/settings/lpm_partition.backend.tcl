# Pipe partition back-end settings

# Clock tree
# The partition's budget is about 200 ps from its clock pin to the registers, so the tree is
# built of strong SLVT buffers and estimated on M5, whose resistance is a third of the
# platform's average clock wire.
set clock_port core_clk
set clock_wire_layer M5
set clock_min_layer M4
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew 30

# Link inputs whose registers take an early clock
set early_inputs {ring_in_valid* ring_in_data* ring_out_credit* bid_credit inj_valid* inj_data* exit_credit ret_* tbl_valid tbl_op* tbl_bank* tbl_index* tbl_wdata* tbl_epoch}

# Half-clock generator
set half_clock_divider {*u_half_div.count*}
set half_clock_mux {*u_half_mux?u_mux}
set half_clock_divider_cell DFFHQNx2_ASAP7_75t_SL
set half_clock_mux_cell AO22x2_ASAP7_75t_SL
set half_clock_inverter INVx4_ASAP7_75t_SL
set half_clock_buffer BUFx4f_ASAP7_75t_SL

# Scan order on the tree
# Within a domain each chain runs from later to earlier clock arrival, and a hop to a clock up
# to 5 ps later counts as level. On release 1.3's routed partition a scan hop's hold slack at
# FF fell from about 30 ps by about 1.07 ps for each ps of skew. Of a quarter of its hops, six
# missed the hold margin, two at skews of 2 to 5 ps and four at over 10 ps. A flop or leaf
# that arrives no later is taken only within 8 um beyond the nearest one, because without
# that bound the chains took 10% more wire and the global routes overflowed on one edge.
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_order_tolerance 5.0
set scan_order_reach 8.0

# Timing repair
# Before routing, hold is repaired only where it fails by more than 20 ps, and the rest on the
# extracted wires in the hold ECO. Repaired at a margin of 6 ps on the placement estimate, the
# partition held 1,185 hold cells (release 1.2), 918 of them from the clock tree stage, and
# all but 10 of the 617 loads that still need delay on the extracted wires need 30 ps or
# less, which one delay cell gives.
set setup_margin 0
set hold_margin -20

# Global routing
# The global routes keep 8% of each layer's tracks for detailed routing. With gates, the
# partition's clock tree takes 18.2 mm of wire (5.1 mm without), and at a reserve of 25%
# the global routes kept 41 to 57 edges over capacity, each with free tracks. Release 1.2's
# detailed routing had cleared such routes (21 edges over) in six rounds. At 10% the outline
# of release 1.3 fitted, but the smaller outline of release 1.4 packs the same stage logic
# into a southern band 7% smaller, and after timing repair one edge beside the slot array
# stayed one track over. Spreading the cells instead (density 0.55) cleared it and cost
# 9 ps of setup on the global routes. At 8% detailed routing needs six rounds to end clean,
# where it needed two on the same placement at 10%.
set routing_adjustment 0.08

# Detailed routing
set route_iterations 64
set route_time_limit 5400

# Hold ECO on the routed partition
# Hold inside the partition reads a few ps worse in flat timing than alone, so the ECO keeps
# 6 ps in hand at both corners. It may take the kit's hold delay cells, and widens and repairs
# long wires as at the top.
set eco_hold_margin 6
set eco_wire_slew 280.0
set eco_wire_scale 2
set eco_slew_margin 5
set eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_hold_loads {}

# Hold margin of the pipe inputs
# The ECO reads the pipe inputs 6.4 to 7.5 ps better at FF in shift mode than sign-off does,
# against a median of 1.2 ps at the ends between registers, which the 6 ps margin covers.
# These inputs take 7.5 - 1.2 = 6.3 ps more, rounded up to 6.5 ps (run record Hold
# correlation).
set eco_hold_port_margins {{pipe_key_valid pipe_key_dst* pipe_key_tag*} 6.5}

# Setup on the extracted wires
# Cells on paths within 10 ps of setup take their SLVT twins in the ECO. On the smaller
# outline the stage's result paths came 16 ps short on the extracted wires, after the
# repair on the global routes had been taken back for the hold it cost.
set eco_setup_margin 10

# Pad no end that meets the hold margin
# Left to itself the repair also pads ends that already meet the margin. On release 1.3's
# routed partition it put in 950 cells, every one at the link outputs (15 ps or more before
# the ECO) and every scan shift cell that clears hold without its cell (8 ps or more) among
# them. Repairing only the ends that miss took 375 cells and left hold at 6.4 ps at FF in
# both modes, each corner timed in a session of its own.
set eco_hold_missed_only 1

# Finish
# Taps stay where they are, and every other gap in the rows gets a filler of its
# neighbours' threshold voltage. Decap cells put in after routing can break spacing to the
# wires, so none are used.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Crosstalk
# The ECO's threshold swaps read late paths with crosstalk counted, at the full push of
# switching neighbours (factor 2), which took the routed trial from -134.1 to -28.2 ps with
# 2,540 swaps. Hold is then repaired on plain delays at FF alone. Repaired with crosstalk
# counted, hold took 1,898 cells and left setup at SS 12.7 ps short on plain delays, and
# with SS loaded as well it took 1,865, of which 518 went to link outputs on the two
# corners' mixed reference (run record Crosstalk).
set eco_coupling_factor 2

# Output drivers
# An output that the hold repair leaves on a delay cell takes a BUFx4f after it. In release
# 1.4, 50 outputs were so driven, and a ring hop's clock-to-output through the view read 431
# ps on plain delays and 699 ps with crosstalk counted, behind an HB1xp67 at 233 ps of slew.
set eco_output_buffer BUFx4f_ASAP7_75t_R
set eco_output_setup_margin 20
