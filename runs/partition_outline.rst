Partition outline from the first synthesis
==========================================

The first outline of the plan (87 x 139 um) was sized for about 21,000 cells. The full
partition holds 65,000, so the outline was set from its own placed area. A first run at a
generous 137.7 x 219.0 um placed at 43% utilization against the target of 53%:

.. code-block:: text

   FAIL  utilization            43.4% of the core (cells, taps and macros), target 53% within 3 points

The core was then derived from the placed area of standard cells, taps and the five
memories (12,761 um2) at 53%, at a ratio of 1:1.6 and on whole sites and rows. It is
122.7 x 196.3 um, in a die of 124.8 x 198.5 um with a margin of 1.08 um for the pins.

=======  ===============  ===========  ==========  ============  ===========
Run      Outline (um)     Utilization  Setup WNS   Hold (ideal)  Overflow
=======  ===============  ===========  ==========  ============  ===========
part-01  137.7 x 219.0    43.4%        0 ps        -10.2 ps      0.0997
part-02  124.8 x 198.5    53.2%        0 ps        -10.3 ps      0.0995
=======  ===============  ===========  ==========  ============  ===========

Part-02 meets setup at the slow corner with scan flops, 5% derates and 25 ps of
uncertainty against ideal clocks, with +45.3 ps on its worst path. The hold figures are
before any clock tree or hold repair. Nothing was routed, and the placed netlist was
proved equal to the RTL with scan held off. Run part-01 used partition RTL that was not
committed yet.

At the same outline the top's die is 559.4 x 621.9 um (four partitions and five 12 um
channels across, two partitions, a 177 um spine and four channels down), against about
408 x 503 um in the plan.

The picture ``runs/lpm_partition_placed.png`` is drawn from this run's placed DEF by ``make
pictures`` (``flow/image.tcl``).

Release 1.4, first outline
--------------------------

Release 1.3 removed the hold multiplexers, and the partition as built (cells, taps and
memories) fell to 9,413 um\ :sup:`2`. At the outline above it filled 50.4% of the core,
against the required 53%. The outline is therefore derived again from that area:

- A core of 9,413 / 0.53 = 17,760 um\ :sup:`2` gives exactly 53%. At 1.6:1 it is
  105.36 x 168.58 um.
- Rounded down to whole sites (0.054 um) and rows (0.27 um), the core is 1,950 sites by
  624 rows, 105.30 x 168.48 um (17,741 um\ :sup:`2`, 53.06%). Rounding up would leave
  the same area under 53%.
- The margin of 1.08 um for the pins and the grid's edge stays, so the die is
  107.46 x 170.64 um (18,337 um\ :sup:`2`), inside the die area goal of 17,350 to
  18,360 um\ :sup:`2`.

The floorplan script places the memories from the core's edges, so they follow without
a change. The node banks stay flush with the north edge on the M4 pitch (lower edges at
y 84.528 and 127.536 um), the east column moves to x 89.66 um and the root table to
x 49.55 um. The southern band below the banks, which holds the stage, is 83.5 um tall
instead of 87.8 and 2.5% narrower, so it loses 7% of its area where the core loses 5%.
The pin rules keep their regions: the ring enters between y 6 and 64 um on the west edge
and leaves there on the east edge, the keys and results take the north edge on either
side of the root table (4.00 to 47.55 um and 59.91 to 103.46 um), and the top links, the
resets and scan take the south edge. The strap pitch of 5.4 um does not depend on the
size. A query of every signal pin of the built floorplan against the track grid of its
layer found none off its track and none overlapping:

.. code-block:: text

   pins ring_in west M4               222 pins, 12.588 to 63.948 um, off track 0, overlapping 0, closest 0.096 um
   pins ring_out east M4              222 pins, 6.060 to 63.948 um, off track 0, overlapping 0, closest 0.096 um
   pins pipe_key north M5              50 pins, 23.244 to 46.860 um, off track 0, overlapping 0, closest 0.096 um
   pins pipe_res north M5              51 pins, 59.916 to 80.556 um, off track 0, overlapping 0, closest 0.096 um
   pins south_links south M5          474 pins, 0.780 to 89.772 um, off track 0, overlapping 0, closest 0.096 um
   pins core_clk south M5               1 pins, 53.724 to 53.724 um, off track 0, overlapping 0

