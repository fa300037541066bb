============================
Takahe-LPM integration notes
============================

Takahe-LPM reaches the chip as one hard block, the top ``takahe_lpm``. It
contains eight placements of the hardened pipe partition ``lpm_partition``, the
spine logic and the eight result banks, and it is built in ASAP7. You place it
as a macro, join its supply straps from the chip grid, drive its clocks, resets
and phase input, and connect its pipe, control, update and scan ports. The
ports, words and registers are specified in the Takahe-LPM interface, and the
floorplan, clocks, resets and budgets in the Takahe-LPM specification. These
notes add what the chip needs beyond them.

Measured figures come from the release runs of ``make signoff``. Release 1.6's,
at commit ``6cb97f0`` (the RTL of ``3807b24``), built the routed partition of
run part-13, equal to part-11 byte for byte, and the routed top of run top-19.
A first run at ``3807b24`` built the same layouts (part-12 and top-18). Release 1.5's, at commit
``e5b1e37``, built the routed partition of run part-11 and the routed top of run
top-17. Release 1.4's, at commit ``a80d310``, built the routed
partition of run part-10 and the routed top of run top-16. Release 1.3's, at commit ``0539bdd``, built part-09
and top-15. The earlier releases' runs built part-06 and top-11 (release
1.0 at ``e9baed8``, rebuilt byte for byte by release 1.1 at ``cf7644b`` and by
release 1.2 at ``32011f5``, which then changed the top by its ECO, run top-14).
Each table names its run, in a column or in the sentence before it.

Changes in release 1.6
======================

Release 1.6 changes the top's RTL at two faults and lays the top out again on
release 1.5's partition, whose layout and views are unchanged. The block's
outline, ports and pin positions are those of release 1.5. Take the top's new
netlists, timing views, parasitics and GDS together.

- A read that arrives with or after a complete AXI4-Lite write is served after
  that write, even while the write waits for the response of the write before
  it. Such a read therefore waits until you take that earlier response
  (``axi_bready``). Release 1.5 served the read first, and it returned the
  register's contents from before the write.
- Every core register of the top that half- or update-clock logic samples
  changes only between that clock's rising edges. RTL and gate-level simulation
  now agree with the chip at the AXI4-Lite and update ports. Counted through
  the RTL, the chip's AXI4-Lite timing outside resets is release 1.5's, and
  ``upd_ready`` follows the core side's reads three core clocks sooner.
- After a core reset, RTL simulation opens the AXI4-Lite readies on edge 10 for
  an even phase and ``upd_ready`` on edge 16 for phase 1, as the chip does
  (specification, section Resets). If your own testbench expected edges 8 and
  12, it followed release 1.5's RTL, not the chip.
- The top holds 56,695 placed cells and 554 hold cells (release 1.5: 55,316
  and 497), its SLVT share is 16.2% (25.3%), and the block's power at the bench
  workload is 190.82 mW (190.98 mW). The top's own core registers have their
  mean clock arrival at 481.0 ps at SS and 333.0 ps at FF (release 1.5: 512.9
  and 352.9 ps), so the port budgets, which count from the means, move by up to
  32 ps: take the means of section Insertion delay and balancing, which are
  release 1.6's.

Changes in release 1.5
======================

Release 1.5 keeps release 1.4's RTL, function and ports, and repairs crosstalk
where the layout tool's coupling model finds it (section Crosstalk). Both levels
are laid out again, so every view changes: take the new views, netlists,
parasitics and GDS together.

- The block's outline is 489.672 x 566.190 um (277,247 um\ :sup:`2`), against
  486.432 x 563.220 um in release 1.4, because the partition grows. The
  lower-left corner stays where the clock enters. Take every pin position from
  the new LEF.
- The partition's outline is 107.460 x 170.640 um, against 106.650 x
  169.290 um, to hold the area that the crosstalk repair adds within its
  utilization band. Its clock pin stands at x 53.724 um on the south edge.
- Repair keeps 70% of each Liberty slew limit in hand at both levels, so edges
  are sharper everywhere, and the ECO swaps cells on the paths that crosstalk
  makes late to their SLVT twins. The SLVT share is 17.6% in the partition and
  25.3% at the top (release 1.4: 13.6% and 7.1%).
- A partition output that the hold repair leaves on a delay cell now has a
  BUFx4f behind it, where its setup keeps 20 ps. In release 1.4, 50 of the
  partition's outputs were driven by an HB1xp67 delay cell at up to 233 ps of
  slew.
