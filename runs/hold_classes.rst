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

Release 1.4
-----------

This section reads release 1.3's two classes of cells that clear hold
without their cell, the 41 at the link outputs and the scan shift cells
inside the partition, and records the changes that follow. The figures come
from trials on release 1.3's routed database and from one layout of the
changes on the release 1.3 outline, built from commit ``92d9472`` with 4
threads, and the last two subsections give the release layout. The class tables now count a cell as clear at the level's own hold
ECO margin (6 ps here), so release 1.3's scan shift class reads 92 clear
cells of 147 where the 5 ps threshold above read 97.

Why the cells were inserted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of these cells was put in by the hold ECO's repair at an end that
already met the 6 ps margin before the ECO. Unless it is told to repair only
the ends that miss, the repair also pads ends that meet the margin. On
release 1.3's routed database, with both corners loaded as in the ECO, the
link outputs had 15.2 to 24.0 ps of hold slack at FF and the scan inputs of
the 92 clear cells had 7.9 ps or more. Repeating the ECO on that database
with ``-hold_missed_only`` gave::

   eco: 0 slew and 950 hold buffers on the extracted wires, 0 cells resized   (as released)
   eco: 0 slew and 375 hold buffers on the extracted wires, 0 cells resized   (missed ends only)

==========================================  ===========  =================
Trial ECO on release 1.3's routed database  As released  Missed ends only
==========================================  ===========  =================
Cells inserted by the ECO                   950          375
Cells at the link outputs                   41           0
Cells in front of a scan input (SI)         133          27
Worst hold at FF, func and shift (ps)       9.9, 9.9     6.4, 6.4
==========================================  ===========  =================

The hold figures of the last row were read one corner a session, as sign-off
reads them. The other suspects were ruled out by the same database:

- Margin. Every one of these ends met the 6 ps margin before the ECO.
- Several corners in one session. With both corners loaded, the hold slack
  of the paths that end at a port or start at one moves by a median of 5 to
  9 ps, because the port budgets count from one reference pin chosen for
  both corners. At
  ``ring_in_credit[2]`` it read 15.2 ps (func) and 23.4 ps (shift) at FF with
  both corners loaded, and 21.3 ps and 16.8 ps with FF alone, so the link
  outputs met the margin either way. The scan hops inside the partition read
  the same in both kinds of session.
- Lockup latches and scan enable buffers. None of these cells stands at a
  lockup latch or a scan enable pin, and every scan cell is on a hop between
  two flops of the core tree.

