# Pipe partition settings

# Floorplan
# The outline stands on its short edge at 1:1.6. The core holds the placed area of cells, taps
# and memories (9,413 um2 in release 1.3) at 53% or more: 17,760 um2 would be exactly 53%, and
# 1.6:1 rounded down to whole sites and rows gives 105.30 x 168.48 um (1,950 sites, 624 rows,
# 17,741 um2, 53.06%). Macros sit flush with the core, so the margin holds only the pins and
# the edge of the power grid.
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
set placement_density 0.62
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
