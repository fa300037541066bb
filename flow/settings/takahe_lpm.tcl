# Top level settings

# Floorplan
# The die is derived from the partition's own size, with four partitions and five channels
# across, and two partitions, the spine and four channels from south to north.
set channel 12.0
set spine_height 177.0
set core_margin 1.08
set macro_halo 1.0
set bank_gap 4.32
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin sides, matched in this order
set pin_sides {pipe0_* north pipe1_* north pipe2_* north pipe3_* north pipe4_* south pipe5_* south pipe6_* south pipe7_* south upd_* east scan_out* east * west}

# Power grid
# Each M6 strap pair of the core grid covers this band above the core's lower edge, once in
# every strap pitch. A partition's pin edge stays this far from the nearest pair outside it.
set strap_pitch 5.4
set strap_pair_band {0.369 1.041}
set strap_clearance 1.0
set top_power_layer M9
set partition_power_layer M6

# Placement
# Release 1.2's placement held 10,170 of the timing-driven placer's buffers, 3,814 of them on
# short nets of few loads with over 100 ps of slack (runs/placer_buffers.rst). Those go after
# global placement. With none of the placer's buffering kept, the design repair put 8,480
# slew buffers in their place, packed so tightly beside the result table that the global
# routes overflowed there.
set placement_density 0.55
set placement_keep_resize 1
set placer_buffer_slack 100.0
set placer_buffer_length 200.0
set placer_buffer_fanout 32
set port_buffer BUFx4_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7

# Scan stitching
# The top's own chains end at its ports, so they need no lockup latch.
set scan_band 2.16
set scan_lockup_cell ""
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Limits of the level
set level_top_layer M7
set channel_limit 12.0
set scan_length_spread 2

# Slew
# Repair keeps 70% of each Liberty slew limit in hand, as in the partition.
set design_slew_margin 70
