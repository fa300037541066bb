Hold repair at the top
======================

Run top-07 held 8,699 hold buffers, 13% of the top's 67,578 placed cells. Hold
was repaired before routing with 25 ps to spare on the global routes, and the
top's own chains were stitched by location across the core, half and update
clock trees. Run top-11, the layout of release 1.0, holds 1,306 hold cells, with
hold and setup met at SS and FF in both modes at sign-off, and the top has 56,239
placed cells. The changes
went in one class of loads at a time, each at its cause, and are all in the top's
clock tree stage, its hold ECO stage and its back-end settings.

The counts come from ``make takahe_lpm/inserted_cells``
(``scripts/inserted_cells.tcl``), which classifies every cell that layout put
in by the name that its step gave it, and every hold buffer chain by the pin that
it ends on. It fails on a cell that fits no class: a copy of the partition's
clock tree database with one hold buffer renamed ``spare_buffer_1`` and a tie cell
renamed ``hold99999`` failed with both named, as did a missing database, a
missing netlist and the other level's netlist. The hold paths by interface come
from ``make port_hold`` (``scripts/port_hold.tcl``), on the extracted final
layouts.

Scan inputs
-----------

Before the hold repair of top-07's clock tree stage, 3,782 scan inputs of the
functional mode had 0 to 25 ps of hold slack on the global routes, and 31 scan
inputs of the shift mode failed by up to 98 ps. The first group came from the
25 ps margin alone: a flop's QN wired to the next flop's SI on the same leaf has
about 20 ps to spare. The second came from hops between clock trees. In the
shift mode each divided clock mux passes the scan clock from the divider tap,
so the half and update registers lost the divider's clock-to-output and were
clocked up to 180 ps before the core registers:

.. code-block:: text

   Startpoint: u_control.u_slave.axi_rdata[14]$_DFFE_PP_  (half register)
   Endpoint:   u_control.response_valid$_DFFE_PP_/SI      (core register)
   Mode: shift   Corner: shift_ss
   374.0   launch clock at the half register
   555.1   capture clock at the core register
   -98.1   slack (VIOLATED)

The clock tree stage now orders each of the top's four chains again on the
built tree (``flow/scan_restitch.tcl``). A chain keeps its flops and ports, runs
through the core flops first, then the half and the update flops, and within a
domain goes leaf buffer by leaf buffer, each leaf's flops by nearest neighbour.
Of the 8,835 hops, 8,439 join flops of one leaf. Where a chain passes from one
domain to the next, a lockup latch (``DLLx1_ASAP7_75t_R``) on the launching
flop's clock gives the hop half a scan period: 7 latches in 4 chains. The scan
side of each divided clock mux takes the point of the balance chain at which
its registers meet the core registers in the shift mode as well. The floorplan
and scan check holds the routed top to this: its new item ``chain_domains``
failed on the placed top, whose chains still crossed domains without a latch,
and passes on the final top. The scan shift simulation passes through all 36
chains of the final netlists.

The first run of the new order (top-08) cut one chain's scan output from a
buffer that also drove partition 4's core reset. Sign-off's equivalence check
failed on it (``u_part4/core_rst_n`` differs from the synthesised netlist) and
the workload stopped in gate-level simulation. The new last flop now takes over
only a pin whose net serves the scan output alone, and the equivalence check
passes.

Port inputs
-----------

A minimum input delay of 0 counts from the reference register of each clock's
budget, which ``at_mean_arrival`` picks at the mean arrival of that clock's
registers. ``port_hold.rpt`` gives the capture clock's arrival less the port's
for each interface (ps; the pipe keys are captured in the partitions, so their
figure is the partition's clock pin, and the view's hold requirement is in the
column "need"):

=============  ===========  ====================  ====================
Interface      Mode, FF     top-07: later, need,  top-11: later, need,
                            worst slack           worst slack
=============  ===========  ====================  ====================
pipe keys      functional   -53.2, 100.5, +33.7   -90.0, 98.8, +42.2
AXI4-Lite      functional   +41.3, 9.9, +6.6      +45.7, 9.5, +27.6
update stream  functional   +44.7, 12.6, +9.0     +44.3, 12.6, +14.5
phase, scan    functional   +49.4, 10.6, +20.6    +52.3, 14.6, +28.1
pipe keys      shift        -62.3, 100.5, +42.9   -66.7, 98.8, +19.0
AXI4-Lite      shift        -21.3, 9.9, +69.2     +49.1, 9.5, +24.2
update stream  shift        +10.2, 12.6, +43.5    +30.5, 12.6, +28.3
phase, scan    shift        -51.4, 69.7, +10.3    -50.7, 68.8, +23.3
=============  ===========  ====================  ====================

