# Takahe-LPM top level after the release 1.2 ECO

include = "signoff/takahe_lpm.limits.toml"
design = "designs/takahe_lpm_eco.json"

# The partition's routed views; the early check before routing names its placed views instead
[vars]
partition_views = "build/lpm_partition/views"

# The patched RTL's synthesis and the changed layout
[files]
synth = "build/eco/synth.v"
def = "build/takahe_lpm/change.def"
gds = "build/takahe_lpm/change.gds"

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
reason = "the three resets are asynchronous at the ports, and each is released through its own two-stage synchronizer on the core clock before it is distributed"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot", "axi_wstrb", "axi_wdata[7]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the control registers are whole 32-bit words at word addresses, so the byte offset, the byte strobes and the protection bits are ignored as the register map states, and write data bits 7, 30 and 31 belong to no writable field"

[[allow]]
what = "unread_input"
names = ["upd_data[63]", "upd_data[64]", "upd_data[65]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]"]
reason = "update word bits 77 to 63 belong to no field of any command"

# Start of the ECO: release 1.1's routed top
[frozen]
start = "build/takahe_lpm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
# Exceptions, written by scripts/eco_except.py from the ECO's cell list
# Gates of the old cones that drive nothing once the changed registers take their new cones
  "_58015_",
  "_58017_",
  "_58020_",
  "_58021_",
  "_58022_",
  "_58023_",
  "_58025_",
  "_58026_",
  "_58028_",
  "_58029_",
  "_58030_",
  "_58031_",
  "_58039_",
  "_68754_",
  "_68755_",
  "_68756_",
  "_68757_",
  "_68758_",
  "_68759_",
  "_68760_",
  "_68761_",
  "_68762_",
  "_68763_",
  "_68764_",
  "_68765_",
  "_68766_",
  "_68767_",
  "_71545_",
  "_71546_",
  "_71547_",
  "_71548_",
  "_71549_",
  "_71550_",
  "_71551_",
  "_71552_",
  "_71553_",
  "_71554_",
  "_71555_",
  "_71556_",
  "_71557_",
  "_71558_",
  "_71559_",
  "_71560_",
  "_71561_",
  "_71562_",
  "_71563_",
  "_71564_",
  "_71565_",
  "_71566_",
  "_71567_",
  "_71568_",
  "_71569_",
  "_71570_",
  "_71571_",
  "_71572_",
  "_71573_",
  "_71574_",
  "_71575_",
  "_71576_",
  "_71577_",
  "_71578_",
  "_71579_",
  "_71580_",
  "_71581_",
  "_71582_",
  "_71583_",
  "_71584_",
  "_71585_",
  "_71586_",
  "_71587_",
  "_71588_",
  "_71589_",
  "_71590_",
  "_71591_",
  "_71592_",
  "_71593_",
  "_71594_",
  "_71595_",
  "_71596_",
  "_71597_",
  "_71598_",
  "_71599_",
  "_71600_",
  "_71601_",
  "_71602_",
  "_71603_",
  "_71604_",
  "_71605_",
  "_71606_",
  "_71607_",
  "_71608_",
  "_71609_",
  "_71610_",
  "_71611_",
  "_71612_",
  "_71613_",
  "_71614_",
  "_71615_",
  "_71616_",
  "_71617_",
  "_71618_",
  "_71619_",
  "_71620_",
  "_71621_",
  "_71622_",
  "_71623_",
  "_71624_",
  "_71625_",
  "_71626_",
  "_71627_",
  "_71628_",
  "_71629_",
  "_71630_",
  "_71631_",
  "_71633_",
  "_71634_",
  "_71635_",
  "_71636_",
  "_71637_",
  "_71638_",
  "_71639_",
  "_71640_",
  "_71641_",
  "_71644_",
  "_71647_",
  "_71648_",
  "_71650_",
  "_71652_",
  "_71653_",
  "_71654_",
  "_71655_",
  "_71656_",
  "_71657_",
  "_71658_",
  "_71659_",
  "_71660_",
  "_72504_",
  "_72505_",
  "_72506_",
  "_72507_",
  "_72508_",
  "_72509_",
  "_72510_",
  "_72511_",
  "_72512_",
  "_72513_",
  "_72514_",
  "_72515_",
  "_72516_",
  "_72517_",
  "_72518_",
  "_72519_",
  "_72520_",
  "_72521_",
  "_72522_",
  "_72523_",
  "_72524_",
  "_72525_",
  "_72526_",
  "_72527_",
  "_72528_",
  "_72529_",
  "_72530_",
  "_72531_",
  "_72532_",
  "_72533_",
  "_72534_",
  "_72535_",
  "_72536_",
  "_72537_",
  "_72538_",
  "_72539_",
  "_72540_",
  "_72541_",
  "_72542_",
  "_72543_",
  "_72544_",
  "_72545_",
  "_72546_",
  "_72547_",
  "_72548_",
  "_72549_",
  "_72550_",
  "_72551_",
  "_72552_",
  "_72553_",
  "_72554_",
  "_72555_",
  "_72556_",
  "_72557_",
  "_72558_",
  "_72559_",
  "_72560_",
  "_72561_",
  "_72562_",
  "_72563_",
  "_72564_",
  "_72565_",
  "_72566_",
  "_72567_",
  "_72568_",
  "_72569_",
  "_74312_",
  "rebuffer12213",
  "rebuffer12214",
  "rebuffer12446",
  "rebuffer12650",
  "rebuffer12651",
  "rebuffer12652",
  "rebuffer12653",
  "rebuffer12654",
  "rebuffer12655",
  "rebuffer13742",
  "rebuffer13800",
  "rebuffer13801",
  "rebuffer14313",
  "rebuffer14316",
  "rebuffer15296",
  "rebuffer15327",
  "rebuffer1545",
  "rebuffer15612",
  "rebuffer1668",
  "rebuffer1669",
  "rebuffer1671",
  "rebuffer20406",
  "rebuffer20506",
  "rebuffer20507",
  "rebuffer20789",
  "rebuffer21975",
# New registers, each a new sink on a leaf of its clock's tree
  "u_control.capture_dropped$_DFFE_PP_",
# End of the written exceptions
]
reason = "release 1.2 changes the error capture by an ECO on release 1.1's routed top. The gates of the changed registers' old cones that then drive nothing are removed, and the one new register hangs on a leaf of the core clock's tree beside registers of the same clock. Every other start cell keeps its place and size, and no start cell is resized."

# Size of the change
# The cones of the 38 changed registers hold 361 gates in the patched RTL's synthesis. Start
# nets that feed two or more new gates get one buffer each, about 150, and the repair of the
# new logic was put at up to a quarter of the cones. So about 600 cells are added, with a goal
# of 800. The old cones hold about as many gates as the new ones, less the logic that they share
# with registers that keep theirs, so up to 400 are removed. No start cell is resized or moved.
# About 900 nets change their pins, and the router moves some neighbours' wires as well, so up
# to 2,500 nets are routed again.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
