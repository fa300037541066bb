Crosstalk
=========

The sign-off times grounded parasitics, so a switching neighbour adds no delay
to a late edge and takes none from an early one. This record reads crosstalk
with the layout tool's own coupling model, first on the routed layouts of
release 1.4 (commit a80d310, build release10), which it turns into the
project's check ``make crosstalk``, then on the trial layouts of the repair and
on release 1.5. Each figure names the layout that it comes from.

Model
-----

The layout tool counts crosstalk through its sign-off aim. Its coupling factor
of 1 counts no coupling, and 2 counts it "as sign-off finds it". Late edges are
pushed by each net's share of wire and by the neighbours whose timing windows
meet them, and early edges are hastened by that share, the input's slew and the
gate. Slews, limits and SPEF files stay as they are. The check holds every other
factor of the aim at the value that leaves plain timing unchanged (share 1,
early 1, stacks 0, ports 0, cover 1, pins 0), so that the runs at factor 1 and 2
differ by the coupling alone.

The model does not read the SPEF's coupling capacitances. Small trials on the
partition at SS in the functional mode showed this:

==============================================  ==============  ==============
Session                                         factor 1 setup  factor 2 setup
==============================================  ==============  ==============
Database, extraction for timing                 10.78 ps        -315.68 ps
Database, extraction with couplings by pairs    10.78 ps        -315.68 ps
Netlist and grounded SPEF                       10.78 ps        -278.55 ps
Netlist and coupled SPEF, couplings kept        10.78 ps        -278.55 ps
==============================================  ==============  ==============

The SPEF's couplings change nothing, while the database session reads more. At
FF the database and the netlist sessions agree on hold (-50.85 ps at the
partition and -36.46 ps at the top), and at SS the top reads -377.16 ps in the
database against -386.48 ps in the netlist session. The coupling factor
therefore works in the flat session (netlists linked and one SPEF read for each
partition copy, with no database), and appears to take further neighbours'
windows from the routed database when one is loaded. The check runs on netlists
and SPEF, like the other measurements, so its setup figures can differ from a
database session by some tens of ps in either direction.

The coupled SPEF (extraction with couplings by pairs of nets) serves only the
neighbour lists of the report below. It keeps each net's total capacitance, and
timing on it equals timing on the grounded SPEF to the last digit. It holds
27,615 of the partition's 77,488 fF of wire capacitance as couplings and 101,221
of the top's 203,674 fF. The extraction for timing with pairs lists more (56,902
fF coupled at the partition) because its neighbour lists carry no threshold.

Nothing installed analyses glitch noise on quiet nets. The layout tool has no
noise command, ``report_lib_cell -noise`` only prints a cell's CCS noise tables,
and the ``-glitch`` option of its power profile counts switching energy, not a
bump on a quiet net. The sign-off command times on grounded parasitics and has
no noise check either. Glitch noise is therefore not read by this release.

Commands
--------

The coupled SPEF of each level is written beside the grounded one, and the
check then runs twelve sessions (partition, top through the partition's views,
and flat, each in both modes at SS and FF). With release 1.4's files read in
place:

.. code-block:: sh

   R=/var/cache/takahe/release10/build
   make crosstalk COUPLED_BUILD=$R MEASURE_VIEWS=$R/lpm_partition/views \
     PARTITION_NETLIST=$R/measure/final/lpm_partition.v PARTITION_SPEF=$R/measure/final/lpm_partition.spef \
     TOP_NETLIST=$R/measure/final/takahe_lpm.v TOP_SPEF=$R/measure/final/takahe_lpm.spef

Each session reads the SPEF, the constraints, and the coupled SPEF again,
because the mean clock arrivals of the constraints need parasitics and the timer
keeps each net's reduced model from then on. It times with the aim off, at
factor 1 and at factor 2, and judges setup at SS and hold at FF at factor 2.
The whole run took 3 minutes 34 seconds on 4 threads. The lines of one session:

.. code-block:: text

   PASS  couplings              37734 of 37734 nets have their couplings read, 27615.3546 of 77487.6858 fF of wire capacitance coupled
   INFO  aim_offset             worst hold slack plain 6.31 ps, under the aim with coupling off 6.31 ps
   PASS  coupling_counted       170755 pins whose early arrival moved by more than 0.05 ps
   FAIL  hold                   worst slack with coupling -50.85 ps (without 6.31 ps), TNS -7261.5 ps, failing ends 627 (without 0)
   INFO  clock_pins             0 of 7509 register clock pins moved by more than 0.05 ps, largest +0.0 ps, median +0.0 ps