The worst slack is that of the finished layout, hold cells included. At SS the
figures are larger and every slack is over 50 ps.

At the top's own registers the capture clock comes 44 to 72 ps after the
reference's. Most of that is the 5% derate, which the early launch and the late
capture clock take on their unshared paths of 350 to 560 ps, with no
reconvergence credit against an input delay's reference pin. Those paths share
only the root mux, so neither the clock nor the placement of the capture
registers can take it away. The rest, 10 to 20 ps, is the spread of the
registers around their mean. The half registers were moved to meet the
partitions' half registers, as the next section gives, and the update registers
stay on the earliest tap of the chain, 49 ps after the top's core registers at
SS on the global routes. After the changes, no hold buffer at the top serves a
port input alone.

Partition pins
--------------

The 396 hold buffer chains that end on partition pins all end on the pipe key
inputs (``pipe_key_valid``, ``pipe_key_dst``, ``pipe_key_tag``), which the top
passes from its ports to the partitions. Their budget counts from the top's
half registers in the functional mode and from the scan clock's mean in the
shift mode, and the partition's view asks 80 ps of hold after its clock pin at
FF, 91 ps at SS, because the partitions' half registers are clocked 38 ps after
their core registers (205 to 208 ps from the clock pin against 158 to 178 ps at
SS, partition run part-05). Trunk skew to the far partitions is not the cause:
the eight clock pins lie within 2.8 ps of each other at FF (240.0 to 242.8 ps from the top's clock pin, top-11). In top-07 the
worst pipe key path failed by 21 ps at FF before repair, with the top's half
register launching 53 ps after the partition's clock pin and the view asking
100 ps.

The half divider now takes the point of the balance chain at which the top's
half registers meet the partitions' half registers (``partition_half_offset``
in the back-end settings), which leaves the functional mode with no pipe key
miss. In the shift mode the budget counts from the core registers, so each pipe
key input still needs 25 to 35 ps, which one delay cell gives in place of two or
three buffers.

Margin
------

The global routes price the clock trunk about 21 ps early at FF against the
extracted wires (the spine buffer's output at 126.7 ps against 148.0 ps, the
partition clock pins at 202 ps against 225 ps), and the top's register leaves 11
to 15 ps early. Paths from the partitions therefore read up to 20 ps worse on the
global routes than as built, and paths into them better. In trial r5 below,
one path from a partition's bid output to a crossbar register held four hold
buffers from the repair on the global routes and read 64.9 ps of hold slack at
FF once extracted.

Hold is now repaired before routing only where it fails by more than 20 ps
(``hold_margin -20``), and on the extracted wires in the hold ECO stage with 5
ps to spare (``eco_hold_margin 5``). The sign-off extraction read top-07's hold
1.7 ps worse than the layout's own, so 5 ps covers it with room. The ECO may take
the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``), which every other step
leaves out with the other cells of the smallest sizes. The router left no
violation around them.

Slew on long wires
------------------

Sign-off failed top-08 and top-09 on slew alone: six pins of top-09 read up to
349 ps at SS against the limit of 320 ps. Each is the load of a single-load wire
of 170 to 180 um beside the result banks, where no row is left for a cell. The
layout's own extraction read 219 ps on the worst, and its resistance and
capacitance equalled sign-off's (3.8 kilohm and 45 fF); sign-off's reading comes
close to 2.2 times their product, as for one resistance ahead of all the
capacitance. Top-10 put a buffer halfway along each such wire in the ECO stage,
but legalization moved the buffers to the wires' ends and sign-off read up to
413 ps. Top-11 routes each single-load net whose 2.2 RC is over 280 ps again at
twice the width and spacing (36 nets), then repairs slew on the extracted wires
with 5% in hand, and sign-off's electrical check passes.

Trials
------