The partition's hold ECO now repairs only missed ends
(``eco_hold_missed_only`` in the partition's back-end settings). The top
keeps the padding, since its cells have not been read this way.

Chain order by clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within each clock domain the chains now run from later to earlier clock
arrival, read at the slow corner on the placement estimate when the chains
are ordered on the built tree. Each next flop, or each next leaf, is the
nearest one that arrives no more than 5 ps later than the last, so long as it
lies within 8 um beyond the nearest of all. Otherwise the nearest follows. A
synchronizer's two stages stay together, the domains still pass through
lockup latches, and the chains keep 1,873 to 1,874 flops. The floorplan and
scan check reads the arrivals again and fails a hop to a clock more than
5 ps later wherever an earlier flop or leaf was left within reach, with
3 ps and 3 um allowed for the repairs after the order. Release 1.3's final
database, ordered by location, fails it::

   FAIL  chain_order   hops to a clock no later than 8.0 ps: 7384, to a later one with none earlier within reach ahead: 60, against the order: 43

=============================================  ===========  ============
Chains, clock tree stage                       Release 1.3  Release 1.4
=============================================  ===========  ============
Hops to a clock over 5 ps later                146          72
Chain wire from flop to flop (mm)              21.7         22.1
=============================================  ===========  ============

Without the 8 um reach only 21 hops went to a clock over 5 ps later, but the
chains took 23.9 mm of wire and the global routes overflowed on one gcell
edge. With a reach of 16 um 48 hops went to a later clock, and the global
routes overflowed on another edge. Both overflows were by one track, which
shows how close this outline's global routes run to their reserve.

Classes after the changes
~~~~~~~~~~~~~~~~~~~~~~~~~

``make lpm_partition/hold_classes`` on the layout of the changes::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D           1      1     0      0     1      1      0     0     1     0      1.1      1.1
   core>core        functional inside   macro      47     33    34      0    13     47      0     0    11    36    -30.6    -23.5
   core>core        scan       inside   SI         23     23     0      0    23     23      0     0    23     0     -9.4     -1.3
   core>half        functional inside   D           1      1     0      0     1      1      0     0     1     0     -1.4     -1.4
   half>core        functional inside   macro       5      5     0      0     5      0      5     0     5     0     -8.9     -8.6
   in:core>core     functional boundary D         300    299     3      0   297      0    300     0   300     0    -12.4     -5.1
   in:core>core     scan       boundary SI          4      3     1      0     3      0      4     0     2     2    -22.8    -14.2
   in:half>half     functional boundary D          38     38     0      0    38     38      0     0    38     0     -3.4      0.8

   cells classed 419 of 419

=======================================  ===========  ===============  ===========
Class                                    Release 1.3  ECO change only  Release 1.4
=======================================  ===========  ===============  ===========
Link outputs (core>out:core)             41           0                0
Scan shift inside (core>core SI)         147          24               23
Link inputs (in:core>core D)             519          305              300
Pipe inputs (in:half>half D)             73           42               38
Memories (core>core and half>core)       186          60               52
Other                                    66           26               6
All                                      1,032        457              419
=======================================  ===========  ===============  ===========

"ECO change only" is the class reading of the trial ECO above on release
1.3's routed database. The chain order takes the scan shift class from 24
to 23 cells on top of the ECO change, because nearly all of the class was
padding. Of those 23, 16 stand on hops to a clock over 8 ps later at SS,
which the order took because no earlier flop or leaf was in reach, 3 on
hops of 5 to 8 ps and 4 on hops within 5 ps.

The stage reports, which time both corners in one session, and the same
final databases timed one corner a session (setup and hold, ps):

=========  ============  ============  ============  ============
Scene      Release 1.3   Release 1.3,  Release 1.4   Release 1.4,
                         one corner                  one corner
=========  ============  ============  ============  ============
SS, func   20.7, 26.2    8.1, 26.2     8.5, 21.3     12.7, 21.3
FF, func   113.0, 9.9    119.1, 9.9    102.3, 6.1    107.2, 6.1
SS, shift  592.2, 26.2   597.2, 26.2   597.6, 12.5   604.6, 19.6
FF, shift  731.6, 9.9    737.7, 9.9    712.7, 6.1    717.9, 6.1
=========  ============  ============  ============  ============

No end is under 6 ps of hold in any scene one corner a session. The
partition's sign-off ``slack``, ``electrical`` and ``clocks`` checks pass
on this layout, with less in hand than release 1.3 had:

===========================================  ===========  ===========
Sign-off figure                              Release 1.3  Release 1.4
===========================================  ===========  ===========
``setup_slack_ns`` (SS, func)                0.029631     0.021349
``hold_slack_ns`` (FF, func)                 0.009733     0.003681
===========================================  ===========  ===========

Sign-off's worst hold ends are link inputs (``ring_in_data[193]``,
``inj_data[15]``, 3.7 ps), which it reads 2.4 ps worse than the layout
tool does one corner a session. The worst end between two registers has
10.4 ps. Flat timing of this partition in release 1.3's top (``make
flat_timing`` with the top's netlist and parasitics of release 1.3) passes
in both modes at SS and FF, with hold at 6.1 ps at FF and setup at 31.3 ps
at SS in the functional mode. Without the link output cells, the worst hold
path out of the partitions there (``bid_data[8]`` into the crossbar) has
14.4 ps at FF, where release 1.3's flat timing had 31.2 ps. The scan shift
simulation passes on all four chains of the placed and of the final
netlist. It runs without delays, so it shows the chains' order and length,
not their hold.

The hold repair at the fast corner alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link budget pairs (run record Link hold budget) ask every link output to
change no earlier than 30 ps after the partition's mean clock arrival. On the
release 1.4 outline, with the ECO above, that put 134 cells on link outputs,
72 of which the class reading, one corner a session, found clear of the 6 ps
margin without their cell (integration run i14 at ``4e1f133``). These are the
ports' paths whose slack the two-corner session reads a median 5 to 9 ps off.
The partition's hold repair now runs in a session of its own with the fast
corner alone (``ECO_HOLD_CORNERS_lpm_partition`` in the back-end rules), after
the session that widens wires, repairs slew and swaps thresholds for setup at
both corners. On the same routed database:

=========================================  ==============  ================
Hold repair of the partition's ECO         Both corners    Fast corner alone
=========================================  ==============  ================
Cells inserted by the ECO                  375             336
Cells at the link outputs                  134             50
All hold cells                             418             379
Worst hold at FF, the ECO's own reading    6.1 ps          6.1 ps
=========================================  ==============  ================

Release layout
~~~~~~~~~~~~~~

``make lpm_partition/hold_classes`` on the partition of release 1.4, built on
its final outline with the link budget pairs (integration run i14a at
``ffcd176``; the release run rebuilds the same layout)::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D          14     13     2      0    12     14      0     0    14     0     -6.9     -1.6
   core>core        functional inside   macro      38     34    15      0    23     38      0     0    35     3    -25.3    -16.3
   core>core        scan       inside   SI         22     22     0      0    22     22      0     0    22     0    -17.7     -2.5
   core>out:core    functional boundary port       50     50     0      0    50     50      0     0    50     0    -11.4     -6.9
   in:core>core     functional boundary D         189    189     5      0   184      0    189    36   153     0     -4.4      3.3
   in:core>core     scan       boundary SI          8      4     3      0     5      0      8     0     4     4    -32.3    -16.7
   in:half>half     functional boundary D          58     56    18      0    40      0     58     0    58     0    -13.0     -4.7

   cells classed 379 of 379, cells whose chain ends on loads of several classes 0
   hold classes: 379 hold cells, within the goal of 400

=======================================  ===========  ===========  ===========
Class                                    Release 1.2  Release 1.3  Release 1.4
=======================================  ===========  ===========  ===========
Link outputs (core>out:core)             0            41           50
Scan shift inside (core>core SI)         45           147          22
Link inputs (in:core>core D)             656          519          189
Pipe inputs (in:half>half D)             37           73           58
Memories (core>core and half>core)       358          186          38
Other                                    89           66           22
All                                      1,185        1,032        379
=======================================  ===========  ===========  ===========

The 50 link output cells are the price of the 30 ps that the outputs now
guarantee, and the link inputs fell from 519 to 189 with the budgets of
10 ps (ring) and 25 ps (top links). The 36 link input cells counted as clear
are read with both corners in one session by the class script; one corner a
session they are not. The sign-off's worst hold is +1.0 ps, at a pipe input
in shift mode at FF (``pipe_key_dst[29]``), which the ECO's own extraction
reads about 5 ps better.

The goal
~~~~~~~~

The goal was set from the readings before the release layout's count was
read:

- On release 1.3's routed database the ECO without its padding left 457
  cells, and the chain order one fewer: 456.
- The link budget trial on release 1.3's outline cut the top link inputs'
  cells from 226 to 66 at their budget of 25 ps, about 100 at the unpadded
  count: 356.
- The outputs at -30 ps add those whose slack without a cell lies under
  the 6 ps margin, whose class minimum was 4.6 ps, about 5: 361.
- 40 more for the spread between layouts, since the classes outside the
  link inputs held 119 and 152 cells on two layouts with the same ECO: 401.

The goal is 400 cells (``HOLD_CELL_GOAL``), and release 1.4 has 379, against
release 1.3's 1,032 and the aim of 630. The first goal drafted from these
readings, 160, assumed that a shared mean arrival would leave the link inputs
only their functional need; the clock report showed that the two modes'
means already agree within 0.3 ps, and it was dropped before any layout with
the budgets was read.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The class script times both corners in one session, so its "clear" column
reads the ports' paths a few ps off, as above; the cell counts do not depend
on it. The scan shift simulation runs without delays, so it shows the chains'
order and length, not their hold; hold on the shift paths is the sign-off's.
The top keeps its padding ECO at both corners in one session, and its cells
were not read by class this way.

Release 1.5
-----------

