# Pipe partition settings

# Floorplan
# The outline stands on its short edge at 1:1.6, and its core holds the built partition's
# cells, taps and memories at 53% to 56%. Release 1.4's core (104.49 x 167.13 um) held
# 9,369 um2 at 53.65%. The sharper edges that release 1.5 asks of repair (below) took a trial
# at that core to 9,875 um2 with its output buffers, or 56.5%. The core is therefore the
# largest at 1:1.6 in whole sites and rows whose die keeps within the die area goal of
# 18,360 um2: 105.30 x 168.48 um (1,950 sites, 624 rows, 17,741 um2), which the trial's area
# fills to 55.7%, in a die of 107.46 x 170.64 um (18,337 um2). Macros sit flush with the
# core, so the margin holds only the pins and the edge of the power grid.
set die_width 107.46
set die_height 170.64
set core_margin 1.08
set macro_halo 1.0
# Stacked node banks stand 21 M4 tracks apart, because a read data pin 48 nm above the lower
# edge of a bank breaks M4 spacing to an abutting bank below.
set bank_gap 1.008
set ring_pin_span {6 64}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin sides, matched in this order
set pin_sides {pipe_* north ring_in_* west ring_out_* east * south}

# Power grid
set strap_pitch 5.4
set top_power_layer M6

# Placement
# The placer packs cells to 60% locally. At 62% the smaller core left one M4 edge of the slot
# array (x 38.8 um, y 44 to 46 um) one track over its global route capacity, also with a
# reserve of 7%, and 60% clears it for about 10 ps of setup on the global routes.
set placement_density 0.60
set placement_keep_resize 1
set port_buffer BUFx2_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M6

# Scan stitching
# Every chain leaves the partition, so each ends in a lockup latch.
set scan_band 2.16
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Limits of the level
set utilization_band {53 56}
set level_top_layer M6
set scan_length_spread 2

# Slew
# Repair keeps 70% of each Liberty slew limit in hand, because the layout tool's coupling
# model pushes an edge the further the slower it is. With no margin the routed release 1.4
# partition read -318.5 ps of setup at SS with crosstalk counted. At 70% the routed trial
# read -134.1 ps for 4.7% more cell area, and at 80% -65.6 ps for 9.6%, which the die area
# goal cannot hold (run record Crosstalk).
set design_slew_margin 70