- The top's tree balances its registers against the partitions' mean core
  register, where release 1.4 balanced them against the view's latest sink. The
  copies' registers sit 11.0 ps before the top's at SS and 3.2 ps after them at
  FF (clock report, flat, functional mode), and the eight partitions' clock
  pins lie within 3.6 ps of each other.
- The top's own registers have their mean clock arrival at 512.9 ps at SS and
  352.9 ps at FF in the layout tool's reading (release 1.4: 513.8 and
  348.8 ps), so the port budgets, which count from that mean, move by under
  5 ps.
- The partition holds 446 hold cells and the top 497 (release 1.4: 379 and
  1,097). The top's hold is now repaired at FF alone, and only at ends that
  miss its margins.
- Power at the bench workload is 18.13 mW a partition and 190.98 mW for the
  block (release 1.4: 17.80 and 187.55 mW), for the sharper edges and the
  SLVT swaps.

Crosstalk
=========

The sign-off times grounded parasitics and counts no crosstalk. The project
reads it with the layout tool's own coupling model (``make crosstalk``), which
pushes a late edge and hastens an early one by each net's share of coupled
wire, by the neighbours whose timing windows meet it and by the edge's slew.
Nothing installed analyses glitch noise on quiet nets, so none was analysed.
With coupling counted, release 1.6 misses setup and hold; the figures stand as
a listed miss in the README (run record Crosstalk, section Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - With coupling (functional mode)
     - Setup at SS, release 1.5
     - Setup at SS, release 1.6
     - Hold at FF, release 1.5
     - Hold at FF, release 1.6
   * - Partition alone
     - -26.4 ps
     - -26.4 ps
     - -48.7 ps
     - -48.7 ps
   * - Top, partition by its views
     - -161.4 ps
     - -145.2 ps
     - -35.0 ps
     - -30.6 ps
   * - Flat
     - -213.5 ps
     - -166.0 ps
     - -48.7 ps
     - -48.7 ps

At the ports of the block, the paths of the top's own ports read +40.7 ps of
setup at SS and -20.5 ps of hold at FF (291 ends) with coupling counted,
against +12.8 ps of hold without. If your timing counts crosstalk, budget about
20 ps more hold on the block's port paths than the port budgets give, or read
the block's SPEF in your own crosstalk analysis. The clock nets themselves do not
move under this model: no register clock pin of either level changes its
arrival by more than 0.05 ps.

Routing rules that the levels use:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Nets
     - Rule
   * - Clock root of each level
     - The tree builder's root rule (twice the spacing)
   * - The top's clock trunk
     - Twice the width and spacing on M6 and M7
   * - Long resistive nets in the ECO
     - Twice the width and spacing, on nets of one driver and one load whose
       2.2 RC reads over 280 ps
   * - Every other net
     - The technology LEF's width and spacing

The partition routes its signals on M2 to M6 and the top on M2 to M7, over the
partitions too, and M8 and M9 carry the block's supply straps. The block's
reading counts only its own wires as neighbours. A chip net routed over the
block on M8 or M9 lies beside the supply straps and above the top's M7 signals,
and its coupling to them is counted nowhere. Keep chip signals off the block,
or include the block's SPEF and the chip's wires in one crosstalk analysis.

Changes in release 1.4
======================

Release 1.4 keeps release 1.3's RTL, function and ports, and recovers area. The
partition's outline is set again from its built area at 53% utilization, and
the top's die shrinks with it. Both levels are laid out again, so every view
changes: take the new views, netlists, parasitics and GDS together.

- The block's outline is 486.432 x 563.220 um (273,968 um\ :sup:`2`), against
  500.796 x 574.020 um (287,467 um\ :sup:`2`) in release 1.3. The lower-left
  corner stays where the clock enters, and ``core_clk``, ``scan_clk``, the
  resets and ``clk_phase`` keep their positions. Every other pin moves with its
  edge, and the west and east ports with the spine (section Pins).
- The ports and their order in the netlist are unchanged. Within each group's
  stretch of the edge the pins stand in a new order, so take every pin position
  from the new LEF.
- The M9 supply pins keep their positions, width and pitch, all 23 pairs of
  them. The M8 and M7 straps beneath keep their first positions and pitch, and
  each net has one strap fewer on each layer (section Power).
- The partition's outline is 106.650 x 169.290 um, against 110.214 x
  174.960 um. Its pins keep their edges and layers and move with the edges. Its
  clock pin stands at x 53.340 um on the south edge (55.116 um in release 1.3).
  If you use the partition's own views, take its pin positions from its new LEF.
- The partition's timing views budget the hold of the links between the levels
  as pairs, each figure counted from the partition's own mean clock arrival
  (specification, section Link hold budget). A link output changes no earlier
  than 30 ps after the mean (a minimum output delay of -30 ps). The ring inputs
  take 10 ps, and the top link inputs, the resets and ``div_phase`` 25 ps
  (minimum input delays). A register of yours that drives or takes a partition
  port in place of the top must meet these figures. The block's own ports keep
  a minimum delay of 0.
- Each partition holds 379 hold cells (1,032 in release 1.3) and the top 1,097
  (1,461). None stands on a ring hop or a top link, so no channel holds one
  (run record Link hold budget, section Release 1.4).
- The sign-off's mean clock arrivals at the top's registers moved as the table
  below gives. The table under Insertion delay and balancing now holds release
  1.4's means as the layout tool reads them on top-16, which is 10 to 17 ps
  earlier than the sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Clock at the top's registers (sign-off, mean)
     - SS, top-15 (ps)
     - SS, top-16 (ps)
     - FF, top-15 (ps)
     - FF, top-16 (ps)
   * - ``core_clk``
     - 543.4
     - 524.0
     - 374.7
     - 359.2
   * - ``half_clk`` (``pipeN_*``, ``axi_*``)
     - 570.8
     - 561.5
     - 388.3
     - 388.3
   * - ``update_clk`` (``upd_*``)
     - 554.2
     - 519.9
     - 378.6
     - 355.5
   * - ``scan_clk``, shift mode
     - 564.5
     - 544.4
     - 385.0
     - 369.4

Changes in release 1.3
======================

Release 1.3 keeps release 1.2's function, ports and pin order, and changes the
clocking inside both levels. Both levels are laid out again, so every view
changes: take the new views, netlists, parasitics and GDS together.

- Core-clock registers that hold on most clocks and every SRAM's clock pin sit
  behind integrated clock gates (``ICGx2_ASAP7_75t_R``): 118 in each partition
  and 105 at the top, with 69.6% of the block's clock sinks behind them
  (47,938 of 68,849). Each gate's test enable is the level's ``scan_en``, so
  every register shifts as before. The specification, section Clock gating,
  lists the gated groups.
- The block's power at the bench workload falls from 388.6 mW to
  187.8 mW, a partition's from 39.5 mW to 17.8 mW (sign-off of part-09 and
  top-15).
