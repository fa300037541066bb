Link hold budget
================

Every ring hop and every top link is registered at both ends, and its hold check
is split between the two levels. The sending level's own sign-off guarantees that
a link output changes no earlier than Y after its mean clock arrival (a minimum
output delay of -Y), and the receiving level's sign-off takes the input as
changing X after its own mean (a minimum input delay of X). In release 1.3 both
figures were 0 ps, so a ring hop was held only by the 8 ps hold uncertainty of the
sender's own check, less the skew between the two partitions' clock pins, and the
receiving partitions put 519 hold cells at their link inputs.

The pair
--------

The figures come from the plan's skew budgets and the kit's fast-corner cells,
and are written with their arithmetic in the partition's functional constraints.
Both modes use the same figures, and the partition's sign-off configuration
holds them in a functional and a shift port entry for each group.

=============================  =======  ===========================================
Figure                         Value    Derivation
=============================  =======  ===========================================
Fastest link output at FF      40 ps    SDFHx1, INVx1 and BUFx2 in SLVT into 4 fF,
                                        5% early, from the flop's clock pin
Y, every link output           30 ps    40 ps less the 8 ps hold uncertainty, rounded
                                        down
Shortest channel wire          0 ps     one 12 um channel, well under 1 ps at FF
Skew between partition pins    20 ps    the block's 100 ps less the partition's
                                        own 80 ps
Top balance tolerance          15 ps    ``balance_tolerance`` in the top's back-end
                                        settings; the balance loop of the top's clock
                                        tree stops below this gap
X, ring inputs                 10 ps    30 + 0 - 20
X, top link inputs             25 ps    40 ps of the top's own link cells less the
                                        15 ps tolerance
=============================  =======  ===========================================

A ring hop crosses a 12 um channel that has no rows, so the top can't repair it,
and its pair must close alone: X = Y + wire - pin skew. A top link ends on, or
starts at, a register of the top in the spine. The pair alone would give its
inputs 30 - 20 - 15 = -5 ps, less than release 1.3's 0 ps. The top times these
paths through the timing views against the partition's real need and repairs
them in the spine, so the top link inputs take what the top's own link cells
give on the balanced tree (25 ps), and the pin skew and uncertainty are left to
the top. The resets and the divider phase leave the top's equal-depth pipelines
and count as top links.

Candidate pairs were priced first on release 1.3's layout. At every link
output, the hold slack against a minimum output delay of 0 (``min`` 31.5 ps at
FF on all but 41 outputs) gives the outputs that a larger Y needs delay on, and
the class reading's slack without the cell gives the input cells that a larger
X frees:

==============  ============================  ===========================
Pair (Y, X)     Output loads needing delay    Link input cells (519 at 0)
==============  ============================  ===========================
20, 0           41                            502
25, 5           41                            469
30, 10          147                           306
35, 15          195                           47
==============  ============================  ===========================

The estimate put the saving at 35 and 15 ps, past what the outputs' cells give
(Y over 32 ps costs cells on every output whose flop is clocked ahead of the
mean), so that pair was laid out first. The layouts below show the estimate was
far off at the inputs, and 30 ps with the split inputs was kept.

Partition layouts
-----------------

