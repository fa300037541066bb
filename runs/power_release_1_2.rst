Power of release 1.2 and the goals of release 1.3
=================================================

This record breaks down the sign-off's power of release 1.2 at both levels and
sets the power goals of release 1.3 from it, before the gated RTL was laid
out. The figures come from the sign-off runs of release 1.2 (part-08 and the
changed top, top-14), at the bench's ``test=workload`` run, mode ``func``,
corner TT. The tables were written by ``scripts/power_report.py`` from each
run's ``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json``::

   python3 scripts/power_report.py --run RUN --level lpm_partition --groups 24
   python3 scripts/power_report.py --run RUN --level takahe_lpm --groups 20 \
     --partition-before 39.492 --partition-after 18.926

Where the power goes
--------------------

In the partition (39.49 mW), 22.88 mW is macro power: the fixed 7.0 mW of
the specification's memory figures (1.5 mW for each 256x64 and 1.0 mW for
the 256x32) and 15.9 mW of the memories' Liberty power, nearly all of it
their clock pins. Each memory's ``clk`` pin costs 1.345 pJ on each edge, on
every clock whether ``ce`` is high or not, which is 3.03 mW at 1.125 GHz,
while ``ce`` is high 16 to 20% of the time. The flops take 10.1 mW, about
1.3 uW each whatever their activity, which is their clock pins, and the
clock tree 4.5 mW. The logic between flops takes only 2.0 mW.

At the top (388.66 mW), 315.9 mW is the eight partitions at their own
figure. Of the top's own 72.7 mW, the eight result banks take 24.0 mW fixed
and 25.4 mW of Liberty power, again nearly all clock pins, and the top's
logic 23.3 mW (clock tree 6.3, flops 12.3, logic between them 4.8).

Partition
~~~~~~~~~