- The SRAMs take every scan clock edge, as before, so the tables do not
  survive a scan session. Load them again after it.
- Insertion delay grew with the gates. The latest core-clock sink lies 554.0 ps
  from the block's clock pin at SS (515.4 ps in release 1.0), against the limit
  of 600 ps, and the skew across the block is 78.3 ps against 100 (flat timing
  of part-09 and top-15). The sign-off's mean clock arrivals at the top's
  registers moved as the table below gives. The table under Insertion delay and
  balancing then held release 1.0's means, read by the layout tool; move your
  neighbour registers by the change in this table.
- Each partition chain now runs through the partition's core flops, then its
  half-clock flops, with one lockup latch ``DLLx1_ASAP7_75t_R`` between the two,
  before the closing lockup latch. The chain lengths are unchanged (1,874 and
  1,873), and the latches add no shift cycle.
- The hand-off views of the top come from its final database again (release
  1.2's came from its ECO).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Clock at the top's registers (sign-off, mean)
     - SS, top-13 (ps)
     - SS, top-15 (ps)
     - FF, top-13 (ps)
     - FF, top-15 (ps)
   * - ``core_clk``
     - 520.5
     - 543.4
     - 365.8
     - 374.7
   * - ``half_clk`` (``pipeN_*``, ``axi_*``)
     - 565.5
     - 570.8
     - 389.9
     - 388.3
   * - ``update_clk`` (``upd_*``)
     - 557.1
     - 554.2
     - 384.2
     - 378.6
   * - ``scan_clk``, shift mode
     - 541.5
     - 564.5
     - 375.9
     - 385.0

Changes in release 1.2
======================

Release 1.2 changes one register of the top, by an ECO on release 1.1's routed top.
``ERR_CAPTURE`` now keeps the most severe error: a held corrected error gives way to the
next root parity, node parity or uncorrectable error, and bit 30 flags errors that were
counted but are not held (Takahe-LPM interface, section Errors). Control software that
read bit 30 as 0, or took the capture for the first error since the clear, must follow
the new rule.

For the chip, only the top's views change:

- The outline, the pins and their order, the supply grid, the partitions and the place
  of every cell of release 1.1 stay as they were. The sign-off's frozen check compares
  the changed top with release 1.1's and allows only the removed gates of the old logic
  and the new register as a clock tree sink (run record ECO of the error capture).
- The top's hand-off views come from the changed database. Its LEF is byte for byte
  release 1.1's. Its timing views differ by up to 3.9 ps at SS and 1.7 ps at FF on any
  arc, the largest at ``scan_in[33]`` and the AXI4-Lite inputs, where the router moved
  neighbouring wires. Take the new views, netlists, parasitics and GDS together.
- The partition's views are those of release 1.1, byte for byte.
- Chain 34 holds 2,211 scan flops, one more, so the longest chain takes 2,211 scan
  clocks to load.
- The specification's Resets section now gives the edge on which each port opens after
  each reset. You still wait for ready, as in section Resets below.

The figures in the tables below remain those of release 1.1 unless a table names run
top-14, the changed top.

Outline and placement
=====================

The arrangement of the partitions, the spine and the result banks is described
in the specification, section Floorplan, and the sum that sets the die in
section Die. The routed top has this outline and these positions, in um from
the lower-left corner of the block:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Item
     - Size or position
     - Run
   * - Outline
     - 486.432 x 563.220
     - top-16
   * - Site and row grid of the outline
     - 9,008 sites of 0.054 by 2,086 rows of 0.27
     - top-16
   * - Core area
     - 1.080 inside the outline on every side
     - top-16
   * - Partition outline
     - 106.650 x 169.290
     - part-10
   * - Upper row, partitions 0 to 3 from west to east, R0
     - y 381.936 to 551.226, left edges at x 12.000, 130.608, 249.216
       and 367.824
     - top-16
   * - Lower row, partitions 7 to 4 from west to east, R180
     - y 11.982 to 181.272, left edges at x 11.982, 130.590, 249.198
       and 367.806
     - top-16
   * - Spine, between the rows' channels
     - y 193.272 to 369.936
     - top-16
   * - Result banks 0 to 3, mirrored (MY)
     - x 12.000 to 106.280, y 198.288 to 364.888
     - top-16
   * - Result banks 4 to 7, R0
     - x 380.152 to 474.432, y 198.288 to 364.888
     - top-16

Place the block in orientation R0, with its lower-left corner next to the PLL
at the die corner, because the core clock pin and the clock trunk start there.
Other orientations have not been checked. The outline is a whole number of
sites and rows, so the block fits the chip's row grid.

The block uses every metal layer over its whole outline. Its signals route on
M1 to M7, as the specification states in section Clock trunk and layers, and
its supply grid takes M1, M2 and M5 to M9. Place no cell and route no wire of the chip inside the
outline, on any layer. The channels at the edge of the block lie inside the
outline, so the block needs no halo outside it.

Pins
====

Every signal pin is a rectangle of 0.024 x 0.084 um at the outline. Pins on the
west and east edges are on M4, and pins on the north and south edges on M5.
The edges follow the specification, section Die. Positions are pin centres in
um, measured on the routed top of run top-16.

.. list-table::
   :header-rows: 1
   :widths: 42 10 8 40

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``core_clk``
     - west
     - M4
     - y 6.012
   * - ``scan_clk``
     - west
     - M4
     - y 7.980
   * - ``update_rst_n``, ``half_rst_n``, ``core_rst_n``
     - west
     - M4
     - y 11.532, 11.628 and 11.724
   * - ``clk_phase[1:0]``
     - west
     - M4
     - y 11.820 to 11.916
   * - ``axi_*``
     - west
     - M4
     - y 195.276 to 368.364
   * - ``scan_in[35:0]``, ``scan_en``, ``scan_mode``
     - west
     - M4
     - y 193.356 to 369.900
   * - ``upd_*``
     - east
     - M4
     - y 282.252 to 368.268
   * - ``scan_out[35:0]``
     - east
     - M4
     - y 193.356 to 369.900

Each pipe's ports stand beside its own partition. Its key ports (``pipeN_key_*``)
and result ports (``pipeN_res_*``) take two separate stretches of the edge
(top-16).

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 32 32

   * - Pipe
     - Edge
     - Layer
     - Key ports
     - Result ports
   * - 0
     - north
     - M5
     - x 35.244 to 57.612
     - x 71.532 to 92.364
   * - 1
     - north
     - M5
     - x 153.804 to 176.172
     - x 190.092 to 210.924
   * - 2
     - north
     - M5
     - x 272.460 to 294.828
     - x 308.748 to 329.580
   * - 3
     - north
     - M5
     - x 391.020 to 413.388
     - x 427.308 to 448.140
   * - 4
     - south
     - M5
     - x 428.844 to 451.212
     - x 394.092 to 414.924
   * - 5
     - south
     - M5
     - x 310.188 to 332.556
     - x 275.436 to 296.268
   * - 6
     - south
     - M5
     - x 191.628 to 213.996
     - x 156.876 to 177.708
   * - 7
     - south
     - M5
     - x 72.972 to 95.340
     - x 38.220 to 59.052

If you use the partition's own views, its pins follow the same rule: M4 on the
west and east edges, M5 on the north and south edges, on the edges given in the
Takahe-LPM interface, section Partition ports.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are the
top's M9 straps, which run the full height of the outline. Join every one of
them from the chip grid, with vias from the layer above or with M9 straps of
your own at the same positions. The M8 and M7 straps beneath them are internal
and are listed so that you can check your vias against them. Positions are strap
edges in um, measured on the routed top of run top-16, and every strap repeats
at its pitch.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 12 24 24

   * - Layer
     - Direction
     - Width
     - Pitch
     - Straps per net
     - First ``VSS`` strap
     - First ``VDD`` strap
   * - M9 (pins)
     - vertical
     - 1.600
     - 21.6
     - 23
     - x 4.280 to 5.880
     - x 6.880 to 8.480
   * - M8
     - horizontal
     - 1.600
     - 21.6
     - 26
     - y 4.280 to 5.880
     - y 6.880 to 8.480
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 45
     - x 2.808 to 3.352
     - x 3.672 to 4.216

The last M9 pair stands at x 479.480 to 481.080 (``VSS``) and x 482.080 to
483.680 (``VDD``). The abstract also shows the ends of the top's M6 straps on
the west and east edges as supply pins. The drop below was computed with the
supply on the M9 pins alone, so connect there. Inside the block, each
partition's supply pins are its M6 straps (0.288 um wide at a pitch of 5.4 um),
which the top joins from its M7 straps.

The specification shares the static IR drop limit between the partition and
the top (section Clock trunk and layers). Sign-off measured these drops, each
with ideal supplies at the level's own pins:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - ``VDD``
     - ``VSS``
     - Run
   * - ``lpm_partition``, pins on M6
     - 0.375% (2.62 mV)
     - 0.366% (2.56 mV)
     - part-10
   * - ``takahe_lpm``, pins on M9
     - 0.450% (3.15 mV)
     - 0.395% (2.77 mV)
     - top-16

Added, the two levels' worst drops come to 0.82% on ``VDD`` and 0.76% on
``VSS``. The drop of your own grid between the chip's supply and the M9 pins
comes on top of these figures. Both runs took their current from the bench
workload at the typical corner, which gives the block 187.6 mW in all (top-16),
of which 17.8 mW in each partition (part-10). They take the SRAM power given in
the specification, so the power and the drops are estimates.

Clocks
======

Core clock entry
----------------

``core_clk`` enters on the west edge, 6.012 um above the lower-left corner,
beside ``scan_clk``. The root mux stands next to the two pins, and the trunk
runs from there as the specification describes in section Clock trunk and
layers. Drive the pin from the PLL at the die corner over a short wire. The
figures below assume the drive of one ``BUFx4_ASAP7_75t_R`` cell at the pin,
as the constraints give every input.

Divided clocks and the phase input
----------------------------------

The block makes its half and update clocks itself from ``core_clk``, with one
divider at the top and one in each partition, so you supply no divided clock.
You drive ``clk_phase[1:0]`` instead, from the core/4 count that divides the
clocks of the block's neighbours (the pipes, the AXI fabric and the CPU
complex). What it must carry, and how the dividers take it during the core
reset, is given in the specification, section Divider phase. Drive it from
a register on ``core_clk``, within the budget of section Top ports.

