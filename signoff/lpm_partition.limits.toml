# Takahe-LPM pipe partition: limits from the specification
kind = "block"
kit = "asap7"

# The requirements estimate a partition at about 21,000 cells; the ceiling is twice that
cells = 42000

[limits]
# 3% per rail in all: 1% inside the partition, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["half_clk*"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Outline: a 1.6:1 rectangle at about 53% utilization (cells, taps and memories over the
# core), which at release 1.3's placed area of 9,413 um2 is 53% to 56%
[[goal]]
figure = "die_area_um2"
min = 17350
max = 18360
