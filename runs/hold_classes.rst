Hold cells of the partition by class
====================================

This record reads the partition's hold cells by class before and after the
release 1.3 changes. The tables were written by ``make
lpm_partition/hold_classes`` (``scripts/hold_classes.tcl``): each hold cell is
classed by the launch and capture clocks of the path it sits on, by whether
the path is functional or a scan shift path, by whether it runs inside the
partition or starts at an input port (``in:``), and by its load at the end of
the cell's chain. "Without" is the worst path's hold slack on the extracted
wires less the delay of its hold stages, at the worst scene, in ps.

Release 1.2
-----------

Release 1.2's final partition (run part-08), read in place from that
release's build (``make lpm_partition/hold_classes HOLD_BUILD=...``)::

   clocks           path       place    end     cells  loads   cts  route   func  shift clear  near  deep      min   median
   core>core        functional inside   D           5      2     3      2      5      0     0     0     5    -68.0    -68.0
   core>core        functional inside   macro     338    236   232    106    338      0    22   272    44    -32.9    -11.9
   core>core        scan       inside   SI         45     43     3     42     45      0    37     8     0      2.2      9.8
   core>half        functional inside   D           3      2     1      2      3      0     1     2     0     -2.8     -2.8
   core>half        scan       inside   SI         58     23    46     12     58      0     0    40    18    -24.3    -17.4
   half>core        functional inside   macro      20      8    17      3      0     20     3    17     0    -11.0      2.3
   half>core        scan       inside   SI         18     16     9      9      0     18     7    11     0     -0.5      4.2
   in:core>core     functional boundary D         656    373   594     62    656      0     9   647     0    -17.5    -11.2
   in:core>core     scan       boundary SI          5      4     5      0      5      0     0     5     0    -10.8    -10.5
   in:half>half     functional boundary D          37     37     8     29     37      0    19    18     0     -1.4      5.1

   cells classed 1185 of 1185

All of them were added before detailed routing: 918 at the clock tree stage
on the placement estimate with a 6 ps margin, and 267 on the global routes.
The boundary class is almost all on two port groups, ``ring_in_data`` (397
cells) and ``inj_data`` (243), whose earliest arrival is 0 ps at the clock
pin by the port budget, so each of their registers needs its whole clock
insertion delay in data delay.

The reading and the goal
~~~~~~~~~~~~~~~~~~~~~~~~

Lockup latches where the chains pass between the core and half trees remove
the 76 cells of the two crossing scan classes. Repair before routing only
beyond 20 ps, and the rest on the extracted wires in a hold ECO with the
kit's delay cells, leaves 617 loads that still need delay, all but 10 of
them 30 ps or less, which one delay cell gives: about 627 cells. The goal
was set at 630 (``HOLD_CELL_GOAL`` in ``scripts/measure.mk``), against the
aim of 593, half of 1,185.

Release 1.3
-----------

The gated partition's final layout (run part-09, the release run's ``make
lpm_partition/hold_classes``)::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D          55     44    19      0    36     55      0    41     2    12    -66.3     15.3
   core>core        functional inside   macro     175    134    51      0   124    175      0    38    82    55    -29.0     -6.1
   core>core        scan       inside   SI        147    129     0      0   147    147      0    97    50     0    -10.8      7.7
   core>half        functional inside   D           3      2     0      0     3      3      0     1     2     0     -1.3     -1.3
   core>out:core    functional boundary port       41     41     0      0    41     41      0    41     0     0     11.0     17.9
   half>core        functional inside   macro      11      8     0      0    11      0     11     0    11     0     -9.5     -9.3
   in:core>core     functional boundary D         519    366    10      0   509      0    519    28   490     1    -23.4     -4.6
   in:core>core     scan       boundary SI          8      4     2      0     6      0      8     1     4     3    -22.0    -19.9
   in:half>half     functional boundary D          73     55     0      0    73     73      0     8    65     0     -8.5     -0.8

   cells classed 1032 of 1032

1,032 cells, 13% fewer than release 1.2's 1,185, against the goal of 630:
the goal is missed. 950 of them come from the hold ECO on the extracted wires
and 82 from the repair before routing. The attempts, in the order made:

1. Lockup latches and the hold ECO. The chains now run one domain at a
   time on the built tree and pass to the half tree through one lockup latch
   each, and the crossing scan classes are gone (76 cells before). Hold is
   repaired before routing only beyond 20 ps, and the rest in the hold ECO
   (``flow/eco.tcl``) with the kit's delay cells. On the gated partition this
   gave 2,337 cells, because the gates had moved two things: the memories'
   clock pins came 68 ps after their registers at FF (a memory's gate
   driving the macro's clock pin alone takes 71 ps there, where the leaf
   buffer it replaced took 17), and the tree balanced every register to the
   registers behind gates, 190 to 209 ps from the clock pin against 168 to
   174 ps in release 1.2.
2. Memory clocks. Each memory's gate now drives a buffer of its leaf's size,
   and takes its clock from the tree level that brings the memory's clock
   pin closest to its leaf's registers (within 5 to 12 ps). The memory class
   fell from 813 cells to 124, below release 1.2's 338: 1,483 cells.
3. Early link input registers. The 500 registers that capture the link
   inputs take their clock from a buffer one level above their leaf. The
   boundary class fell from 1,077 cells to 507: 1,038 cells in that trial,
   1,032 in the release run, whose layout ran with 4 threads.

What limits it: the classes at the inputs (600 cells) need the registers' whole
insertion delay in data delay, because the port budget lets a link input
change at the clock pin's edge, and the gated tree is about 30 ps deeper
than release 1.2's. The scan shift class inside the partition grew from 45
to 147 cells as the chains were ordered on the tree. The hold ECO adds
delay cells in steps of 13 to 17 ps at FF and leaves hold at +10.5 ps
against its 6 ps margin.

Inserted cells of the partition
-------------------------------

``make lpm_partition/inserted_cells`` on the final partition of each release
(release 1.2's read in place from its build):

===============================================  =============  =============
Class (``inserted_cells.rpt``, final)            Release 1.2    Release 1.3
===============================================  =============  =============
Hold cells before routing                        1,185          82
Hold cells in the ECO on the extracted wires     0              950
Global placement buffers                         2,998          2,332
Setup repair buffers                             580            788
Setup repair, rebuilt logic                      324            436
Design repair, slew                              10             26
Port buffers, inputs and outputs                 1,017          1,017
Tie cells                                        8              18
Clock tree buffers                               307            644
Clock buffers at memories                        5              5
Scan enable buffers                              264            254
Lockup latches                                   4              8
All inserted cells                               6,706          6,562
===============================================  =============  =============

The clock tree doubled with the trees behind the gates and the buffers at the
early link input registers, and the chains gained a lockup latch each.