::

   ========================  ==========
   Group                     mW
   ========================  ==========
   clock tree                     4.532
   sequential                    10.108
   combinational                  1.974
   macros                        22.878
   leakage (in the above)         0.680
   total                         39.492
   ========================  ==========

   By module, from the instance names (flops, macros and named cells; synthesis names its gates by no module), without the fixed macro power:

   ====================================  =======  ==========
   Module                                Cells    mW
   ====================================  =======  ==========
   u_stage                                  3976      18.279
   clock tree                                312       4.530
   u_root_lookup                             234       3.500
   u_return                                 1721       2.204
   gates and buffers named by no module    38465       1.978
   u_bid_queue                               692       0.927
   u_exit_queue                              506       0.680
   u_table_access                            143       0.199
   u_key_input                               208       0.147
   u_inflight                                 22       0.031
   u_clocks                                    9       0.018
   ====================================  =======  ==========

   Memories (ce duty is the share of time that the macro's ce pin is high):

   ==========================================  ================  ==========  ==========  =======
   Instance                                    Cell              Internal    Total mW    ce duty
   ==========================================  ================  ==========  ==========  =======
   u_root_lookup.u_root.u_ram                  fakeram7_256x32        3.034       3.172    0.201
   u_stage.u_bank[0].u_ram.u_ram               fakeram_256x64         3.032       3.176    0.163
   u_stage.u_bank[1].u_ram.u_ram               fakeram_256x64         3.032       3.170    0.171
   u_stage.u_bank[2].u_ram.u_ram               fakeram_256x64         3.032       3.185    0.187
   u_stage.u_bank[3].u_ram.u_ram               fakeram_256x64         3.032       3.175    0.169
   ==========================================  ================  ==========  ==========  =======

   Register groups, the first 24 by power (7496 flops, 10.103 mW in all):

   ==================================================  =======  =====  =======  ========  ====  ========
   Group                                               Clock    Flops  mW       Changes   Gate  Saving
   ==================================================  =======  =====  =======  ========  ====  ========
   u_return.entries                                    core      1600    2.069    0.0021  yes      1.965
   u_stage.slot_key                                    core      1056    1.395    0.0134  yes      1.326
   u_stage.slot_walk                                   core       672    0.918    0.0121  yes      0.872
   u_bid_queue.u_queue.entries                         core       600    0.793    0.0050  yes      0.753
   u_stage.arrival                                     core       360    0.552    0.0695  no       0.000
   u_exit_queue.u_root_queue.entries                   core       296    0.392    0.0004  yes      0.372
   u_stage.ring_out_data                               core       216    0.349    0.0881  no       0.000
   u_exit_queue.u_leave_queue.entries                  core       148    0.197    0.0140  yes      0.187
   u_stage.slot_link                                   core       120    0.162    0.0007  yes      0.154
   u_stage.u_east_queue.storage                        core       120    0.159    0.0093  yes      0.151
   u_stage.u_free.storage                              core       120    0.158    0.0095  yes      0.150
   u_stage.u_exit_queue.storage                        core       120    0.155    0.0006  yes      0.148
   u_stage.g_bank.u_eval.result_target                 core        96    0.138    0.0207  no       0.000
   u_stage.slot_nibble                                 core        96    0.126    0.0139  yes      0.120
   u_bid_queue.bid_data                                core        72    0.104    0.0365  yes      0.096
   u_root_lookup.bid_push_lookup                       core        72    0.100    0.0411  yes      0.092
   u_table_access.tbl_rdata                            core        64    0.093    0.0000  yes      0.089
   u_stage.g_bank.u_eval.eval_external_below           core        64    0.090    0.0054  no       0.000
   u_key_input.entry_dst                               divided    128    0.088    0.0421  no       0.000
   u_stage.node_access_rdata                           core        64    0.087    0.0000  yes      0.083
   u_stage.g_bank.u_eval.eval_result_base              core        56    0.087    0.0840  no       0.000
   u_stage.access_wdata                                core        64    0.086    0.0021  no       0.000
   u_table_access.access_wdata                         core        64    0.086    0.0021  yes      0.082
   u_stage.g_bank.u_eval.eval_internal_select          core        60    0.085    0.0218  no       0.000
   ==================================================  =======  =====  =======  ========  ====  ========

Top
~~~

::

   ========================  ==========
   Group                     mW
   ========================  ==========
   clock tree                     6.259
   sequential                    12.267
   combinational                  4.754
   macros                       365.377
   leakage (in the above)         1.130
   total                        388.658
   ========================  ==========

   By module, from the instance names (flops, macros and named cells; synthesis names its gates by no module), without the fixed macro power:

   ====================================  =======  ==========
   Module                                Cells    mW
   ====================================  =======  ==========
   u_results                                4100      31.412
   clock tree                                449       6.255
   gates and buffers named by no module    47264       4.757
   u_crossbar                               3172       4.474
   u_control                                 915       1.176
   u_engine                                  607       0.498
   u_clocks                                   71       0.150
   ====================================  =======  ==========

   Memories (ce duty is the share of time that the macro's ce pin is high):

   ==========================================  ================  ==========  ==========  =======
   Instance                                    Cell              Internal    Total mW    ce duty
   ==========================================  ================  ==========  ==========  =======
   u_results.g_bank[0].u_bank.u_ram            fakeram7_2048x39       3.032       3.180    0.155
   u_results.g_bank[1].u_bank.u_ram            fakeram7_2048x39       3.032       3.177    0.186
   u_results.g_bank[2].u_bank.u_ram            fakeram7_2048x39       3.032       3.180    0.180
   u_results.g_bank[3].u_bank.u_ram            fakeram7_2048x39       3.032       3.190    0.173
   u_results.g_bank[4].u_bank.u_ram            fakeram7_2048x39       3.032       3.182    0.170
   u_results.g_bank[5].u_bank.u_ram            fakeram7_2048x39       3.032       3.178    0.136
   u_results.g_bank[6].u_bank.u_ram            fakeram7_2048x39       3.032       3.179    0.201
   u_results.g_bank[7].u_bank.u_ram            fakeram7_2048x39       3.032       3.176    0.161
   ==========================================  ================  ==========  ==========  =======

   Register groups, the first 20 by power (8843 flops, 12.261 mW in all):

   ==================================================  =======  =====  =======  ========  ====  ========
   Group                                               Clock    Flops  mW       Changes   Gate  Saving
   ==================================================  =======  =====  =======  ========  ====  ========
   u_results.g_input.u_queue.entry                     core      1776    2.330    0.0099  yes      2.213
   u_crossbar.g_buffer.u_queue.entry                   core      1728    2.300    0.0135  yes      2.185
   u_crossbar.inj_data                                 core      1152    1.731    0.0447  no       0.000
   u_results.ret_data                                  core       408    0.677    0.1138  no       0.000
   u_results.word                                      core       312    0.534    0.1255  no       0.000
   u_results.read_entry                                core       296    0.439    0.0708  no       0.000
   u_results.data_entry                                core       264    0.399    0.0875  no       0.000
   u_results.word_entry                                core       264    0.398    0.0875  no       0.000
   u_control.g_pipe_counters.u_results_count.count     core       256    0.349    0.0104  yes      0.331
   u_control.g_pipe_counters.u_misses_count.count      core       256    0.349    0.0001  yes      0.331
   u_control.g_error_counters.u_error_count.count      core       128    0.175    0.0000  yes      0.166
   u_results.event_ptr                                 core       112    0.168    0.0802  no       0.000
   u_results.g_input.u_queue.head_fast                 core        96    0.135    0.0461  yes      0.123
   u_results.ahead                                     core        64    0.117    0.2179  no       0.000
   u_engine.u_fifo.entries                             divided    324    0.113    0.0225  no       0.000
   u_crossbar.head_wait                                core        64    0.093    0.0438  yes      0.085
   u_results.data_bank                                 core        64    0.092    0.0389  no       0.000
   u_engine.tbl_wdata                                  core        64    0.088    0.0194  yes      0.083
   u_engine.table_rdata                                core        64    0.087    0.0000  yes      0.083
   u_results.g_input.u_queue.read_slot                 core        48    0.072    0.0555  yes      0.064
   ==================================================  =======  =====  =======  ========  ====  ========

"Changes" is the share of core clocks on which a flop's value changes, the
mean over the group, which is a lower bound of its share of loads. The big
groups of the partition change on 0.04 to 1.4% of clocks (return entries
0.2%, slot keys 1.3%, queue entries 0.5%), and those of the top on 1.0 to
1.4% (result queue and bid buffer entries). A group is gated in this
estimate if it is on the core clock, has a hold multiplexer, holds 8 flops
or more and changes on fewer than 25% of clocks.

The estimate
------------

A gated flop keeps its clock pin's power on the clocks on which its gate is
open, taken as twice its change share and at least 5%. Half of the clock
tree's power is taken to be in the leaf nets, and the gated sinks' share of
it is saved on 90% of clocks. A gate costs about two flops' clock pins. A
memory behind a gate keeps its clock pin's power on the share of clocks with
``ce`` high. The script's summary lines::

   estimate: gated flops 5714 of 7496; flop saving 7.195 mW; leaf clock saving 1.555 mW; memory clock saving 12.458 mW; gate cost 0.642 mW; partitions 0, their saving 0.000 mW; level 39.492 mW, estimate after gating 18.926 mW
   estimate: gated flops 4877 of 8843; flop saving 6.174 mW; leaf clock saving 1.553 mW; memory clock saving 20.124 mW; gate cost 0.564 mW; partitions 8, their saving 164.528 mW; level 388.658 mW, estimate after gating 196.841 mW

So the partition is estimated at 18.9 mW and the top at 196.8 mW, half of
release 1.2, against aims of 33.5 mW and 330 mW (15% below release 1.2).
The memories' clock pins give 12.5 mW of the partition's 20.6 mW saving and
20.1 mW of the top's own 27.3 mW.

The goals
---------

The memory saving is the part that rests on the kit's figures and the
measured ``ce`` duty alone, and it meets both aims by itself. The goals are
set from it, and the register saving, whose open share is estimated, is
margin:

- Partition: 39.49 mW less the memories' 12.46 mW, plus the gates' 0.64 mW,
  is 27.7 mW. Goal: ``power_mw`` at most 28.0 mW.
- Top: eight partitions at the goal's 28.0 mW (224.0 mW), plus the top's own
  72.7 mW less the result banks' 20.1 mW and plus 0.6 mW of gates
  (53.2 mW), is 277.2 mW. Goal: ``power_mw`` at most 280 mW.

The goals stand in ``signoff/lpm_partition.toml`` and
``signoff/takahe_lpm.toml``.

What was measured and what was estimated
----------------------------------------

The power, the memories' ``ce`` duty and the flops' change shares were read
from the sign-off runs. The gates' open shares, the leaf share of the tree
and the gates' own power are estimates. Glitch power is left out, as in the
sign-off's run, which takes its activity from a run without cell delays.
