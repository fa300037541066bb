# Takahe-LPM top level sign-off configuration

include = "signoff/takahe_lpm.limits.toml"
design = "designs/takahe_lpm.json"

# The constraint audit of the functional SS session runs on one thread and did not finish in
# the hour that the default patience of 3 gives it, so every time-out is doubled
patience = 6

# The partition's routed views; the early check before routing names its placed views instead
[vars]
partition_views = "build/lpm_partition/views"

[files]
synth = "build/takahe_lpm/synth.v"
def = "build/takahe_lpm/final.def"
gds = "build/takahe_lpm/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/takahe_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/takahe_lpm.shift.sdc"]

# Memories, the partition's own included
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hardened partition
[[macro]]
name = "lpm_partition"
lef = "$partition_views/lpm_partition.lef"
gds = "build/lpm_partition/final.gds"
report = "build/signoff/lpm_partition/report.json"
lib = { slow = "$partition_views/lpm_partition_ss.lib", typical = "$partition_views/lpm_partition_tt.lib", fast = "$partition_views/lpm_partition_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the top's own chains are stitched by location after the first global placement, and they are ordered again on the built clock tree"

[[allow]]
what = "latch"
names = ["scan_domain_lockup_*"]
reason = "where one of the top's chains passes from the core clock tree to a divided clock's tree, a lockup latch on the launching flop's clock, open while the clock is low, gives the hop half a scan period of hold"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "half_rst_n", "update_rst_n"]
to = ["u_clocks.u_core_sync.first", "u_clocks.u_half_sync.first", "u_clocks.u_update_sync.first"]
reason = "the three resets are asynchronous at the ports, and each is released through its own two-stage synchronizer in its own domain before it is used or distributed: the core reset on the core clock, the half reset on the half clock and the update reset on the update clock"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot", "axi_wstrb", "axi_wdata[7]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the control registers are whole 32-bit words at word addresses, so the byte offset, the byte strobes and the protection bits are ignored as the register map states, and write data bits 7, 30 and 31 belong to no writable field"

[[allow]]
what = "unread_input"
names = ["upd_data[63]", "upd_data[64]", "upd_data[65]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]"]
reason = "update word bits 77 to 63 belong to no field of any command"

# Power at the bench workload, from release 1.4's figure of 187.546 mW (the release 1.4
# record) with the costs of the crosstalk repair: eight partitions at 0.39 mW each (see the
# partition's goal), and about 0.3 mW for the top's own sharper edges, taken as 1.5% of the
# 21 mW of its logic outside the result banks. Fewer hold cells at the top (about 580 fewer
# delay cells) are not counted. Expected 190.97 mW; the goal adds eight times the partition's
# 0.05 mW for the layout's spread and rounds up to 0.1 mW.
[[goal]]
figure = "power_mw"
max = 191.4