The block reads ``clk_phase`` only while the core reset is in effect. After the
release its dividers count freely. If the chip stops or restarts the
neighbours' dividers, assert the core reset again so that the block takes the
new phase.

The timing views of the block time the pipe, AXI4-Lite and update ports against
``core_clk``, because a view holds no internal divided clock. In the chip's
timing, give the pipe and AXI4-Lite ports two core cycles (a multicycle path of
2 for setup and 1 for hold) and the update stream four (4 for setup and 3 for
hold), in the way the top treats the pipe ports of its partition views
(specification, section Clocks).

Insertion delay and balancing
-----------------------------

The port budgets count from the mean clock arrival at the block's registers,
and only the reset bound counts from the pin. Your tree must therefore clock the neighbour registers of each interface at the
arrival at the block's clock pin plus the mean below. Any skew that your tree
leaves against these means comes out of that interface's budget.

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Ports
     - Clock at the registers
     - Mean at SS (ps)
     - Mean at FF (ps)
   * - ``pipeN_*``
     - ``half_clk`` of the partitions
     - 510.2
     - 359.9
   * - ``axi_*``
     - ``half_clk``
     - 489.3
     - 337.4
   * - ``upd_*``
     - ``update_clk``
     - 497.8
     - 346.0
   * - ``clk_phase``, scan ports in the functional mode
     - ``core_clk``
     - 481.0
     - 333.0
   * - Every port in shift mode, from the ``scan_clk`` pin
     - ``scan_clk``
     - 501.3
     - 343.0