Slack with and without coupling
-------------------------------

Plain is the aim off, which matches the project's other measurements. In shift
at SS the aim alone costs up to 21 ps, because under the aim the common path
credit counts only where launch and capture take the same transition. Both
coupling runs carry that offset.

==============  =====  ======  ========  ==============  ===========  ==============  ==============
Level           Mode   Corner  Check     Plain           Factor 1     Factor 2        Failing ends
                                                                                      (1 / 2)
==============  =====  ======  ========  ==============  ===========  ==============  ==============
Partition       func   SS      setup     10.78 ps        10.78 ps     -278.55 ps      0 / 2,528
Partition       func   FF      hold      6.31 ps         6.31 ps      -50.85 ps       0 / 627
Partition       shift  SS      setup     598.44 ps       592.80 ps    580.78 ps       0 / 0
Partition       shift  FF      hold      5.66 ps         5.66 ps      -50.85 ps       0 / 740
Top             func   SS      setup     69.63 ps        69.63 ps     -386.48 ps      0 / 4,777
Top             func   FF      hold      10.93 ps        10.93 ps     -36.46 ps       0 / 553
Top             shift  SS      setup     161.61 ps       140.73 ps    127.08 ps       0 / 0
Top             shift  FF      hold      13.76 ps        13.76 ps     -36.46 ps       0 / 493
Flat            func   SS      setup     10.89 ps        10.89 ps     -416.92 ps      0 / 32,129
Flat            func   FF      hold      6.31 ps         6.31 ps      -50.87 ps       0 / 3,520
Flat            shift  SS      setup     169.56 ps       148.69 ps    123.86 ps       0 / 0
Flat            shift  FF      hold      6.31 ps         6.31 ps      -50.87 ps       0 / 3,410
==============  =====  ======  ========  ==============  ===========  ==============  ==============

Nine of the twelve sessions fail with coupling counted. Only setup in shift
passes, where the 10 ns scan clock leaves room.

By class
--------

Each end within 50 ps of failing is classed by its start and end: scan (a scan
input or enable), clock gates (the enable of a register clock gate), ring hops
(a ring port or register, or two partitions in flat), top links (one end in a
partition, the other at the top), result banks, the slot array, the spine's
other logic, other partition logic, and the top's ports. A class with no end
within 50 ps shows ">50". Functional mode:

================  ====================  ====================  ====================
Class             Partition SS setup    Top SS setup          Flat SS setup
                  worst, failing ends   worst, failing ends   worst, failing ends
================  ====================  ====================  ====================
Ring hops         -254.5 ps, 252        -285.7 ps, 218        -375.8 ps, 2,024
Top links         -114.6 ps, 175        -386.5 ps, 1,031      -416.9 ps, 1,562
Result banks      (none)                -246.0 ps, 1,038      -256.9 ps, 1,057
Spine             (none)                -277.1 ps, 2,419      -267.1 ps, 2,413
Partition logic   -210.4 ps, 2,051      (none)                -345.9 ps, 24,441
Clock gates       -278.6 ps, 50         -193.6 ps, 47         -404.9 ps, 590
Scan              >50, 0                -138.3 ps, 6          -146.1 ps, 38
Top ports         (none)                -22.6 ps, 18          -8.0 ps, 4
================  ====================  ====================  ====================

================  ====================  ====================  ====================
Class             Partition FF hold     Top FF hold           Flat FF hold
                  worst, failing ends   worst, failing ends   worst, failing ends
================  ====================  ====================  ====================
Ring hops         -13.1 ps, 131         >50, 0                4.3 ps, 0
Top links         -11.7 ps, 47          19.2 ps, 0            -9.9 ps, 8
Result banks      (none)                -36.5 ps, 144         -36.5 ps, 144
Spine             (none)                -7.9 ps, 19           -7.9 ps, 19
Partition logic   -50.9 ps, 436         (none)                -50.9 ps, 2,856
Clock gates       >50, 0                >50, 0                >50, 0
Scan              -9.8 ps, 13           -26.7 ps, 4           -22.1 ps, 107
Top ports         (none)                -30.7 ps, 386         -30.7 ps, 386
================  ====================  ====================  ====================

