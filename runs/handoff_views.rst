Hand-off views of both levels
=============================

The hand-off views come from the release run, ``make signoff`` at commit ``e9baed8`` in a
fresh clone with a new build folder. The release 1.1 run at ``cf7644b`` built them again,
and every view and read-back report was byte for byte the same (the logs aside). An earlier run at ``58a7892``, which differs only in
the list of open items, gave hand-off views and read-back reports byte for byte the same,
and its times are those below. Its last step, ``make handoff``, took the routed
databases that the run had just signed off (partition run part-06, top run top-11). It
writes each level's views into ``build/handoff/LEVEL/`` and reads every view back in fresh
sessions into ``readback.rpt`` there. From empty hand-off folders the step took 3 min 23 s
with four threads, by the times of its first stamp and of the top's ``readback.rpt``, and
no layout stage ran again. A second run with nothing changed was not made on the release
build. On the first hand-off run, on the part-05 and top-07 databases in the working tree
after ``022b872``, it took 4 s, which is the hashing of its inputs.

Views
-----

======================  ====================================================================
View                    Made from
======================  ====================================================================
``LEVEL.gds``           The level's ``final.gds``. The top's GDS merge takes the
                        partition's layout first, so a standard cell of both levels stands
                        once, but it still gives the partition its own copy of 9 vias,
                        named with a ``$1`` suffix. Each copy is folded into the cell of its
                        plain name once its shapes and instances are found equal to that
                        cell's.
``LEVEL.lef``           An abstract of ``final.odb`` with every layer in use obstructed.
``LEVEL_CORNER.lib``    One session a corner, with the functional constraints read without
                        the ports' driving cell and the corner's SPEF read back.
``LEVEL.v``             The final netlist without taps, fillers and decaps.
``LEVEL_physical.v``    The final netlist with them, and with the supply connections.
``LEVEL_CORNER.spef``   A full extraction with couplings, in the same session as the Liberty.
``LEVEL_MODE.sdc``      The mode's constraints read on the routed tree with all three
                        corners loaded, and written out with their numbers.
======================  ====================================================================

The memories have no layout in the kit, so their cells in both GDS files are empty, as
sign-off reads them (a black box with its LEF pins). The partition's LEF and three
Liberty files are the same files, byte for byte, as the routed views that the top was
made and signed off with. Every file of the partition's hand-off, ``readback.rpt``
included, is byte for byte that of the first hand-off run on part-05, whose layout part-06
repeats.

Read-back
---------

================================  ============================  ============================
Item                              ``lpm_partition``             ``takahe_lpm``
================================  ============================  ============================
GDS top cell, size                110.214 x 174.960 um          500.796 x 574.020 um
GDS cells, child cells            247, 246                      298, 263
Partitions, equal to own GDS      (none)                        8, yes
Memories, empty                   4 x 256x64, 1 x 256x32        8 x 2048x39
LEF outline, pins                 equal to the die, 1,020       equal to the die, 1,107
Signal pin layers                 M4 444, M5 576                M4 299, M5 808
Power pins                        VDD, VSS on M6                VDD, VSS on M6 and M9
Obstructions (metal)              M1 to M6                      M1 to M9
Layers with wires in the layout   M1 to M6                      M1 to M9
Liberty pins, clock               1,020, ``core_clk``           1,107, ``core_clk``
Liberty setup, hold, output arcs  556, 556, 922                 545, 542, 988
Netlist instances                 46,288                        56,239
Physical netlist instances        336,106                       324,885
SPEF nets, couplings              47,285, 1,066,376             60,846, 2,360,384
SDC warnings when read            0 at every mode and corner    0 at every mode and corner
================================  ============================  ============================

Every net with a load has parasitics. The drivers without any (87 and 192) drive nothing.
Each budget's reference register lies within 0.2 ps of its clock's mean arrival at every
corner.

The read-back's own timing of the hand-off netlist, SPEF and SDC differs from sign-off's:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Partition setup      Partition hold       Top setup            Top hold
=====  ======  ===================  ===================  ===================  ===================
func   SS      +12.9 (+17.6) ps     +10.7 (+12.5) ps     +40.7 (+45.7) ps     +31.2 (+30.5) ps
func   TT      +96.0 (+101.5) ps    +6.6 (+8.0) ps       +168.1 (+155.7) ps   +20.6 (+20.0) ps
func   FF      +116.7 (+121.9) ps   +2.5 (+2.1) ps       +199.5 (+186.3) ps   +11.9 (+11.4) ps
shift  SS      +723.0 (+743.4) ps   +10.6 (+12.4) ps     +151.4 (+223.2) ps   +31.2 (+30.5) ps
shift  TT      +779.6 (+794.6) ps   +6.6 (+7.8) ps       +346.4 (+342.1) ps   +20.6 (+20.0) ps
shift  FF      +812.3 (+824.2) ps   +2.6 (+2.0) ps       +364.6 (+360.6) ps   +11.9 (+9.5) ps
=====  ======  ===================  ===================  ===================  ===================