These means were read by the clock report (``make measure``) on the routed top of
run top-18 with the partition of run part-12. The pipe ports' figure is the mean over
the eight partitions' half-clock registers, read flat, and the others are over the
top's own registers with the partition's views, as the top's constraints count them.
Over every core register of the block, the partitions' included, the mean is 479.5 ps
at SS and 338.2 ps at FF (flat). The latest arrivals and the skew, against their
limits, are given in the specification, section Status of the figures, and both
insertion budgets in section Insertion delay and skew.

Inside the block, the trunk brings ``core_clk`` to the eight partition clock
pins at 309.9 to 311.5 ps at SS and 231.3 to 232.5 ps at FF (top-18, flat). From its
own pin a partition clocks its core registers at a mean of 182.9 ps at SS and
117.3 ps at FF, and its half-clock registers at 215.1 and 139.1 ps (part-12).

The timing views also give a minimum and a maximum clock tree path at the clock
pin. On the partition's view at SS (part-10) these were 0.93 to 0.94 ps and
213 to 261 ps, against a mean register arrival of 208.3 ps, so balance against
the means above and not against the views.

Resets
======

The three resets are asynchronous at the pins. Each one goes to the first stage
of its own synchronizer inside the block, within the bound given in the
specification, section Top ports, so you need no synchronizer of your own. The
minimum length of each reset, its effect alone, and the ports that stay closed
during it are specified in section Resets.