Utilization check
~~~~~~~~~~~~~~~~~

The floorplan check now judges the built partition against the band of 53% to 56%, the
range that the die area goal stands for, where it allowed 3 points either side of 53%
before. A placed database still only reports its figure. Release 1.3's final partition
fails the new band:

.. code-block:: text

   FAIL  utilization            50.41% of the core (cells, taps and macros), band 53% to 56%
   floorplan check: 1 failed

The new partition, built through its finish stage at commit ``7294d36``, passes:

.. code-block:: text

   INFO  utilization            52.0% of the core (cells, taps and macros) before the clock tree, band 53% to 56% once built
   PASS  utilization            53.20% of the core (cells, taps and macros), band 53% to 56%

Global routes
~~~~~~~~~~~~~

The outline was judged on the global routes of its clock tree checkpoint before any
detailed routing. With 10% of every layer's tracks kept for detailed routing, as in
release 1.3, the first global route fitted, but after the timing repair one gcell edge
beside the slot array stayed one track over its kept capacity, although it had free
tracks:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:19 usage:20 congestion:1
   	bbox = (38.7600, 45.0300) - (39.3300, 45.6000) on Layer -

The route stage stops on such an edge. To map the crowding, the same checkpoint was
routed with 30% of the tracks kept and the edges over that share were counted in 10 um
squares. Both outlines crowd in the same place, the stage's mux logic between x 20 and
70 um and y 30 and 80 um, below the south edge of the node banks. The new outline has
3,255 such edges against 2,341 at the outline of release 1.3 (39% more), and the
tightest area asks for 117% of what detailed routing fills with ease in both. The cells
there fill only 35% to 55% of their area, so the crowding comes from the wiring of that
logic, in a band that shrank by 7%.

Two fixes were tried on the global routes:

- A placement density of 0.55 instead of 0.62 spread the cells and cleared the
  overflow, but the longer wires cost 16 ps of setup at the clock tree (22.7 to
  6.9 ps at SS) and 9 ps on the repaired global routes (12.6 to 3.2 ps).
- A reserve of 8% cleared the overflow with the placement unchanged. It is kept.

Detailed routing then ended with no violation, but it reached none only in its sixth
round (9,958, 3,996, 1,821, 1,031 and 525 violations before it), where release 1.3's did
in its second. A trial that routed the same placement in detail at 10%, with the one edge
over allowed, reached none in its second round too (10,037 violations, then 0). The
smaller reserve fits the global routes at the cost of more work for detailed routing, so
the outline has little routing room to spare in the stage band.

Results
~~~~~~~

The figures of release 1.3 are from its release run (part-09), and those of release 1.4
from the run at commit ``7294d36``. Utilization is standard cells, taps and memories over
the core. Slacks are the worst at SS unless marked FF, in the functional mode.

=============================  ====================  ====================
Figure                         Release 1.3           Release 1.4
=============================  ====================  ====================
Outline (die)                  110.214 x 174.960 um  107.460 x 170.640 um
Die area                       19,283 um2            18,337 um2
Core                           108.054 x 172.800 um  105.300 x 168.480 um
Core area                      18,672 um2            17,741 um2
Placed area, placed            9,229 um2             9,225 um2
Placed area, as built          9,413 um2             9,438 um2
Cells as built                 37,371                37,776
Utilization, placed            49.4%                 52.0%
Utilization, built             50.41%                53.20%
Reserve of the global routes   10%                   8%
Global route overflow          0                     0
Setup, placed (ideal clocks)   +44.4 ps              +49.7 ps
Setup, clock tree              +28.3 ps              +22.7 ps
Hold, clock tree, SS and FF    -12.1, -13.9 ps       -11.3, -15.2 ps
Setup, global routes           +14.9 ps              +14.3 ps
Setup, final, SS and FF        +20.7, +113.0 ps      +26.2, +116.8 ps
Hold, final, SS and FF         +26.2, +9.9 ps        +24.3, +9.1 ps
Hold buffers of the hold ECO   950                   1,107
Router violations              0                     0
=============================  ====================  ====================