``make lpm_partition/hold_classes`` on each trial layout (4 threads, the
partition's release 1.3 outline):

=====================================  =======  =======  =======  =======  =====
Layout                                 Link     Link     Half     Other    All
                                       outputs  inputs   inputs
=====================================  =======  =======  =======  =======  =====
Release 1.3 (part-09), Y 0, X 0        41       519      73       399      1,032
Y 35, X 15 on every link               283      448      161      387      1,279
Y 30, X 10 ring, 25 top (kept)         206      415      171      364      1,156
The same, no early link registers      242      715      214      300      1,471
=====================================  =======  =======  =======  =======  =====

The kept layout by class (``build/measure/lpm_partition_hold_classes.rpt``)::

   clocks           path       place    end     cells  loads   cts  route   eco   func  shift clear  near  deep      min   median
   core>core        functional inside   D          39     37     1      0    38     39      0    35     4     0     -5.2     14.1
   core>core        functional inside   macro     169    134    39      0   130    169      0    40    76    53    -27.3     -4.3
   core>core        scan       inside   SI        140    130     0      0   140    140      0    99    41     0    -12.4      8.2
   core>half        functional inside   D           3      2     0      0     3      3      0     1     2     0     -4.5     -4.5
   core>out:core    functional boundary port      206    206     0      0   206    206      0   205     1     0      4.6     10.4
   half>core        functional inside   macro       4      4     0      0     4      4      0     4     0     0     11.7     14.4
   in:core>core     functional boundary D         415    282     2      0   413    415      0    83   332     0     -7.1     -2.1
   in:core>core     scan       boundary SI          9      4     3      0     6      9      0     0     2     7    -24.0    -23.4
   in:half>half     functional boundary D         171     96    43      5   123      0    171     0     5   166    -35.7    -30.9

   cells classed 1156 of 1156

By mode, release 1.3 had 494 cells whose worst scene is functional and 538 in
shift; the kept layout has 985 and 171. The link inputs by group:

================  ===========  ===========
Group             Release 1.3  Kept layout
================  ===========  ===========
``ring_in_data``  286          348
``inj_data``      226          66
others            7            1
================  ===========  ===========

The top link inputs fell from 233 to 67 cells at 25 ps. The ring inputs did not fall at
10 ps: their need in the new layout is about 10 ps more than in release 1.3's
(median slack without the cell -2.1 ps at 10 ps, against -4.6 ps at 0), so the
budget bought no ring cells. The link outputs rose from 41 to 206 cells, but 205
of them clear hold by 5 ps or more without their cell (median 10.4 ps): the hold
ECO inserts them against a need that the class reading, on the same extracted
wires, does not find. That is the same question as the 41 output cells of
release 1.3, and it is not answered here.

Shift mode clock
----------------

In shift mode the partition's half clock mux passed its scan input, on the root
net of the core tree, in place of the divider's output. The clock tree stage
now moves the scan input to the core tree net, outside the clock gates, whose
clock at the mux comes closest to the divider's at SS and FF. Of the eight
nearest nets it takes ``clknet_1_0__f_core_clk``, 9.5 ps early at SS and 0.9 ps
late at FF on the placement estimate.

The clock report's mean arrival (``scripts/clock_report.tcl``, one session per
mode and corner on the extracted final partition), in ps:

=====================================  =========  =========  =========  =========
Figure                                 1.3 SS     1.3 FF     1.4 SS     1.4 FF
=====================================  =========  =========  =========  =========
Functional, core registers (7,240)     197.2      121.1      196.6      120.6
Functional, half registers (260)       230.4      143.0      232.2      144.6
Shift, every register (7,501)          196.9      121.2      197.4      121.4
Shift, half registers                  190.3      122.8      220.4      142.8
Shift mean less functional core mean   -0.3       +0.1       +0.8       +0.8
=====================================  =========  =========  =========  =========

The half registers now keep their functional arrival in shift within 12 ps at SS
and 2 ps at FF, where they were 40 and 20 ps early. The mean that the link
budgets count from moved by less than 1 ps in either release, since the half
registers are 260 of 7,501. The cost is at the pipe inputs in shift: their
budget counts from the shift mean, which the core registers set, and the half
registers that capture them are now about 30 ps later. The half input class
rose from 73 cells (functional) to 171 (all shift).

Timing views and derates
------------------------

The review held that the top derates the views' clock-to-output arcs a second
time. Three link paths were timed at FF on the top's final layout, through the
views with the top's constraints and flat with the flat constraints:

================================  ===========  ===========  ===========
Path (hold, FF)                   Views, top   Views, not   Flat
                                  derate       derated
================================  ===========  ===========  ===========
``u_part0`` to ``u_part1`` ring   84.2         93.1         84.3
crossbar to ``u_part2/inj_data``  125.6        125.6        125.9
``u_part3/exit_data`` to results  96.9         106.2        96.8
================================  ===========  ===========  ===========