Bring the block up in this order:

1. Start ``core_clk`` and drive ``clk_phase`` from your divider count.
2. Assert ``core_rst_n``, ``half_rst_n`` and ``update_rst_n``, or hold them
   asserted from power-up.
3. Keep them asserted for at least the minimum length with ``core_clk``
   running. The dividers load their phase during this time.
4. Release them in any order.
5. Wait for each ready output before the first transfer on its port.

Port budgets
============

The input and output delay of every top port, the clock uncertainty and the
corners are given in the specification, section Top ports, and the partition's
own budgets in section Partition ports. Each budget counts from the mean
arrival of its clock, as described under Insertion delay and balancing above.
Every minimum delay at the block's ports is 0. Inside the block, the hold of
the links between the partitions and the top is budgeted as pairs
(specification, section Link hold budget).

Sign-off drove and loaded the ports as follows. A weaker driver or a larger
load on your side comes out of the budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Shift mode
   * - Every input, the clock pins included
     - ``BUFx4_ASAP7_75t_R`` driver
     - ``BUFx4_ASAP7_75t_R`` driver
   * - ``pipeN_key_ready``, ``pipeN_res_*``
     - 4 fF load
     - 10 fF load
   * - ``axi_*`` outputs, ``upd_ready``, ``scan_out``
     - 10 fF load
     - 10 fF load