Sign-off's figures are in brackets. The hand-off SPEF is the router's extraction, which
the Liberty views and the flow's own reports use too. Sign-off extracts afresh with
OpenROAD, and reads 6% to 8% less total capacitance (202.4 against 216.4 pF at the top),
but more delay on the top's long clock paths. The paths below were timed again in a
session set up as the read-back's, once with the hand-off SPEF and once with sign-off's.

In the functional mode at TT and FF, sign-off's worst setup path at the top runs from the
lockup latch ``scan_domain_lockup_32_0`` into the scan input of the half register
``u_control.u_slave.write_data[24]``. At TT it reads +168.1 ps with the router's
extraction and +147.5 ps with sign-off's, which gives the latch's clock 21 ps, the data
15 ps and the capture clock 17 ps more delay than the router's. Sign-off itself reads
+155.7 ps, mainly because it takes 31.4 ps of reconvergence credit on that path where the
router's timer takes 22.2 ps.

Sign-off's worst hold path of the top's shift mode at FF runs from ``pipe0_key_dst[10]``
into ``u_part0`` (+9.5 ps). The router's extraction gives the clock path to the partition
24.4 ps less delay and the budget's reference register 14.6 ps less, so this path reads
+19.3 ps with the hand-off SPEF and +8.9 ps with sign-off's. With the hand-off SPEF the
worst hold path is a scan hop in the result table at +11.9 ps.

At the top's shift mode at SS the timers differ as well. The router's timer takes the
output budget's reference register at its early arrival with reconvergence credit
(507.2 ps), where sign-off takes it at its late one (580.2 ps). The same session with
sign-off's SPEF reads +168.2 ps there, against sign-off's +223.2 ps.

Top timing view against the routed top
--------------------------------------

At each corner the routed top was read with its SPEF and with the constraints that its
timing view was written from. Each input's setup and hold time, and each output's
arrival after the clock edge, were taken from the worst path over the port's endpoints,
without the budget, uncertainty and reconvergence credit. A netlist of one instance of
the view was then timed with the same loads and the design-wide derates, and the same
figures taken. The make target fails above 5 ps.

======================  ======  ==========  =======  ==========  =======  ==========  =======
Port                    Check   SS view     diff     TT view     diff     FF view     diff
======================  ======  ==========  =======  ==========  =======  ==========  =======
``pipe0_key_valid``     setup   157.9       0.00     38.5        0.00     -30.2       0.00
``pipe0_key_valid``     hold    332.2       0.00     300.0       0.00     286.1       0.00
``pipe5_key_dst[7]``    setup   -184.5      0.00     -195.6      0.00     -199.8      0.00
``pipe5_key_dst[7]``    hold    338.9       0.00     307.8       0.00     294.8       0.00
``axi_awvalid``         setup   -128.1      0.00     -150.5      0.00     -160.9      0.00
``axi_awvalid``         hold    427.5       0.00     351.6       0.00     313.2       0.00
``axi_wdata[3]``        setup   -256.6      0.00     -219.2      0.00     -203.1      0.00
``axi_wdata[3]``        hold    395.7       0.00     321.1       0.00     284.5       0.00
``upd_valid``           setup   165.0       0.00     70.2        0.00     16.9        0.00
``upd_valid``           hold    370.2       0.00     309.2       0.00     278.3       0.00
``upd_data[10]``        setup   -287.0      0.00     -252.7      0.00     -233.3      0.00
``upd_data[10]``        hold    439.5       0.00     361.7       0.00     321.3       0.00
``clk_phase[0]``        setup   -242.7      0.00     -220.2      0.00     -208.2      0.00
``clk_phase[0]``        hold    375.1       0.00     313.6       0.00     286.6       0.00
``pipe0_key_ready``     max     789.9       +0.97    602.3       +0.30    501.5       +0.25
``pipe0_key_ready``     min     681.0       -0.36    520.9       -0.23    434.6       -0.18
``pipe5_res_data[7]``   max     760.1       +0.27    583.8       +0.30    489.6       +0.24
``pipe5_res_data[7]``   min     651.5       -0.20    503.9       -0.25    424.4       -0.16
``axi_rdata[3]``        max     873.7       +0.94    656.3       +0.58    540.2       +0.09
``axi_rdata[3]``        min     737.5       -0.35    566.1       -0.27    470.8       -0.16
``axi_bvalid``          max     861.1       +0.83    644.4       +0.30    527.9       +0.12
``axi_bvalid``          min     733.4       -0.46    556.5       -0.23    459.3       -0.38
``upd_ready``           max     945.6       +0.74    706.2       +0.63    577.9       +0.50
``upd_ready``           min     810.2       -0.02    615.4       -0.55    505.7       -0.29
======================  ======  ==========  =======  ==========  =======  ==========  =======