Release 1.5 gives the top's hold ECO what the partition got in release 1.4, a hold
repair in a session of its own at the fast corner and no padding of ends that meet the
margin, and gives the inputs of both levels their own hold margins from the offset
between the ECO's reading and sign-off's (run record Hold correlation of the ECO with
sign-off). The counts below up to section Release 1.5 as built come from a build of that
change alone, on release 1.4's partition flow, before the crosstalk repair (run record
Crosstalk) changed both levels again. Both levels were built again from the partition's
clock tree stage on, in one ``make takahe_lpm/finish`` with 4 threads. The partition's clock tree, routing and setup
session came out as in release 1.4, so the partition's changes are the ECO's alone, while
the top was laid out again from its floorplan on the new partition views.

The top's pipe inputs before the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make takahe_lpm/link_hold_cells`` on release 1.4's top, read in place from that
release's build, put 622 of its 1,097 hold cells on the pipe inputs. They stand on all
392 of the partitions' pipe input pins (``pipe_key_valid``, ``pipe_key_dst[31:0]`` and
``pipe_key_tag[15:0]`` of each of the eight partitions), 1.6 cells a pin, and every one
of them came from the hold ECO. Release 1.4's routed top, timed at FF alone, gives these
pins their need:

==========================================  ================  ================
Pipe input pins at FF alone                 Before the ECO    Release 1.4,
                                            (routed)          final
==========================================  ================  ================
Worst hold, shift mode                      -26.1 ps          +20.4 ps
Median hold, shift mode                     -22.5 ps          +24.7 ps
Best of the pin's worst, shift mode         -3.4 ps           +32.8 ps
Worst hold, functional mode                 +2.3 ps           +48.9 ps
Pins under the 5 ps margin                  392               0
==========================================  ================  ================

Every pin missed the margin, and hold itself, in shift mode, so repairing only missed
ends would have put a cell on each of them too. What the padding added was depth: the
ECO took the pins to 20 to 33 ps where it asked for 5 ps, at 1.6 cells a pin, while one
of the kit's delay cells gives 12 to 41 ps at FF (HB1 to HB4 at small loads). The top's
other cells were mostly padding: at FF alone only 10 ends between the top's own registers
missed 5 ps before the ECO, where it had put 403 cells on such paths, and about 120 ends
behind the top's other inputs.

The goal
~~~~~~~~

The goal was set from this reading before the new top was built, with the margins that
the correlation gave (16 ps behind the pipe and scan inputs, 11 ps behind the AXI and
update inputs, 5 ps elsewhere):

- The 392 pipe input pins miss 16 ps by 19 to 42 ps, which one delay cell covers up to
  about 40 ps, so the 55 pins below -24 ps take two: 447 cells.