The hold ECO put in 157 more buffers than in release 1.3. By ``make
lpm_partition/hold_classes`` the partition holds 1,239 hold cells against release 1.3's
1,032 (goal 630). Most of the growth is at the output ports (41 to 166 cells, 159 of
which clear hold without their cell, median +15.0 ps) and at the link inputs (519 to 575
cells):

.. code-block:: text

   core>out:core    functional boundary port     166    166     0      0   166    166      0   159     7     0      3.4     15.0
   in:core>core     functional boundary D         575    364    39      0   536      0    575    23   552     0    -13.4     -6.6
   hold classes: MISS 1239 hold cells, over the goal of 630

The sign-off command's layout and timing checks were run on the final partition
(``--only placement,macros,grid,routing,slack,clocks,electrical``), and all seven passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 376 s
   PASS  clocks       13 of 13 items passed, 856 s
   figures: die_area_um2=18337 core_area_um2=17741 cell_area_um2=6205 wire_length_um=3.9969e+05 period_ns=0.8889 setup_slack_ns=0.038501 hold_slack_ns=0.007362

Against release 1.3's sign-off (setup +29.6 ps, hold +9.7 ps, 400,102 um of wire), setup
gains 8.9 ps and hold loses 2.4 ps, on the same length of wire. The other checks of the
sign-off, among them the goals, power, IR drop, DRC and LVS, and the partition's flat
timing with the top were not run on this outline.

The top's die
~~~~~~~~~~~~~

The top's floorplan script reads the partition's size from its view and derives the die
from it, so it needs no change. Upright partitions stand on the 0.048 um pitch of the M4
and M5 tracks and turned ones at 0.024 on it, each channel is rounded towards its
neighbours, and each row moves south by whole pitches until its edges clear the nearest
M6 strap pairs by 1 um. At the new height the upper row needs no move, where it moved
0.864 um before, so the spine grows to its full 177 um. A query on the placed top found
every top port and every M4 and M5 pin of the eight partitions on the top's tracks, the
M6 straps at least 2.433 um from every partition edge, and each result bank in the spine
17.2 um from the rows. The core clock pin stays at (0.042, 6.012) um on M4.

=================================  ==============================  ==============================
Figure                             Release 1.3 (top-15)            Release 1.4
=================================  ==============================  ==============================
Partition                          110.214 x 174.960 um            107.460 x 170.640 um
Die                                500.796 x 574.020 um            489.672 x 566.190 um
Die area                           287,467 um2                     277,247 um2
Rows (lower edges)                 y 11.976 and 387.072 um         y 11.976 and 383.616 um
Spine between its channels         176.136 um                      177.000 um
Channels across, upper row         12.000, 11.994 (3), 11.958 um   12.000, 11.964 (3), 11.940 um
Channels across, lower row         11.970, 11.994 (3), 11.988 um   11.988, 11.964 (3), 11.952 um
Channels down, south to north      11.976, 12, 12, 11.988 um       11.976, 12, 12, 11.934 um
Trunk insertion and skew, SS       342.6 ps, 11.7 ps               369.2 ps, 20.5 ps
Global route usage, tightest area  9.59%, 114%                     9.62%, 115%
Global route overflow              0                               0
Setup, final, SS and FF            +53.6, +167.3 ps                +74.5, +191.6 ps
Hold, final, SS and FF             +31.8, +12.2 ps                 +34.8, +13.3 ps
Hold buffers of the hold ECO       1,392                           1,214
=================================  ==============================  ==============================

The die is inside the goal of 280,000 um\ :sup:`2`, and the widest channel is 12.000 um.
The trunk reaches the partition pins 18 to 27 ps later than before and with 9 ps more
skew, although it is shorter. The partition's clock pin now loads 9.11 fF instead of
6.69 fF at SS, because the partition's clock tree put its root buffer 40 um above the
pin, where it stood 26 um above it, and the pin's wire grew from 27.6 to 42.4 um. The
trunk stays under its budget of about 380 ps, and the top's clock tree ends with its
partition registers at 567.5 ps against 554.6 ps before, inside the 600 ps of the
requirements. The top was laid out to its finish stage with the routed partition's
views, but its sign-off and the flat timing were not run.