Figures are in ps, and each difference is the view's figure less the routed top's. Setup
and hold times match to within 0.01 ps. Output arrivals differ by under 1 ps, from the
view's tables. The view's output delays hold no derate, while its setup and hold times do,
so a parent that places it must apply the 5% derates of these constraints, as the top does
with the partition's view. On top-07, without them the outputs were 34 to 48 ps off at
SS. That trial was not repeated on top-11.

Constraints against sign-off's
------------------------------

Each hand-off SDC was compared with the constraints as sign-off read them at each
corner. Apart from the units (ps here, ns in sign-off's record), the only lines that
differ are the budgets' reference registers:

- One register a clock is named for all three corners, the one nearest the mean arrival
  over the three. Sign-off takes the register nearest the mean at each corner alone, with
  its own extraction, so it names other registers. With the hand-off SPEF each register
  named here lies within 0.2 ps of the mean at every corner, and sign-off's register of
  the top's shift mode at SS (``u_results.g_input[3].u_queue.entry[5][15]``) lies 1.7 ps
  from it.
- ``set_propagated_clock`` is written for every clock. The committed constraints leave
  it to the flow and to sign-off, which set it after reading them.
- The driving cell names no library, because the writer named the slow one, which a
  session at another corner lacks. Sign-off's record names none either.
- The memories' derates stand once, where three corners loaded gave three copies.

Every input keeps its driving cell, as sign-off reads it, and only the timing views are
written without it. The committed constraints' comments, among them each exception's
reason, are not in the written files. In both modes one clock port has no input delay: ``scan_clk`` in the
functional mode and ``core_clk`` in shift mode at the top, as in sign-off.

Make changes
------------

On the first hand-off run, ``make takahe_lpm/handoff`` first ran the partition's finish
step again, then the top's placement, with every stamp unchanged. Two causes were found:

- make 4.4 remakes a grouped pattern target (``final.odb`` and ``final.def``) when both
  of its files are asked for in one run. ``final.def`` now follows ``final.odb`` in a rule
  of its own, as ``place.def`` already did.
- Under ``.SECONDARY:`` a stamp can be an intermediate file, and make looks through it to
  its ``FORCE`` prerequisite and remakes the stage behind it (``update target
  'build/takahe_lpm/place.odb' due to: unknown reasons``). ``.NOTINTERMEDIATE:`` takes its
  place, so every checkpoint is still kept.

With both changes no layout stage ran in any of ``handoff``, ``takahe_lpm/handoff``,
``takahe_lpm/finish lpm_partition/views``, ``measure`` and ``check``, each tried with
the tools replaced by a command that fails.

Failure checks
--------------

Each of these bad inputs failed its make target on the first hand-off run. They were not
tried again on the release build:

- A line naming a missing pin added to the partition's functional SDC:
  ``FAIL reading the constraints: [WARNING STA-0363] pin 'u_nothere/D' not found.``
- The partition's TT Liberty cut short: ``syntax error: a value is expected``.
- A shape added to a memory cell of the partition's hand-off GDS:
  ``memory fakeram_256x64 has layout, and sign-off reads it as a black box``.
- A shape added to the partition's ``final.gds``, which the top's GDS did not hold:
  ``the partition's layout differs from build/lpm_partition/final.gds``.
- The FF setup times of ``pipe0_key_valid`` in the top's Liberty raised by 20 ps:
  ``the timing view differs from the routed top by up to 20.00 ps at ff, over 5.0 ps``.

A failed read-back leaves no ``readback.rpt``.

Not checked
-----------

- The memories have no layout here. The chip's GDS must take them from the memory
  views that it uses, by cell name.
- Sign-off read the top's ``final.gds`` with the 9 suffixed copies of vias. The hand-off
  GDS without them was checked by its cells' shapes and instances, and no DRC or LVS was
  run on it.
- The timing views cover the functional mode only, and leave out the exceptions with
  ``-through`` or ``-to`` (the top's multicycle paths at the partition's pipe pins and the
  false paths to the scan outputs), which the parent's constraints must give again.
- The comparison with the routed top covers the twelve ports above. The partition's
  view was not compared with the routed partition at its own ports here.
- The hand-off SDC was read by the router's timer only.
- Power, leakage and antenna figures of the views were not checked.