Hold ``scan_mode`` and ``scan_en`` at 0 in the functional mode, because the
functional constraints assume both are 0.

Scan
====

The chains, their names and the rules for scan mode are given in the
specification, section Modes and scan. The layout stitched these chains:

.. list-table::
   :header-rows: 1
   :widths: 40 15 30 15

   * - Chains
     - Scan flops
     - Chain ends in
     - Run
   * - 0 to 31 with *n* mod 4 = 0, 1 or 2
     - 1,874
     - A lockup latch ``DLLx1_ASAP7_75t_R`` in the partition
     - part-10
   * - 0 to 31 with *n* mod 4 = 3
     - 1,873
     - A lockup latch ``DLLx1_ASAP7_75t_R`` in the partition
     - part-10
   * - 32 to 35
     - 2,210
     - A scan flop of the top, with no lockup latch
     - top-16

Chains 32 to 35 run through the top's core flops first, then its half and update
flops. Where one of them passes from one clock tree to the next, a lockup latch
on the launching flop's clock stands between the two flops, six in all (top-16).
The layout sized them to ``DLLx1`` and ``DLLx2`` cells. These latches add no
shift cycle. The scan shift simulation of the release 1.2 run shifted through
all 4 partition chains and all 36 chains of the changed top with no mismatch,
at that release's lengths. The longest chain of release 1.4 takes 2,210 scan
clocks to load. The lockup latches are open while ``scan_clk`` is low, so
chains 0 to 31 change their ``scan_out`` after the falling edge, half a scan
period after chains 32 to 35, which change after the rising edge. If you join a
chain of the block to a chip chain on another clock branch, put a lockup latch
of your own between them.

Only the shift mode is constrained and signed off. Enter and leave it in this
order:

1. Assert all three resets, and keep them asserted until the reset that ends
   the test.
2. Stop ``core_clk`` and ``scan_clk`` low.
3. Set ``scan_mode`` to 1, then ``scan_en`` to 1.
4. Shift on ``scan_clk``.
5. Stop ``scan_clk`` low, set ``scan_en`` to 0, then ``scan_mode`` to 0.
6. Start ``core_clk`` with the resets still asserted and ``clk_phase``
   driven, and keep the core reset asserted for at least its minimum length,
   so that the dividers load their phase again.
7. Release the resets as in section Resets.

Views
=====

Make builds the hand-off views from the routed database of each level:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Views
   * - ``make handoff``
     - Both levels
   * - ``make lpm_partition/handoff``
     - The partition
   * - ``make takahe_lpm/handoff``
     - The top, on the routed partition's views

Each level's views are written to ``build/handoff/LEVEL/``, where ``LEVEL`` is
``lpm_partition`` or ``takahe_lpm``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Merged layout
   * - ``LEVEL.lef``
     - Abstract with the outline, pins, obstructions and supply pins
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model at each corner
   * - ``LEVEL.v``
     - Netlist without physical cells (fill, decap and taps)
   * - ``LEVEL_physical.v``
     - Netlist with the physical cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted parasitics at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and shift modes
   * - ``readback.rpt``
     - What each view held when it was read back in a fresh session

The run record Hand-off views of both levels states what each view held when it was
read back, how the top's timing model compares with the routed top, and how
the hand-off constraints differ from those that sign-off used. The kit has no
layout for its SRAMs, so the GDS holds each SRAM as an empty cell of its name,
which sign-off reads as a black box with its LEF pins. Your merge must bring the
SRAM layouts.

Caveats
=======

The SRAMs of the kit have typical timing views only, and the constraints give
them twice the derate of the other cells. Every timing figure on a path through
an SRAM is therefore an estimate, both the slack of such paths and the arcs of
the timing views that pass through one. The power and IR drop figures above are
estimates too, because they take the SRAM power from the specification.

The block holds 394,975 cells as placed, 2.1 times the requirements' estimate of
about 185,000: eight copies of part-12 with 42,285 each and top-18 with 56,695
(sign-off of both runs). It synthesizes to 284,114 cells. The cause is given in the
run record First synthesis at full size, and the README lists the size among the open
items. The outline follows from this size (specification, section Die). Plan the
chip's area from the outline above, not from the requirements' estimate.

The GDS holds no metal fill, and the kit has no antenna rules, so neither metal
density nor antennas were checked. The sign-off status of each level is given
in the README, section Status.