Release 1.4, outline from the built area
----------------------------------------

The first outline was derived from release 1.3's area as built, which held 1,032 hold
cells. Release 1.4's hold ECO no longer pads ends that already meet its margin, and its
hold repair runs at the fast corner alone (Hold cells of the partition by class, section
Release 1.4), so the partition built on the first outline came to 379 to 425 hold cells
and its area as built fell below 53%:

.. code-block:: text

   FAIL  utilization            52.65% of the core (cells, taps and macros), band 53% to 56%

The outline was therefore set again from the trial layouts' area as built, about
9,330 um\ :sup:`2` once the link budget's cells are counted:

- A core of 9,330 / 0.534 = 17,470 um\ :sup:`2` at 1.6:1 is 104.5 x 167.2 um.
- Rounded down to whole sites and rows it is 1,935 sites by 619 rows, 104.49 x
  167.13 um (17,463 um\ :sup:`2`).
- With the margin of 1.08 um the die is 106.65 x 169.29 um (18,055 um\ :sup:`2`),
  inside the die area goal of 17,350 to 18,360 um\ :sup:`2`.

The memories and pin regions follow from the core's edges as before.

The chains, now ordered by clock arrival, take a little more wire, and on the first
outline the global routes kept one M4 edge of the slot array (x 38.8 um, y 44 to 46 um)
one track over its capacity at the 8% reserve, and again at 7% (trials i14 and i14a at
commit ``5318957``, and the same edge at 10% on the first outline above). The reserve is
not what limits it, so the cells were spread: at a placement density of 0.60 instead of
0.62 the global routes fit on both outlines, at the cost of about 10 ps of setup on the
global routes. On the smaller outline the stage's result paths then missed setup by 16 ps
on the extracted wires, because the repair on the global routes was taken back for the
hold that it cost. The hold ECO now first swaps the cells of every path within 10 ps of
setup to their SLVT twins, which have the same footprint, so no cell moves and no wire
changes (74 cells in the release layout).

=============================  ====================  ====================  ====================
Figure                         Release 1.3           First outline         Release 1.4
=============================  ====================  ====================  ====================
Outline (die)                  110.214 x 174.960 um  107.460 x 170.640 um  106.650 x 169.290 um
Die area                       19,283 um2            18,337 um2            18,055 um2
Core                           108.054 x 172.800 um  105.300 x 168.480 um  104.490 x 167.130 um
Core area                      18,672 um2            17,741 um2            17,463 um2
Placement density              0.62                  0.62                  0.60
Reserve of the global routes   10%                   8%                    8%
Global route overflow          0                     0                     0
Tightest global route area     117%                  117%                  116%
Utilization, built             50.41%                53.20%                53.65%
Hold cells                     1,032                 1,239                 379
Setup, clock tree, SS          +28.3 ps              +22.7 ps              +21.7 ps
Setup, global routes, SS       +14.9 ps              +14.3 ps              +14.1 ps
Setup, final, SS (sign-off)    +29.6 ps              +38.5 ps              +22.5 ps
Hold, final, FF (sign-off)     +9.7 ps               +7.4 ps               +1.0 ps
Wire length (sign-off)         400,102 um            399,690 um            395,050 um
=============================  ====================  ====================  ====================

Release 1.4's figures are from the integration run at commit ``ffcd176`` (build i14a),
whose sign-off gave SIGNOFF PASS; the release run rebuilds the same layout. The first
outline's are from the run at ``7294d36`` above, before the hold changes. The sign-off's
worst hold, +1.0 ps, is a pipe input in shift mode at FF; the hold ECO keeps 6 ps on its own
extraction, and the sign-off reads that path 5 ps lower.

The pictures ``runs/lpm_partition_placed.png`` and ``runs/takahe_lpm_placed.png`` are drawn
from the placed DEFs of the release run by ``make pictures`` (``flow/image.tcl``).