Without coupling no class has a failing end. The slot array shows no end of its
own because its failing ends are the walk gates' enables (``g_slot[N].u_walk_gate``),
counted as clock gates. Shift mode at FF gives the same worst figures with a few
more ends (partition 740, top 493, flat 3,410).

Nets that coupling delays most
------------------------------

A net's figure is the change of arrival at its worst load less the change at its
driver's worst input, so it holds the driver's arc and the wire. Lengths and
layers were read from the routed databases of release 1.4, and the neighbours
from the coupled SPEF. The twenty largest late pushes (functional, SS) all lie at
the top:

==========  ========  =======  ===========================  ==========  ======================================  ================================
Net         Push      Length   Layers (um)                  Wire /      Largest neighbours (fF)                 Worst path through it
                                                            coupled
                                                            (fF)
==========  ========  =======  ===========================  ==========  ======================================  ================================
net23648    +227.4    147 um   M4 89, M2 42, M6 11          23.5/12.5   net19580 0.68, net22676 0.66            scan chain into ``u_engine.u_fifo``
net23793    +221.6    137 um   M7 112, M6 13                18.8/6.3    _24911_ 1.91, net24742 1.21             ``u_engine.old_epoch`` to the fence count
net23644    +218.0    68 um    M4 53, M2 14                 15.6/12.1   net23804 4.73, net21847 1.69            ``u_control`` reset to the AXI slave
net23695    +215.6    145 um   M6 67, M4 45, M2 16          24.7/15.3   net23679 4.37, _00216_ 2.76             ``u_results.ret_data`` scan chain
net23696    +211.8    96 um    M4 54, M5 27                 18.3/10.8   net23718 3.25, net17220 2.74            injection to ``u_part5``
net23655    +198.0    67 um    M4 38, M2 27                 15.8/12.8   net22411 1.91, net22406 1.70            ``u_clocks`` reset pipe
net20995    +197.5    134 um   M6 94, M4 26, M5 12          32.4/27.0   net19715 2.78, net1019 1.80             ``tbl_wdata[16]`` to ``u_part0``
net23682    +195.2    86 um    M7 64, M5 15                 20.3/16.2   net24274 7.20, net23684 7.11            ``ret_data`` to ``u_part7``
net23657    +192.9    87 um    M6 68, M5 10                 16.5/11.9   net17272 4.68, net20892 1.51            injection to ``u_part0``
net23675    +190.3    93 um    M2 60, M4 21, M6 9           15.5/7.1    net23663 0.94, net5892 0.58             injection to ``u_part7``
net23747    +188.4    91 um    M4 76, M5 7                  16.2/8.3    net1000 2.86, _04275_ 2.01              ``ret_data`` to ``u_part2``
net17217    +188.4    78 um    M4 53, M5 14                 15.7/11.5   _13455_ 2.20, net16703 1.82             ``u_part5`` bid to the crossbar
net7216     +187.5    118 um   M6 76, M4 19, M5 14          25.5/19.7   net3504 3.10, net7964 2.40              ``tbl_wdata[16]`` to ``u_part7``
net17100    +185.9    78 um    M5 39, M7 16, M3 13          15.2/8.3    net9840 1.73, _36290_ 1.57              ``u_part6`` bid to the crossbar
net23771    +185.4    76 um    M5 58, M2 12                 14.6/6.4    _04557_ 1.92, net22777 0.92             result read entry
net24716    +184.1    52 um    M5 50                        12.1/9.5    net2760 5.27, net17072 3.22             table read data to AXI
net23711    +183.1    82 um    M6 52, M5 18, M2 10          15.2/8.3    net6492 2.71, _13418_ 1.69              injection to ``u_part4``
net23744    +183.0    86 um    M6 59, M4 12, M5 8           15.7/7.4    net17606 3.33, net8945 0.68             ``ret_data`` to ``u_part2``
net23775    +182.1    81 um    M5 66                        14.3/4.5    _11271_ 1.54, net20305 0.55             result read entry
net23684    +181.9    96 um    M7 60, M5 33                 18.5/13.2   net23682 7.11, net16369 2.51            ``ret_data`` to ``u_part7``
==========  ========  =======  ===========================  ==========  ======================================  ================================