The views' delays carry no derate of their own, and with the top's 5% they match
flat timing within 0.3 ps, so no margin is lost. The worst hold through each link
group of the partition pins, on the final layouts of this run in the functional
mode (own session; through the views with the top's constraints, and flat):

==========================================  =========  =========  =========  =========
Group (partition pins)                      Views SS   Flat SS    Views FF   Flat FF
==========================================  =========  =========  =========  =========
Ring inputs (``ring_in_``, ring credits)    158.9      158.8      74.6       74.7
Injection and credits in (``inj_``)         130.6      130.8      40.6       40.8
Results in (``ret_``)                       218.7      218.9      100.3      100.4
Table access in (``tbl_``)                  151.7      151.9      81.4       81.7
Resets and divider phase                    128.9      129.0      42.5       42.7
Bids out (``bid_``, injection credits)      60.9       60.2       38.1       37.7
Exits out (``exit_``)                       87.8       86.8       47.3       47.0
Table read data out                         85.7       85.7       47.2       47.2
==========================================  =========  =========  =========  =========

Every group agrees within 1 ps. A trial layout of the top with
the partition instances at a derate of 1.0 read 9 ps of hold slack more than flat
timing on each view arc, and the change was taken back. The top's constraints
and flat timing are as in release 1.3.

Early link input registers
--------------------------

Release 1.3 clocks the 500 registers behind the link inputs from a buffer one
level above their leaf. The kept budget was laid out with and without them.
Without them the link input class rose from 415 to 715 cells and the partition
from 1,156 to 1,471, so they stay: 10 and 25 ps of input budget do not cover the
leaf's delay.

The top and flat timing
-----------------------

The top was laid out again on the kept partition's routed views (``make
takahe_lpm/finish``, 4 threads) with its release 1.3 constraints. Its hold ECO put
in 884 buffers, against 1,392 in release 1.3. The top's hold cells by the link
group of the pin that each chain serves (own query on ``final.odb``: a chain is
followed forward to its loads and back to its driver through repeaters):

==============================================  ===========  ===========
Group                                           Release 1.3  This run
==============================================  ===========  ===========
Ring hops, partition to partition               0            0
Top links, partition to top (``bid_``)          206          27
Top links, partition to top (``exit_``)         13           0
Top links, top to partition (``inj_``,          0            0
``ret_``, ``tbl_``, resets, phase)
Pipe inputs, top port to partition              784          250
Pipe outputs, partition to top port             0            66
Scan inputs of the partitions                   6            2
The top's own paths                             305          384
The top's own ports                             147          245
All                                             1,461        974
==============================================  ===========  ===========

No hold cell sits on a ring hop, so no need landed in a channel. The top links
into the partitions took no cell at the top at 25 ps, and those out of them 27
instead of 219. Most of the drop is at the pipe inputs, whose shift mode need
moved into the partitions with the half clock tap (98 more cells in each copy).

Flat timing (``make flat_timing``, extracted final layouts of both levels), in ps:

==========  ======  ======  =========  =========  ===============  ===============
Mode and    Setup   Hold    Setup      Hold       Worst hold into  Worst hold out
corner      (1.3)   (1.3)   this run   this run   the partitions   of them
==========  ======  ======  =========  =========  ===============  ===============
func SS     20.7    26.2    14.8       19.7       129.0            60.2
func FF     167.3   9.9     214.5      10.2       40.8             37.7
shift SS    160.8   26.2    149.2      18.9       92.5             60.2
shift FF    352.5   9.9     350.5      10.2       23.4             37.7
==========  ======  ======  =========  =========  ===============  ===============

.. code-block:: text

   flat timing: func FF setup worst 214.5 TNS 0.0, hold worst 10.2 TNS 0.0, 0 failed
   flat timing: worst hold  path into     the partitions     40.8 ps, u_crossbar.inj_data[772]$_DFF_P_ to u_part5/u_stage.arrival[268]$_DFF_P_
   flat timing: worst hold  path out of   the partitions     37.7 ps, u_part2/u_bid_queue.bid_data[22]$_DFFE_PP_ to u_crossbar.g_buffer[2].u_queue.g_entry[1].entry[25]$_DFF_P_