- About 200 ends behind the top's other inputs miss 11 ps by under 20 ps, and 14 others
  miss 5 ps (10 between registers and 4 at the partitions' scan inputs), one cell each:
  661 cells.
- 10% more covers the spread between layouts: 727, rounded to 730.

The goal is ``TOP_HOLD_CELL_GOAL`` in the measurement rules, and ``make
takahe_lpm/link_hold_cells`` now fails above it. On release 1.4's top it fails::

   top link hold: FAIL 1097 hold cells, over the goal of 730

The first draft of the goal, 600, was set with the ECO's 5 ps margin everywhere, before
the correlation showed that sign-off reads the top's inputs up to 12.9 ps worse.

The top after the change
~~~~~~~~~~~~~~~~~~~~~~~~

``make takahe_lpm/link_hold_cells`` on both layouts::

   port>partition pipe before_route             13
   port>partition pipe eco                     400
   port>partition scan eco                       4
   top>top inside before_route                   5
   top>top inside eco                           56
   top>top port before_route                    55
   top>top port eco                             55
   total 588
   top link hold: 588 hold cells, within the goal of 730

==============================================  ===========  ===========
Group                                           Release 1.4  Release 1.5
==============================================  ===========  ===========
Ring hops, partition to partition               0            0
Top links, partition to top                     0            0
Top links, top to partition                     0            0
Pipe inputs, top port to partition              622          413
Scan inputs of the partitions                   6            4
The top's own paths                             403          61
The top's own ports                             66           110
All                                             1,097        588
Before routing                                  20           73
In the hold ECO                                 1,077        515
==============================================  ===========  ===========

The ECO put 400 cells on the 392 pipe input pins and left them at 17 ps or more at FF
alone. The top's own paths fell from 403 cells to 61, the padding that the repair of
missed ends leaves out. The top's own ports rose from 66 to 110, because their ends now
repair to 11 ps, and the repair before routing put 55 cells there against release 1.4's
8 on a new placement. No cell stands on a ring hop or a top link.

The partition
~~~~~~~~~~~~~

``make lpm_partition/hold_classes`` on the partition built with the pipe input margin::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D          14     13     2      0    12     14      0     0    14     0     -6.9     -1.6
   core>core        functional inside   macro      38     34    15      0    23     38      0     0    35     3    -25.3    -16.3
   core>core        scan       inside   SI         22     22     0      0    22     22      0     0    22     0    -17.7     -2.5
   core>out:core    functional boundary port       50     50     0      0    50     50      0     0    50     0    -11.4     -6.8
   in:core>core     functional boundary D         189    189     5      0   184      0    189    36   153     0     -4.4      3.4
   in:core>core     scan       boundary SI          8      4     3      0     5      0      8     0     4     4    -32.3    -16.7
   in:half>half     functional boundary D          78     58    18      0    60      0     78     0    78     0    -13.7     -8.6

   cells classed 399 of 399, cells whose chain ends on loads of several classes 0
   hold classes: 399 hold cells, within the goal of 400

The pipe inputs took 20 more cells (58 to 78), on 58 loads against 56, and every other
class is unchanged. The partition stays within its goal of 400 by one cell, and its
sign-off now reads the pipe inputs at +4.8 ps, where release 1.4 read +1.0 ps.

Release 1.5 as built
~~~~~~~~~~~~~~~~~~~~

The crosstalk repair keeps 70% of each slew limit in hand, so short paths became faster
and the partition's hold need moved. Its goal was set again from the class reading of a
trial at release 1.4's core, 781 cells, to 800 before the integrated count was read
(measurement rules, ``HOLD_CELL_GOAL``). The release layouts (part-11 and top-17, equal
byte for byte to the integration build's) give, by ``make lpm_partition/hold_classes``::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D          79     71     6      0    73     79      0     0    74     5    -22.1     -5.5
   core>core        functional inside   macro      13     13     0      0    13     13      0     0    13     0     -7.1     -4.0
   core>core        scan       inside   SI         51     47     0      3    48     51      0     0    46     5    -30.4     -1.1
   core>half        functional inside   D           1      1     0      0     1      1      0     0     1     0      1.0      1.0
   core>out:core    functional boundary port       14     14     1      0    13      0     14    13     1     0     -1.1      8.7
   in:core>core     functional boundary D         218    205     7      7   204    218      0     2   216     0    -11.9     -7.9
   in:core>core     scan       boundary SI          5      4     0      1     4      5      0     0     5     0    -17.3    -11.1
   in:half>half     functional boundary D          65     49     2      0    63      0     65     0    65     0    -12.1     -9.8

   cells classed 446 of 446, cells whose chain ends on loads of several classes 0
   hold classes: 446 hold cells, within the goal of 800

and by ``make takahe_lpm/link_hold_cells``::

   port>partition pipe before_route              9
   port>partition pipe eco                     392
   port>partition scan eco                       4
   top>top inside before_route                   2
   top>top inside eco                           37
   top>top port before_route                     7
   top>top port eco                             46
   total 497
   top link hold: 497 hold cells, within the goal of 730

=============================================  ===========  ==============  ===========
Group                                          Release 1.4  Correlation     Release 1.5
                                                            build
=============================================  ===========  ==============  ===========
Partition, all classes                         379          399             446
Partition, link inputs (top links, pipe)       see above    189 + 78        218 + 65
Partition, link outputs                        see above    50              14
Top, pipe inputs                               622          413             401
Top, scan inputs of the partitions             6            4               4
Top, own paths                                 403          61              39
Top, own ports                                 66           110             53
Top, all                                       1,097        588             497
=============================================  ===========  ==============  ===========

The partition's count came in at 446 against the trial's 781, because the trial's core was
release 1.4's smaller one, on which 184 cells went to link outputs where the release puts 14.
The goal of 800 therefore holds the count loosely. The ECO also puts a BUFx4f behind the
delay cell of each output that the hold repair leaves on one (13 in the partition, none at
the top) and splits the scan enable nets that repair gathered over the tree's fanout (one
net of 40 loads in the partition, two buffers). These are counted with the inserted cells,
not as hold cells.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The top's cells were counted by link group only. The class script reads the partition's
clock structure and was not run at the top.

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
