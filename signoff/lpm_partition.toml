# Pipe partition sign-off configuration

include = "signoff/lpm_partition.limits.toml"
design = "designs/lpm_partition.json"

[files]
synth = "build/lpm_partition/synth.v"
def = "build/lpm_partition/final.def"
gds = "build/lpm_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lpm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_partition.shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Result bank, which the bench instantiates around the partition
[[macro]]
name = "fakeram7_2048x39"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain leaves the partition through a lockup latch, open while the clock is low, which gives the next level's first flop half a scan period of hold margin"

[[allow]]
what = "latch"
names = ["scan_domain_lockup_*"]
reason = "where a chain passes from the core clock tree to the half clock tree, a lockup latch on the launching flop's clock, open while the clock is low, gives the hop half a scan period of hold"

# Pipe ports, from the top's 710 ps with 40 ps of channel and 50 ps of skew
[[timing.port]]
name = ["pipe_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ring hops, one core cycle registered at both ends, with the hold budget of a pair:
# outputs at least 30 ps after the mean, inputs from 10 ps after it
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.010, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Top links, one core cycle registered at both ends: outputs as on the ring, inputs from
# 25 ps after the mean, since the top repairs the rest of these links in the spine
[[timing.port]]
name = ["bid_*", "inj_*", "exit_*", "ret_*", "tbl_*", "epoch_empty*", "core_rst_n", "half_rst_n", "div_phase"]
modes = ["func"]
input_ns = [0.025, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ring hops and top links in scan shift mode, with the functional hold budget
[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.010, 4.0]
output_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bid_*", "inj_*", "exit_*", "ret_*", "tbl_*", "epoch_empty*", "core_rst_n", "half_rst_n", "div_phase"]
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [-0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Power at the bench workload, from the sign-off power of release 1.5's partition trial at
# release 1.4's core: 18.181 mW against release 1.4's 17.803 mW, for the sharper edges and the
# SLVT swaps of the crosstalk repair (run record Crosstalk). The larger core lengthens the
# outline's sides by 0.8%, about 0.01 mW of wire. Expected 18.19 mW; the goal adds 0.05 mW for
# the layout's spread.
[[goal]]
figure = "power_mw"
max = 18.24