Every path into the partitions holds by at least 40.8 ps at FF in the
functional mode (release 1.3: 61.6 ps), the ring hops by 74.7 ps, and every path
out of them by 37.7 ps (31.2 ps). The worst path into them in shift is a scan input
(23.4 ps). The worst setup at SS (14.8 ps) is a bank bid path inside the
partition, whose synthesis ran again with the new constraints. The clock report
passed at every level, mode and corner, with the block's core skew at 77.0 ps
at SS (78.3 ps in release 1.3) and the worst crossing skew at 69.3 ps, between the
top's core and half registers at SS (43.5 ps at the top and 46.3 ps flat in
release 1.3), against the limit of 80 ps.

The partition's sign-off ran on the kept layout in both modes (``signoff run -j 4
signoff/lpm_partition.toml``, 35 minutes). Every timing, clock, port budget, sdc,
bench and layout check passed, and the verdict is SIGNOFF FAIL on the goals alone,
which are set for the release 1.4 outline that this layout does not have:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 733 s
   PASS  clocks       13 of 13 items passed, 1365 s
   PASS  sdc          20 of 20 items passed, 1366 s
   FAIL  goals        1 of 3 items passed, 0 s
           fail die_area_um2/max: 19283 (at most 18360)
           fail power_mw: 17.856 (at most 17.84)
   SIGNOFF FAIL lpm_partition (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ===============  ===============
Sign-off figure                   Release 1.3      This run
================================  ===============  ===============
Setup, func SS                    29.6 ps          24.6 ps
Hold, func SS / shift SS          25.9 ps          24.2 / 25.3 ps
Hold, FF in both modes            9.7 ps           10.0 ps
Port register skew                35.2 ps          40.4 ps
Mean, core (func) SS / FF         195.8 / 120.8    195.1 / 120.1 ps
Mean, scan (shift) SS / FF        195.6 / 120.9    196.0 / 121.0 ps
Power at the workload             17.85 mW         17.86 mW
================================  ===============  ===============

The power goal of 17.84 mW counted on about 400 fewer hold cells; this layout has
124 more.

What was not run
----------------

The top's constraints gained only comments after its layout, which was made
from the same commands. The top's sign-off was not run, so its hold at SS and FF through the views is
known only from its layout's own timing (``final.summary``: hold 32.8 ps at SS
and 14.0 ps at FF in both modes) and from the three paths above. The partition's
outline is release 1.3's. The output cells that clear without themselves, the
scan chain order, the shift simulations, the bench and the hand-off views were
not run or changed here. A trial that fed the half clock mux's scan input from a
chain of two buffers beside the mux came to 6.2 ps of the divider's clock at SS,
but its partition's global routes overflowed on 4 edges, and the tree net was
kept. The three partition trials and the early-register trial each ran once, and
a run-to-run spread was not measured; the partition's layout repeated exactly
when its clock tree stage ran again on the same inputs.

Release 1.4
-----------

The release keeps the pairs above (outputs at -30 ps, ring inputs at 10 ps, top link
inputs at 25 ps) and the early link input registers, and drops the scan tap of the half
clock mux: the mux's scan input stays on the pin's net, as in release 1.3. The tap moved
the mean that the budgets count from by under 1 ps, and it cost 98 pipe input cells in
each partition in shift mode. On the pin's net the half registers meet the core
registers' mean in shift (7 ps early at SS and 2 ps late at FF), as the top's scan taps
do. The release layout also has the hold ECO without padding and with its hold repair at
the fast corner alone (Hold cells of the partition by class, section Release 1.4).

The clock report's mean arrivals on the release partition (``make measure``), in ps:

=====================================  =========  =========
Figure                                 SS         FF
=====================================  =========  =========
Functional, core registers (7,240)     208.3      125.8
Functional, half registers (260)       229.0      141.1
Shift, every register (7,501)          208.2      126.1
Shift, half registers                  204.8      134.6
Shift mean less functional core mean   -0.1       +0.3
=====================================  =========  =========

The partition's hold cells by link group, on the release layout (integration run i14a
at ``ffcd176``, which the release run rebuilds):