The partition's largest late pushes are 179 ps and less (``net1801``, 120 um on
M4 and M3, from the free list's head to the slot array's walk and key
registers). The twenty largest early pushes (functional, FF):

==========  ========  =======  ===========================  ==========  ======================================  ================================
Net         Push      Length   Layers (um)                  Wire /      Largest neighbours (fF)                 Worst path through it
                                                            coupled
                                                            (fF)
==========  ========  =======  ===========================  ==========  ======================================  ================================
net12748    -81.9     214 um   M6 187, M7 18                37.5/22.0   net21388 9.38, net23092 5.64            result bank 0 address
net23648    -74.0     147 um   M4 89, M2 42, M6 11          23.5/12.5   net19580 0.68, net22676 0.66            scan chain into ``u_engine.u_fifo``
net21300    -70.4     152 um   M6 113, M4 26                38.5/32.3   net7551 2.27, net7063 2.22              ``tbl_wdata[16]`` to ``u_part6``
net1801     -68.8     120 um   M4 55, M3 45, M2 16          28.1/13.1   _17568_ 0.82, net2384 0.72              partition: free list to slot array
net21480    -66.1     102 um   M4 92, M5 8                  22.6/19.6   net21481 9.74, net21482 7.52            result bank 7 address
net7547     -64.7     126 um   M6 65, M4 54                 29.1/24.9   net21487 2.58, net25424 2.53            ``tbl_wdata[43]`` to ``u_part6``
net12640    -64.0     207 um   M6 180, M7 26                25.3/7.9    net22623 1.75, _13830_ 0.87             result bank 5 address
net21454    -63.3     133 um   M6 107, M3 12, M7 9          23.5/14.9   net21540 6.42, net17250 5.06            result bank 1 address
net21534    -61.7     189 um   M6 165, M7 19                26.0/10.7   net21455 3.69, net22558 1.88            result bank 0 address
net24989    -61.5     234 um   M6 222, M7 9                 30.1/8.5    net9009 2.96, net12648 1.64             result bank 4 address
net5184     -61.1     102 um   M4 44, M3 40, M2 15          23.6/8.9    _08909_ 0.57, _04158_ 0.44              partition: free list to slot array
net21481    -60.8     118 um   M4 107, M5 10                19.8/14.5   net21480 9.74, net13900 1.42            result bank 7 address
net13593    -60.0     126 um   M4 47, M6 46, M2 26          23.2/17.9   net21507 2.30, net21305 2.28            ``tbl_wdata[53]`` to ``u_part1``
net23094    -59.8     108 um   M6 56, M4 30, M5 13          22.6/18.4   net18946 2.46, net17331 2.21            result bank 1 address
net19591    -59.2     96 um    M2 80, M4 10                 19.6/8.6    net19577 2.16, _14831_ 2.12             ``tbl_rdata[54]`` from ``u_part3``
net21471    -58.8     140 um   M4 105, M6 21, M5 13         18.4/5.8    net12503 3.58, net16825 0.76            result bank 6 address
net21392    -58.7     117 um   M2 94, M4 20                 19.8/4.6    _17114_ 1.25, net19941 0.80             result bank 3 address
net23092    -58.6     118 um   M6 49, M4 43, M3 26          16.5/10.1   net12748 5.64, net21538 1.77            result bank 1 address
net21482    -58.1     109 um   M4 66, M2 31, M5 12          17.9/8.6    net21480 7.52, net21481 0.40            result bank 7 address
net724      -58.1     96 um    M2 93                        24.3/12.3   _09611_ 2.18, net25402 1.49             ``ret_data`` to ``u_part7``
==========  ========  =======  ===========================  ==========  ======================================  ================================

The pushes follow length and layer more than any one neighbour. No single
coupling on these nets exceeds 10 fF, and most of the largest are other bits of
the same bus (the result bank address bits, ``net21480`` to ``net21482``, and
the return bits, ``net23682`` and ``net23684``), which switch in the same window.

Clock nets
----------

No register clock pin moves. At both corners and in both modes, at every level
and flat, the launch and capture arrivals at factor 2 equal those at factor 1 to
0.05 ps (7,509 pins in the partition, 8,865 at the top and 68,929 flat). The
same holds in the database sessions of the partition and the top. Under this
model the clock trees keep their skew, and every failure above is a data-path
push.

