# Takahe-LPM top level: limits from the specification
kind = "block"
kit = "asap7"

# The requirements estimate the top's own logic at about 17,000 cells; the ceiling is twice that
cells = 34000

[limits]
# 3% per rail in all: 2% at the top, 1% inside each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.0

# Clocks, functional mode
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
name = ["update_clk"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.100]

# Clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Pipe ports: the neighbouring pipe logic is adjacent
[[timing.port]]
name = ["pipe*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite: the fabric is far away
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Update stream: the CPU complex is across the die
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 1.780]
output_ns = [0.0, 1.780]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Test, reset and clock ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift mode, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained acceptance on the bench route set: 90% at four ring lanes, scaled by lanes
# over four below four; the design has three lanes, set from its first synthesis
[[goal]]
figure = "bench_accept_pct"
min = 67.5

# Key to result with no contention, in core clocks
[[goal]]
figure = "bench_key_to_result_cycles"
max = 48

# Die outline: eight partitions at their 53% outline, channels of at most 12 um, and the
# spine that the upright result banks need
[[goal]]
figure = "die_area_um2"
max = 280000