=====================================  ===========  ===========
Class                                  Release 1.3  Release 1.4
=====================================  ===========  ===========
Link outputs                           41           50
Link inputs                            519          189
Pipe inputs                            73           58
Other                                  399          82
All                                    1,032        379
=====================================  ===========  ===========

The top's hold cells by the link group of the pins at each chain's ends (``make
takahe_lpm/link_hold_cells``):

==============================================  ===========  ===========
Group                                           Release 1.3  Release 1.4
==============================================  ===========  ===========
Ring hops, partition to partition               0            0
Top links, partition to top (``bid_``)          206          0
Top links, partition to top (``exit_``)         13           0
Top links, top to partition                     0            0
Pipe inputs, top port to partition              784          622
Scan inputs of the partitions                   6            6
The top's own paths                             305          403
The top's own ports                             147          66
All                                             1,461        1,097
==============================================  ===========  ===========

No hold cell stands on a ring hop or a top link, so no need landed in a channel.

Flat timing of the release layouts (``make measure``), in ps:

==========  ============  ============  ============  ============
Mode and    Setup,        Hold,         Setup,        Hold,
corner      release 1.3   release 1.3   release 1.4   release 1.4
==========  ============  ============  ============  ============
func SS     20.7          26.2          10.9          15.5
func FF     167.3         9.9           204.9         6.3
shift SS    160.8         26.2          169.6         15.5
shift FF    352.5         9.9           369.8         6.3
==========  ============  ============  ============  ============

The clock report passed at every level, mode and corner; the worst crossing skew is
51.0 ps at SS, between the top's core and half registers.

Setup and hold by link group (``make link_timing``: each group's worst path through its
pins of all eight partitions, at the top through the partition views and flat, on the
release layouts), functional mode, in ps:

==============  ======  ======  ======  ======  ======  ======  ======  ======
Group           Views   Flat    Views   Flat    Views   Flat    Views   Flat
                setup   setup   hold    hold    setup   setup   hold    hold
                SS      SS      SS      SS      FF      FF      FF      FF
==============  ======  ======  ======  ======  ======  ======  ======  ======
Ring inputs     104.9   106.6   127.1   127.2   456.9   456.4   57.3    57.4
``inj_`` in     138.4   136.9   140.1   141.6   512.0   511.2   40.2    41.1
``ret_`` in     127.8   126.4   219.3   220.9   490.8   490.0   90.0    90.9
``tbl_`` in     116.8   115.4   177.7   179.3   395.9   395.1   99.6    100.5
Resets, phase   421.3   419.9   125.5   127.1   633.4   632.7   43.7    44.7
``bid_`` out    169.0   171.2   63.7    62.1    489.2   490.6   40.9    39.6
``exit_`` out   153.9   156.4   67.0    65.0    483.1   484.4   43.9    42.8
``tbl_`` out    129.2   131.3   88.2    87.0    426.5   427.5   51.6    50.9
==============  ======  ======  ======  ======  ======  ======  ======  ======

The views and flat timing agree within 2.5 ps in every group, and in shift mode the
groups' hold is the same as in the functional mode. The ring hops hold by 57.3 ps at FF.
The measurement fails a group with a negative slack; run once with the flat constraints
and a hold uncertainty of 100 ps added, it failed seven of the eight groups and exited
with status 1 (``link timing: flat func ff, 7 groups failed``).

Release 1.5: clock pin skew
---------------------------

Two figures of the pairs above had no measurement: the 20 ps of skew among the eight
partitions' core clock pins, which sets X for the ring inputs (30 + 0 - 20), and the top's
15 ps balance tolerance, which sets X for the top link inputs, resets and divider phase
(40 - 15). The clock report (``scripts/clock_report.tcl``) now checks both at the top
through the partition views and flat, in both modes at SS and FF, as two items:

``partition_pin_skew``
   The latest less the earliest mean clock arrival at the eight copies' ``core_clk`` pins,
   at most 20 ps. Flat timing has no timing node at a hierarchical pin, so the loads of
   each copy's clock net stand in for the pin there.