Each trial ran the top from its clock tree stage to the hold ECO on the placed
top and the routed partition views of the build, and ``inserted_cells.tcl``
counted the ECO's database. Setup and hold are the layout's own figures on the
extracted wires after the ECO. Rows r5 to V2 are not in the runs table; top-08
and top-09 are.

======  ====================================  =========  ========  ======  ======  =======
Run     Changes from the row above            Crosstalk  Hold      Placed  Setup   Hold FF
                                              repair     cells     cells   SS ps   ps
======  ====================================  =========  ========  ======  ======  =======
top-07  hold margin 25 ps on global routes    on         8,699     67,578  +49.3   +5.0
r5      chains on the tree, divider and       on         2,576     61,415  +86.3   +11.4
        scan taps, margin 5 ps, ECO on
        extracted wires at 5 ps
A       margin 0 ps                           on         2,698     61,600  +61.4   +11.2
C       delay cells at every hold repair      on         2,560     61,415  +44.9   +11.3
E       margin -20 ps                         on         1,150     59,905  -85.5   +11.4
F       no hold repair before routing         on         1,208     59,960  -58.3   +11.4
D       r5 with crosstalk repair off          off        2,621     58,939  +69.1   +10.8
D2      margin -20 ps                         off        1,840     58,154  +53.4   +10.6
D3      delay cells in the ECO (top-08)       off        1,219     57,533  +53.4   +10.5
V1      chains swept along their run, all     off        1,284     57,499  +36.7   +11.6
        domains mixed (25 latches)
V2      D3 with slew repair before setup      off        1,306     56,239  +40.9   +11.9
        repair at the clock tree (top-09)
======  ====================================  =========  ========  ======  ======  =======

Trials r5, A, C, E and F ran before the ECO stage had a cell list of its own, so its
repair could take any cell of the kit, delay cells included. Hold at FF is the worse of
the two modes. Trial V1 kept each hop short by running through the leaves of all three
domains in the order of their place along the chain, but its 25 latches gained nothing
over the 7 of D3, and it was dropped. Trial V2's slew repair buffered the lockup latches'
long scan wires ahead of setup repair, which then added 692 buffers in place of 2,486.

Crosstalk repair, the layout tool's buffering of nets into and over the
partitions, is off from the clock tree stage on. No limit asks for it. On the
global routes it buffered 3,300 nets with about 3,000 cells, and in trials E and
F those on the table write nets into the partitions left setup 58 and 85 ps short
after routing. Slew, capacitance and fanout stay within the Liberty limits,
which sign-off checks. Crosstalk itself is not analysed by any check of the
project.

Other inserted cells
--------------------

===============================================  ========  ========
Class (``inserted_cells.rpt``)                   top-07    top-11
===============================================  ========  ========
Hold cells before routing                        8,698     24
Hold cells in the ECO on the extracted wires     1         1,282
Global placement buffers on long nets            9,681     9,460
Setup repair buffers                             1,511     1,385
Setup repair, rebuilt logic                      82        83
Design repair, slew                              5,857     2,300
Design repair, long wires                        146       97
Port buffers, inputs and outputs                 929       929
Bare inputs buffered at the clock tree           2         2
Tie cells                                        8         8
Clock tree, trunk, balance, memory and divider   449       449
Scan enable buffers                              528       528
Lockup latches between clock domains             0         7
All inserted cells                               27,892    16,554
===============================================  ========  ========

The largest class is the global placer's buffering of long nets: the top spans
501 x 574 um, and its crossbar, result table and update engine reach all eight
partitions from the spine. Slew repair fell with the crosstalk repair, and setup
repair fell once the lockup latches' scan wires had their buffers ahead of it.
Port buffers stand on every input and output, as sign-off asks. The clock cells are
the trunk, its balance chain and the register tree. Capacitance and fanout
repair added none.

Cell counts
-----------

==================================  ========  ========
Placed cells, less taps and fill    top-07    top-11
==================================  ========  ========
Partition (part-05, part-06)        46,288    46,288
Top                                 67,578    56,239
Block, eight partitions and top     437,882   426,543
==================================  ========  ========

The partition's layout is the same, byte for byte, in both runs. Sign-off's
placement check counts 46,283 and 56,223 of these cells, 426,487 in the block.

Not checked
-----------

Crosstalk. The partition's own chains also pass between its core and half
clocks without a lockup latch; the partition's hold repair covers them, and the
partition was not changed here.
