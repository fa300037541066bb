Clock gating of release 1.3
===========================

Release 1.3 puts core-clock register groups and the SRAMs' clock pins behind
integrated clock gates, on release 1.2's function. This record gives the gates,
the share of clock sinks behind them, the clock figures and the power before
and after. The release 1.3 figures come from the release run of ``make
signoff`` at commit ``0539bdd`` (runs part-09 and top-15), the release 1.2
figures from that release's run at ``32011f5`` (part-08, top-13 and top-14).

The gates
---------

The power breakdown of release 1.2 (run record Power of release 1.2 and the
goals of release 1.3) chose the groups: core-clock groups of 8 flops or more
that hold on most clocks, and every SRAM, whose clock pin costs 2.69 pJ an edge
while its ``ce`` is high on 15 to 20% of clocks. The specification, section
Clock gating, lists each gated group and its enable.

=======================  ==========  ==========  ======================================
Level                    Gates       SRAM gates  Clock sinks behind gates
=======================  ==========  ==========  ======================================
Partition                118         5           5,453 of 7,500 (72.7%)
Top, its own logic       105         8           4,314 of 8,849 (48.8%)
Block, flat              1,049       48          47,938 of 68,849 (69.6%)
=======================  ==========  ==========  ======================================

The sinks are the edge-triggered clock pins that the clock report counts
(``make measure``, ``clock_gates.rpt`` at SS). A partition's gates see the
clock 91.9 to 159.9 ps after its clock pin at SS, and their registers 49 to
106 ps later (the gate's offset *d*\ :sub:`g` of the specification). The top's
own gates see it 429.0 to 486.5 ps after the top's pin, and their registers
59 to 108 ps later.
Synthesis kept every gate (``grep -c ICGx2`` of each netlist: 118 and 105).

Building the tree through the gates took three changes to the layout
(``flow/cts.tcl``, ``flow/cts_takahe_lpm.tcl``):

- A memory's gate drives a buffer of its leaf's size, which drives the
  memory's clock pin; alone the gate took 71 ps at FF to switch that pin,
  which put the memory's clock 68 ps after its registers and doubled the hold
  cells at the memories' inputs. The gate takes its clock from the tree level
  that brings the memory's clock pin closest to its leaf's registers.
- At the top, the trees behind the register gates are built before the tree
  above them, so that the builder counts the gates' own delay; built in one
  pass, the registers behind gates came up to 131 ps after the others in a
  trial. A gate whose registers are still more than 15 ps late moves up the
  tree (``flow/gate_balance.tcl``). In the release run the registers behind
  gates came at most 27.1 ps after the others once the tree stood, 2 gates
  moved up, and 8 stayed between 15 and 21.1 ps late.
- In the partition, the 500 registers that capture the link inputs are
  clocked one leaf early, because the tree through the gates is about 30 ps
  deeper than release 1.2's and those registers need their whole insertion
  delay in data delay (run record Hold cells of the partition by class).

Clock figures
-------------

==================================  =========  ===========  ===========
Figure (``make measure``)           Limit      Release 1.2  Release 1.3
==================================  =========  ===========  ===========
Core clock insertion, flat, SS      600 ps     515.4 ps     554.0 ps
Divided clock insertion, flat, SS   700 ps     564.8 ps     561.6 ps
Skew in a partition                 80 ps      21.7 ps      65.7 ps
Skew across the block (core)        100 ps     47.8 ps      78.3 ps
Skew at crossing registers          80 ps      60.2 ps      46.3 ps
==================================  =========  ===========  ===========

The release 1.2 column is release 1.0's layout (top-11 with part-06), which
release 1.2 kept. Insertion and skew are measured at every register, gated or
not, and at the memories. The latest core sink is a result bank's clock pin
behind its gate and buffer. The partition's skew runs from its early link
input registers (161.6 ps from its pin) to its latest memory clock pin
(227.3 ps). Every figure stays within its limit at both corners, and the
sign-off's clock check passes at both levels, its gating slack included.

G1 and G2
---------

- G1: the clock gate's unit testbench (``make unit``) has a gated register
  take the values from before its edge while the enable, the data and a reset
  release change on that edge, in the simulator and in a Verilator build with
  the sign-off's bench options; a model of the gate that raises its output in
  the update step fails it in both. Only core-clock registers are gated. The
  locked bench's reset runs pass on the gated RTL at both levels.
- G2: each enable has a setup and a hold check against the rising edge at its
  gate. The sign-off's slack check, whose checks include the gating checks,
  passes at every corner in both modes at both levels. Timed by the layout tool
  on the extracted wires of the release layouts (the enable pins of every
  ``ICG*`` cell, ``find_timing_paths -to``), the worst enable has +39.9 ps of
  setup at SS in the partition, at the stage's link gate, whose enable gathers
  the 24 slots' link writes, and +118.6 ps at the top, at a result bank's gate;
  the worst hold is +87.0 and +77.1 ps at FF.

Power
-----

The sign-off's power at the bench workload (``test=workload``, mode ``func``,
TT), by group, before (part-08, top-14) and after (part-09, top-15), as
``scripts/power_report.py`` reads it from each run:

=========================  ==============  ==============  ==============  ==============
Group (mW)                 Partition 1.2   Partition 1.3   Block 1.2       Block 1.3
=========================  ==============  ==============  ==============  ==============
Clock tree                 4.532           2.348           6.259           4.412
Sequential                 10.108          3.472           12.267          7.022
Combinational              1.974           1.648           4.754           4.289
Macros                     22.878          10.379          365.377         172.060
Leakage (in the above)     0.680           0.709           1.130           1.187
Total                      39.492          17.847          388.658         187.782
=========================  ==============  ==============  ==============  ==============

The block's groups are the top's own cells, and its macros hold the eight
partitions at their own run's figure, the result banks and the fixed memory
power of the specification (7.0 mW a partition, 24 mW of result banks).

The partition falls by 54.8%, against the aim of 15% (33.5 mW) and the goal of
28.0 mW. The memories' clock pins give most of it: each memory's Liberty power
falls from 3.17 mW to 0.63 to 0.75 mW, as its clock now toggles only with
``ce`` (16 to 20% of clocks), 12.5 mW in all, as estimated. The
flops fall from 10.1 mW to 3.5 mW and the tree from 4.5 to 2.3 mW, 8.8 mW
together against 8.7 mW estimated less the gates' own 0.6 mW. By module
(cells named by their module; synthesis names its gates by no module):

==========================  ==============  ==============
Module (mW)                 Release 1.2     Release 1.3
==========================  ==============  ==============
``u_stage``                 18.279          5.182
Clock tree                  4.530           2.278
``u_root_lookup``           3.500           0.838
``u_return``                2.204           0.225
Gates named by no module    1.978           1.652
``u_bid_queue``             0.927           0.172
``u_exit_queue``            0.680           0.123
``u_table_access``          0.199           0.198
``u_key_input``             0.147           0.147
==========================  ==============  ==============

The block falls by 51.7%, from 388.66 mW to 187.78 mW, against the aim of
330 mW and the goal of 280 mW. Of it, 142.8 mW is the eight partitions at their
own run's 17.85 mW, and the top's own part falls from 72.7 mW to 45.0 mW: the
result banks' Liberty power from 25.4 mW to 5.3 mW (each bank's clock pin now
toggles only with ``ce``, 14 to 20% of clocks), the flops from 12.3 to 7.0 mW
and the tree from 6.3 to 4.4 mW. By module of the top:

==========================  ==============  ==============
Module (mW)                 Release 1.2     Release 1.3
==========================  ==============  ==============
``u_results``               31.412          9.151
Clock tree                  6.255           4.342
Gates named by no module    4.757           4.292
``u_crossbar``              4.474           2.398
``u_control``               1.176           0.213
``u_engine``                0.498           0.460
``u_clocks``                0.150           0.148
==========================  ==============  ==============

What was measured and what was not: the power figures and the memories'
``ce`` duty are the sign-off's, from its gate-level run of the bench
workload without cell delays, so glitch power is left out. The gates' share
of open clocks was not read from the runs; the estimate took it as twice the
flops' change share.