``partition_balance``
   The mean clock arrival of each copy's registers less the mean of the top's own
   registers, averaged over the eight copies, at most 15 ps either way. Through the views
   a copy's register mean is its pin arrival plus the partition's own mean insertion, which
   the partition's session of the same mode and corner measures first (register mean less
   the arrival at the clock pin's loads) and writes beside its report. Flat timing reads
   the copies' registers themselves. A positive figure means the copies' registers are
   later than the top's.

The balance item checks the mean over the copies and not each copy. The top link budget
(40 - 15) counts the tolerance alone and leaves the pin skew to the top, which times these
links through the views and repairs them in the spine. The top's registers also hang from
one tap for all eight copies, so the tree can move them against the copies' mean only, and
each copy departs from that mean by no more than the pin skew. Each copy's figure is still
given in ``partition_pins.rpt`` and in the log.

The partition has no half clock pin. Each copy divides its own core clock pin, and its
divider copies the top's phase reference, so the pairs assume nothing of the half clock:
every ring hop and top link is on the core clock. Flat timing gives each copy's half
register mean, and the eight lie within 2.2 ps at SS and 1.8 ps at FF, the same spread as
their pins.

Release 1.4 figures
~~~~~~~~~~~~~~~~~~~

``make clock_report`` ran on the release 1.4 build's extracted netlists, parasitics and
views (release run at ``a80d310``), with ``PARTITION_NETLIST``, ``PARTITION_SPEF``,
``TOP_NETLIST``, ``TOP_SPEF`` and ``MEASURE_VIEWS`` pointing at that build and the reports in
this build. Every item passed at every level, mode and corner. In ps:

==========  =========  =========  =========  =========  =============  ============
Mode and    Pin skew,  Pin skew,  Balance,   Balance,   Balance by     Top's own
corner      views      flat       views      flat       copy, views    register mean
==========  =========  =========  =========  =========  =============  ============
func SS     2.2        2.2        -10.3      -11.8      -11.6 to -9.4  513.8
func FF     1.8        1.8        +2.8       +5.0       +1.6 to +3.4   348.8
shift SS    2.2        2.2        -9.0       -10.5      -10.3 to -8.1  533.8
shift FF    1.8        1.8        +3.6       +5.8       +2.4 to +4.2   358.7
==========  =========  =========  =========  =========  =============  ============