Repair
------

The largest pushes fall on slow edges. On the partition's worst path at SS, ten
stages of about 100 ps of slew each gained 35 to 85 ps, from 891.9 to
1,244.8 ps of arrival, while the path's slews and loads stayed the same. At the
top, the worst ring hop lost 267 ps inside the partition's view alone: the
view's clock-to-output to ``ring_out_valid[1]`` read 431.3 ps plain and
698.6 ps with coupling, behind an HB1xp67 hold delay cell that the partition's
hold ECO had left as the port's driver, at 233 ps of slew. In release 1.4, 50 of
the partition's outputs were driven so. Each attempt below was judged on the
routed partition (or top) in a session of the layout tool with the same
coupling model as the check, on the database's own extraction (so its figures
differ from the check's netlist sessions by some ps).

=====================================================  ==============  ==============  ===========  ==========================
Attempt (partition unless named)                       Setup SS, f. 2  Hold FF, f. 2   Plain SS     Cost
=====================================================  ==============  ==============  ===========  ==========================
Release 1.4, routed (before the ECO)                   -318.5 ps       -50.9 ps        -6.6 ps
1. Timing and repair count coupling from placement on  -121.9 ps (GR)  -19.0 ps (GR)   (aim)        +2.7% cell area, one edge
                                                                                                    of global route overflow
1b. The same at a placement density of 0.58            -191.4 ps       (not read)      (aim)        no overflow
2. Attempt 1 with the late-net spacing rule of repair  -121.9 ps (GR)  (not read)      (aim)        two overflow edges,
                                                                                                    TNS -16.3 against -15.3 ns
3. Double spacing on M4 to M6 for the 704 nets whose   -311.3 ps       -51.3 ps        -12.2 ps     TNS worse (-263 against
   pins span more than 60 um                                                                        -235 ns)
3t. Top: double spacing on M4 to M7, 1,948 nets over   (not read)      (not read)      +24.7 ps     two overflow edges
    100 um                                                                                          at global route
4. ECO swaps and hold repair with coupling counted,    -280.3 ps       +6.0 ps         (aim)        6,007 SLVT swaps (over the
   hold at FF alone, release 1.4 routing                                                            32% share), 2,081 hold cells
5. Repair keeps 80% of each slew limit in hand         -65.6 ps        -37.5 ps        +28.1 ps     +9.6% cell area, over the
                                                                                                    die area goal
6. Repair keeps 70% of each slew limit in hand         -134.1 ps       -47.9 ps        +22.8 ps     +4.7% cell area
7. Attempt 6 with the ECO's SLVT swaps reading         -28.4 ps        -46.8 ps        +41.0 ps     2,540 swaps, 714 hold cells
   coupling, hold on plain delays at FF alone
8. Attempt 7 with hold repaired with coupling at FF    -111.2 ps       -1.8 ps         -12.7 ps     1,898 hold cells, plain
   alone                                                                                            setup missed
9. Attempt 7 with hold repaired with coupling at SS    -35.9 ps        -11.6 ps        +16.1 ps     1,865 hold cells, 518 of
   and FF                                                                                           them at link outputs
=====================================================  ==============  ==============  ===========  ==========================

The partition has little routing room (a placement density of 0.60 and 8% of
the tracks in reserve), so spacing of any size costs global route overflow or
longer wires, and spacing the long nets alone did not move the worst paths,
because the pushes are spread over every stage rather than a few long nets.
Repair that counts coupling (attempts 1, 2 and 4) spends its area where the
plain paths already meet, and hold repair with coupling counted puts delay cells
on the same short paths whose late edges are pushed, so that setup at SS falls
again (attempt 8). Loading SS into the hold session keeps setup (attempt 9),
but the two corners' mixed reference of the port budgets then pads 518 link
outputs in shift mode, which sign-off reads in no need, the cause for which
release 1.4 moved the partition's hold repair to FF alone.

Release 1.5 takes attempt 7 at both levels, with the output buffers: repair
keeps 70% of each slew limit in hand, the ECO's SLVT swaps read late paths with
coupling counted (timing goes back to plain delays after them), hold is repaired
on plain delays at FF alone with the margins of the hold correlation, and an
output left on a delay cell takes a BUFx4f after it (146 outputs in the trial).
The partition's core grows to hold the added area within the utilization band.
Hold with coupling stays a listed miss, since each way of repairing it found
here either breaks plain setup at SS or pads link outputs that need no delay.

