Global placement buffers of the top
===================================

The timing-driven placer buffers nets against its own early estimate of the
wires, and release 1.2's top kept 9,460 of its buffers to the end. This record
reads them by class and gives the top before and after the release 1.3 step
that takes out those that no limit or path needs. The class tables were
written by ``make takahe_lpm/placer_buffers`` (``scripts/placer_buffers.tcl``)
on the placed top: each tree of buffers runs from the cell that drives its
first buffer to the loads of its last ones, its length is the half-perimeter
of that driver and those loads as placed, and its slack is the setup slack at
the driver on the placement estimate with ideal clocks.

Release 1.2
-----------

Release 1.2's placed top (read in place from that release's build) held
10,170 placer buffers in 5,175 trees, and 9,460 of them were left in its
final layout.
The main classes:

=============================================  =====  =======  =======  ======  =======  =====================================
Net                                            Trees  Buffers   Length  >200um    Slack  Reason
=============================================  =====  =======  =======  ======  =======  =====================================
Partition ``ring_out`` to ``ring_in``            396    1,991      275    100%      409  slew on a long wire
Logic to logic                                 1,875    3,692      104     20%      150  fanout, for the 21% over 32 loads
Partition ``tbl`` to logic                       335      565      128     33%      255  partly long wires
Logic to the partitions' ``tbl`` inputs          142      520  335-485     81%  270-290  long wires into all eight partitions
Logic to the partitions' ``inj`` inputs          553      580      100      0%      539  none
Register to logic and registers                  519      585       57      1%      444  none (10% over 32 loads)
Logic to the partitions' ``ret`` inputs          210      372      122     27%      478  mostly none
Partition ``exit`` to logic                      217      289      130      6%      457  none
Partition ``bid`` to logic                       148      148      125      0%      500  none
Result banks and logic                           354      669  166-240  23-59%  186-225  partly long wires
=============================================  =====  =======  =======  ======  =======  =====================================

Length and slack are medians. 4,910 buffers stood on nets of 200 um or more
and 729 on nets of more than 32 loads, where a limit supports them. 3,814
stood on short trees of few loads with over 100 ps of slack, which no reason
supports, and 717 on short trees with 100 ps or less, which timing may need.

The change
----------

Right after global placement, each tree of the placer's buffers whose length
is at most 200 um, whose loads number 32 or fewer, which drives no port and
whose driver has over 100 ps of slack is taken out (``flow/placer_buffers.tcl``,
settings ``placer_buffer_*`` of the top). The design repair then buffers what
the slew, capacitance, fanout and wire length limits still call for, and setup
repair what timing does. On the release 1.3 top this took out 4,137 buffers of
5,442 trees. A first trial that kept none of the placer's buffering at all
left 8,480 slew buffers from the design repair, packed so tightly beside the
result table that the global routes overflowed there, and was dropped.

Release 1.3
-----------

The release 1.3 placed top holds 6,144 placer buffers in 2,562 trees. At the
final stage (``make takahe_lpm/inserted_cells``) the classes compare so:

===============================================  =============  =============
Class (``inserted_cells.rpt``, final)            Release 1.2    Release 1.3
===============================================  =============  =============
Global placement buffers                         9,460          6,120
Design repair, slew                              2,300          3,706
Design repair, long wires                        97             161
Setup repair buffers                             1,385          1,207
Setup repair, rebuilt logic                      83             93
Hold cells, ECO included                         1,306          1,461
Port buffers, inputs and outputs                 929            940
Clock tree, trunk, balance, memory and divider   449            595
Scan enable buffers                              528            528
All inserted cells                               16,554         14,827
===============================================  =============  =============

So 3,340 placer buffers are gone and the design repair put 1,406 slew and
64 long-wire buffers back where the limits need them: 1,727 fewer inserted
cells in all. The release 1.2 column is run top-13 (top-11's layout); the
release 1.3 column is the release 1.3 layout.
