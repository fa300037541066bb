Crosstalk reading of release 1.4
================================

Release 1.4 signs off on grounded parasitics, so a switching neighbour adds no
delay to a late edge and takes none from an early one. This record reads
crosstalk on the routed layouts of release 1.4 (commit a80d310, build release10)
with the layout tool's own coupling model, and turns the reading into the
project's check ``make crosstalk``. Every figure below comes from that build,
read in place, with the reports in this branch's own build folder.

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

Cause and repair by class
-------------------------

Setup at SS fails by up to 417 ps, a third of the 888.9 ps period, and no layout
change of one class can recover that. The pushes of 180 to 230 ps fall on nets of
50 to 230 um on M4 to M7, mostly driven by BUFx2 to BUFx5 and INVx1 cells that
repair inserted (``load_slew`` and ``rebuffer`` cells). These are the repairs proposed, each to be tried in its own
run against the figures above:

- Top links and ring hops (worst -417 and -376 ps flat at SS, -13 ps hold in
  the partition). The table write data (``tbl_wdata``, broadcast to all eight
  partitions on 120 to 150 um of M6) and the return data (``ret_data``) run as
  long buses of weak buffers. Drive them with BUFx6f or stronger, keep them on
  M6 and M7 with a double-spacing non-default rule, and break runs over 100 um
  with a repeater. The hold side needs about 14 ps more margin on the ring and
  link inputs of the partition.
- Result banks (worst hold -36.5 ps at FF, 144 ends, setup -257 ps at SS). The
  address nets from ``u_results.ram_access_ptr`` and ``ram_access_all`` run 100
  to 234 um to the eight banks, mainly on M6, and are hastened by up to 82 ps
  beside the bus's own other bits. Give each bank its own buffer placed at the
  macro, so that the shared run is driven strongly and is short per load, and
  route the address bits with double spacing. Until then the top's hold ECO
  needs a margin of about 40 ps on these ends.
- Partition logic and slot array (worst -346 ps setup flat, -50.9 ps hold). The
  free list head (``u_free.head_index``) and the arrival valid bits fan out on
  100 to 120 um of M3 and M4 to the slot array's walk, key and last registers,
  and to the walk gates' enables (the clock gates class, -405 ps flat). Promote
  these nets to M5 and M6 with a stronger driver and a buffer tree per slot
  group, and add about 55 ps of hold margin on the slot array's ends in the
  partition's hold ECO. Copying the registers per slot group would cut the
  runs further but is an RTL change, which release 1.5 does not plan.
- Spine (-277 ps setup, -7.9 ps hold) and top ports (-30.7 ps hold, 386 ends).
  The same drive and spacing repair as the links. The top's port hold ends need
  a margin of about 31 ps in the top's hold ECO. Which ports these are was not
  read.
- Scan (-146 ps setup flat in func, -27 ps hold at FF). Scan inputs share long
  functional nets (``net23648`` carries both). Stitch by location after the
  clock tree so that scan hops stay short.
- Clock trees. No change is needed under this model, since no clock pin moves.

The hold margins come from the early push measured per class, and, as the
layout tool's guide warns, a margin set for crosstalk is paid twice when the
repair itself runs under the aim with coupling.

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
- None of the repairs above was tried.
