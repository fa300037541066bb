# Pipe partition settings

# Floorplan
# The outline stands on its short edge at 1:1.6, and its core holds the built partition's
# cells, taps and memories at 53% or a little more. Release 1.3's placed area (9,413 um2) gave
# a core of 105.30 x 168.48 um at 53.06%, but the hold cells that the ECO no longer pads took
# the built area there down to 9,341 um2 (52.65%). The trial layouts point to about 9,330 um2
# built, which at 53.4% needs 17,470 um2, and 1.6:1 rounded down to whole sites and rows
# gives 104.49 x 167.13 um (1,935 sites, 619 rows, 17,463 um2). Macros sit flush with the
# core, so the margin holds only the pins and the edge of the power grid.
set die_width 106.65
set die_height 169.29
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