Release 1.5
-----------

Release 1.5 (commit e5b1e37) was read by ``make crosstalk`` within the own
checks of its release run, on part-11 and top-17, which equal the integration
build's layouts byte for byte. The integration build's own reading gave the
same figures in the functional mode and 2 to 21 ps less in shift mode at SS,
where every session passes; the cause was not read. Its figures against release 1.4's, with coupling counted
(factor 2), in the check's netlist sessions:

==========  =====  ======  =====  ==================  ===================  ==============
Level       Mode   Corner  Check  Release 1.4         Release 1.5          Without coupling
                                                                           (release 1.5)
==========  =====  ======  =====  ==================  ===================  ==============
Partition   func   SS      setup  -278.55 ps, 2,528   -26.44 ps, 19        +43.91 ps
Partition   func   FF      hold   -50.85 ps, 627      -48.69 ps, 602       -0.65 ps, 2
Partition   shift  SS      setup  +580.78 ps          +526.89 ps           +539.84 ps
Partition   shift  FF      hold   -50.85 ps, 740      -48.69 ps, 608       -1.05 ps, 3
Top         func   SS      setup  -386.48 ps, 4,777   -161.35 ps, 3,008    +71.97 ps
Top         func   FF      hold   -36.46 ps, 553      -35.01 ps, 453       +5.31 ps
Top         shift  SS      setup  +127.08 ps          +142.51 ps           +146.14 ps
Top         shift  FF      hold   -36.46 ps, 493      -35.01 ps, 393       +5.31 ps
Flat        func   SS      setup  -416.92 ps, 32,129  -213.46 ps, 24,062   +61.11 ps
Flat        func   FF      hold   -50.87 ps, 3,520    -48.71 ps, 3,435     +5.31 ps
Flat        shift  SS      setup  +123.86 ps          +150.24 ps           +163.59 ps
Flat        shift  FF      hold   -50.87 ps, 3,410    -48.71 ps, 2,648     +5.31 ps
==========  =====  ======  =====  ==================  ===================  ==============

Eight of the twelve sessions still fail, and the check fails with them, as a
listed miss. Setup with coupling gains 252 ps in the partition, 225 ps at the
top and 203 ps flat. Hold with coupling gains 1.5 to 2.2 ps, because hold is
still repaired on plain delays. The partition's netlist session reads two ring
inputs at -0.65 ps and three at -1.05 ps in shift mode without coupling, where
the partition's sign-off reads its worst hold at +3.3 ps. The ends were not
identified further.

By class, functional mode, with coupling (worst slack, failing ends):

=================  =================  =================  =================
Class              Partition          Top                Flat
=================  =================  =================  =================
Setup at SS
Ring hops          +4.5 ps            -95.9 ps, 98       -128.4 ps, 1,831
Top links          -26.4 ps, 19       -161.4 ps, 399     -213.5 ps, 826
Result banks       (none)             -95.0 ps, 800      -92.5 ps, 829
Spine              (none)             -104.4 ps, 1,673   -92.5 ps, 1,590
Partition logic    +8.7 ps            (none)             -112.2 ps, 18,543
Clock gates        +17.4 ps           -79.9 ps, 31       -101.8 ps, 429
Scan               >50 ps             -63.4 ps, 6        -61.1 ps, 14
Top ports          (none)             -9.2 ps, 1         +7.0 ps
Hold at FF
Ring hops          -18.1 ps, 203      +46.6 ps           +13.3 ps
Top links          -13.4 ps, 113      +4.3 ps            -14.8 ps, 694
Result banks       (none)             -35.0 ps, 82       -35.0 ps, 82
Spine              (none)             -4.1 ps, 1         -4.1 ps, 1
Partition logic    -48.7 ps, 272      (none)             -48.7 ps, 2,176
Scan               -2.7 ps, 14        -18.4 ps, 18       -15.6 ps, 130
Top ports          (none)             -25.2 ps, 352      -25.2 ps, 352
=================  =================  =================  =================