Each pin's mean arrival from the top's clock pin, through the views (flat timing reads the
pins' loads about 3 ps later, in the same order):

==========  =====  =====  =====  =====  =====  =====  =====  =====
Mode and    part0  part1  part2  part3  part4  part5  part6  part7
corner
==========  =====  =====  =====  =====  =====  =====  =====  =====
func SS     320.5  320.1  318.4  318.3  319.6  320.1  319.8  319.8
func FF     238.4  238.1  236.7  236.6  237.9  238.3  238.2  238.2
shift SS    341.9  341.5  339.8  339.7  341.1  341.5  341.2  341.2
shift FF    248.7  248.4  247.0  246.9  248.2  248.6  248.5  248.5
==========  =====  =====  =====  =====  =====  =====  =====  =====

The partition's own mean insertion, from its clock pin's loads to its registers, is
184.0 ps at SS and 113.8 ps at FF (183.8 and 114.1 ps in shift).

.. code-block:: text

   PASS  partition_pin_skew     2.2 ps over 8 core_clk pins (318.3 to 320.5 ps), at most 20 ps
   PASS  partition_balance      copies' registers -10.3 ps from the top's 513.8 ps on average (-11.6 to -9.4 ps by copy), at most 15 ps
   PASS  partition_balance      copies' registers +5.0 ps from the top's 348.8 ps on average (+3.9 to +5.7 ps by copy), at most 15 ps

The first two lines are the top's functional session at SS, and the third is flat
timing's at FF.

What the figures mean for the pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins lie within 2.2 ps of each other, against the 20 ps that the ring inputs' X gives
up, so a ring hop keeps about 18 ps that the pair does not use: X = 30 + 0 - 2.2 would allow
27 ps on this layout. The pair is left at 10 ps, since no constraint holds a rebuilt top's
trunk to 2.2 ps and the ring inputs' X is only as safe as the skew of the next layout.

The copies' registers are 10.3 ps earlier than the top's at SS and 2.8 ps later at FF
(flat, 11.8 ps earlier and 5.0 ps later). At FF, where hold is tight, the top link
inputs use 2.8 to 5.0 ps of the 15 ps that their X gives up. In the other direction the top
captures a copy's output up to 11.8 ps after the copy's mean at SS, which the top's own
timing through the views covers.

The top's clock tree balances its registers to the view's latest-register insertion, not
to the mean that the budgets count from. In this layout that figure is 33 ps past the mean
at SS and 28 ps at FF (``view latest`` in ``partition_pins.rpt``). Read on the balance's own
terms, the copies' latest registers are 22.6 ps after the top's mean at SS and 30.5 ps at
FF, over the 15 ps at which the balance stops. The balance measured its gap on the global
route estimate with late arrivals, and the extracted layout differs. On the means, which is
what the pairs need, the top is within its tolerance, and so no change of tree or pair is
proposed here. If the balance is to keep the copies' mean within 15 ps on a rebuilt top, it
should aim at the partition's mean insertion, which differs from the view's latest register
by the partition's own skew.

Failing inputs
~~~~~~~~~~~~~~

Each new item was run once on a bad input (top, functional mode, SS, unless stated):

=======================================  ==========================================  ======
Input                                    Result                                      Status
=======================================  ==========================================  ======
``PIN_SKEW_LIMIT=1 BALANCE_LIMIT=1``     both items fail (2.2 ps, -10.3 ps)          1
40 ps assigned on the wire into          ``partition_pin_skew`` fails at 37.1 ps;    1
``u_part3/core_clk`` (scratch SDC)       balance passes at -5.7 ps on the mean,
                                         with ``u_part3`` at +25.7 ps
No partition insertion file              ``partition_balance`` fails, registers not  1
                                         timed on 8 copies; pin skew passes
Flat, FF, ``PIN_SKEW_LIMIT=1``,          both items fail (1.8 ps, +5.0 ps)           1
``BALANCE_LIMIT=4``
Partition session in shift mode with     ``partition_insertion`` fails, no           1
the functional constraints               ``scan_clk`` registers
=======================================  ==========================================  ======

The injected wire shows the choice of the mean. One late copy fails the pin skew, and the
balance, which the tree can only move for all copies at once, stays within its tolerance.

Release 1.5 as built
~~~~~~~~~~~~~~~~~~~~

On the first integration build of release 1.5 the balance item failed: the copies'
registers read 25.0 ps before the top's at SS, because the top's tree balanced its
registers against the view's latest sink, and the crosstalk repair had moved the
partition's spread between latest and mean. The tree now balances against the mean, which
it reads from the routed views, and aims 17 ps past it on the global routes, the offset
between the tree's reading and the routed block's on two releases (settings of the top,
Balance target). A first build by the mean without the offset read +25.1 ps. The
release layouts (part-11 and top-17, equal to the integration build's) give, by
``make clock_report``:

=============  ==============  ======================  ======================
Mode, corner   Pin skew        Balance, views (copy)   Balance, flat (copy)
=============  ==============  ======================  ======================
func SS        3.6 ps          -8.9 ps (-11.0, -7.4)   -11.0 ps (-13.1, -9.6)
func FF        3.2 ps          +1.9 ps (+0.1, +3.3)    +3.2 ps (+1.3, +4.6)
shift SS       3.6 ps          -7.5 ps (-9.5, -6.0)    -9.6 ps (-11.6, -8.1)
shift FF       3.2 ps          +2.9 ps (+1.1, +4.3)    +4.2 ps (+2.3, +5.5)
=============  ==============  ======================  ======================

Every item passes. The pin skew reads the same through the views and flat.

What was not run
~~~~~~~~~~~~~~~~

Until section Release 1.5 as built, the figures are release 1.4's layouts only, and the
sign-off was not run on them. Crosstalk is not counted in these arrivals. The top reads the
partition's insertion from the partition session of the same ``make clock_report``, so a
session that runs the top level alone reads whatever file an earlier run left there.