What limits the figure: the partition's stage logic runs within a few tens of
ps of the period already on plain delays, so a push of 30 to 80 ps a stage on
slow edges can only be cut by sharper edges, which cost area that the die area
goal holds to about 5%, and by faster cells, which the ECO swapped on the paths
that its ten rounds reached (2,990 swaps in the partition, whose 19 failing ends
are top link paths). At the top,
the long links and the spine's nets take the largest pushes, and spacing them
overflowed the global routes (attempt 3t). Hold with coupling needs delay cells
on paths whose late edges the same coupling pushes at SS (attempts 8 and 9).

Release 1.6
-----------

Release 1.6 (RTL of commit 3807b24) mends the top's RTL at two faults and lays
the top out again with release 1.5's settings; the partition is part-11 rebuilt
byte for byte. ``make crosstalk`` within the own checks of its first run (part-12
and top-18) and of its release run at commit 6cb97f0 (part-13 and top-19, the same
layouts byte for byte) gave the same figures in all twelve sessions, with coupling
counted (factor 2), against release 1.5's:

==========  =====  ======  =====  ===================  ===================  ==============
Level       Mode   Corner  Check  Release 1.5          Release 1.6          Plain, 1.6
==========  =====  ======  =====  ===================  ===================  ==============
Partition   func   SS      setup  -26.44 ps            -26.44 ps            +43.91 ps
Partition   func   FF      hold   -48.69 ps            -48.69 ps            -0.65 ps
Top         func   SS      setup  -161.35 ps           -145.19 ps           +59.91 ps
Top         func   FF      hold   -35.01 ps            -30.63 ps            +5.17 ps
Top         shift  SS      setup  +142.51 ps           +85.76 ps            +89.93 ps
Top         shift  FF      hold   -35.01 ps            -30.63 ps            +5.17 ps
Flat        func   SS      setup  -213.46 ps           -166.02 ps           +59.91 ps
Flat        func   FF      hold   -48.71 ps            -48.71 ps            +5.17 ps
Flat        shift  SS      setup  +150.24 ps           +111.01 ps           +115.44 ps
Flat        shift  FF      hold   -48.71 ps            -48.71 ps            +5.17 ps
==========  =====  ======  =====  ===================  ===================  ==============

The partition's four sessions read as in release 1.5. At the top, the spine
holds the worst setup with coupling (-145.2 ps, 1,716 ends), then the top links
(-117.6 ps) and the result banks (-101.4 ps); the result banks hold the worst
hold (-30.6 ps, 130 ends) and the top's ports -20.5 ps (291 ends). The change
from release 1.5 comes from the new layout of the top, whose RTL change is small,
and is not a repair. The check fails, as a listed miss.

Failing input
-------------

The check was shown to fail on bad inputs, with the results written to a scratch
folder. A copy of the partition's shift constraints with the scan clock at
8,800 ps in place of 10,000 ps (``CROSSTALK_SDC``), in the one session that
passes:

.. code-block:: text

   INFO  aim_offset             worst setup slack plain -1.56 ps, under the aim with coupling off -7.20 ps
   FAIL  setup                  worst slack with coupling -19.22 ps (without -7.20 ps), TNS -30.5 ps, failing ends 2 (without 1)

The grounded SPEF given as the coupled one:

.. code-block:: text

   FAIL  couplings              37734 of 37734 nets have their couplings read, 0.0000 of 77487.6857 fF of wire capacitance coupled

What was not run
----------------

- Glitch noise on quiet nets, for which no installed tool has a check.
- The sign-off command counts no crosstalk, so these figures have no sign-off
  reading to compare with. The factor of 2 is the layout tool's own estimate of
  what a sign-off finds, and the pushes it gives (up to 227 ps on a 147 um net)
  were not checked against a circuit simulation.
- The setup figures of the check come from the netlist session, which reads
  fewer neighbours' windows than a database session (partition -278.55 against
  -315.68 ps at SS).
- Hold at SS and setup at FF with coupling were not judged.
- Repair by the layout tool's own crosstalk repair (its noise cures) was not
  tried at the top, where it is off from the clock tree on. Under this model
  the cures need the aim in every stage, which attempt 1 tried at the
  partition.
- The attempts were judged on one draw each. The partition's layouts change
  with every input (a slot array edge at one track of global route overflow
  came and went between draws), so one draw's figure can differ from
  another's by some tens of ps.
