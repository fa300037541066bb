Hand-off views of both levels
=============================

``make handoff`` was run in the working tree after ``022b872`` on the routed databases of
the last whole sign-off (partition run part-05, top run top-07). It writes each level's
views into ``build/handoff/LEVEL/`` and reads every view back in fresh sessions into
``readback.rpt`` there. From empty hand-off folders the run took 4 min 41 s with four
threads. A second run with nothing changed took 4 s, which is the hashing of its inputs.

Views
-----

======================  ====================================================================
View                    Made from
======================  ====================================================================
``LEVEL.gds``           The level's ``final.gds``. At the top, the GDS merge had given the
                        partition its own copy of 203 cells and vias, named with a ``$1``
                        suffix. Each copy is folded into the cell of its plain name once
                        its shapes and instances are found equal to that cell's.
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
made and signed off with.

Read-back
---------

================================  ============================  ============================
Item                              ``lpm_partition``             ``takahe_lpm``
================================  ============================  ============================
GDS top cell, size                110.214 x 174.960 um          500.796 x 574.020 um
GDS cells, child cells            247, 246                      292, 248
Partitions, equal to own GDS      (none)                        8, yes
Memories, empty                   4 x 256x64, 1 x 256x32        8 x 2048x39
LEF outline, pins                 equal to the die, 1,020       equal to the die, 1,107
Signal pin layers                 M4 444, M5 576                M4 299, M5 808
Power pins                        VDD, VSS on M6                VDD, VSS on M6 and M9
Obstructions (metal)              M1 to M6                      M1 to M9
Layers with wires in the layout   M1 to M6                      M1 to M9
Liberty pins, clock               1,020, ``core_clk``           1,107, ``core_clk``
Liberty setup, hold, output arcs  556, 556, 922                 545, 542, 988
Netlist instances                 46,288                        67,578
Physical netlist instances        336,106                       340,320
SPEF nets, couplings              47,285, 1,066,376             72,185, 2,370,258
SDC warnings when read            0 at every mode and corner    0 at every mode and corner
================================  ============================  ============================

Every net with a load has parasitics. The drivers without any (87 and 192) drive nothing.
Each budget's reference register lies within 0.2 ps of its clock's mean arrival at every
corner.

The read-back's own timing of the hand-off netlist, SPEF and SDC differs from sign-off's:

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Partition setup      Partition hold       Top setup            Top hold
=====  ======  ===================  ===================  ===================  ===================
func   SS      +12.9 (+17.6) ps     +10.7 (+12.5) ps     +49.3 (+50.8) ps     +47.4 (+48.0) ps
func   TT      +96.0 (+101.5) ps    +6.6 (+8.0) ps       +156.3 (+156.0) ps   +21.1 (+31.3) ps
func   FF      +116.7 (+121.9) ps   +2.5 (+2.1) ps       +192.2 (+191.3) ps   +6.7 (+14.7) ps
shift  SS      +723.0 (+743.4) ps   +10.6 (+12.4) ps     +157.2 (+202.1) ps   +49.4 (+48.0) ps
shift  TT      +779.6 (+794.6) ps   +6.6 (+7.8) ps       +348.3 (+347.3) ps   +34.2 (+26.8) ps
shift  FF      +812.3 (+824.2) ps   +2.6 (+2.0) ps       +366.3 (+365.2) ps   +10.2 (+3.3) ps
=====  ======  ===================  ===================  ===================  ===================

Sign-off's figures are in brackets. The hand-off SPEF is the router's extraction, which
the Liberty views and the flow's own reports use too. Sign-off extracts afresh with
OpenROAD, and reads 7% to 8% less total capacitance (204.2 against 218.7 pF at the top).
On the worst hold path of the top's shift mode at FF (``scan_in[30]`` into ``u_part7``)
the router's extraction gives the clock path to the partition 15.5 ps less delay, and
the same session with sign-off's SPEF reads +1.9 ps. At the top's shift mode at SS the
timers differ too: the router's timer takes the output budget's reference register at
its early arrival with reconvergence credit (481.3 ps), where sign-off takes it at its
late one (565.1 ps).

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
``pipe0_key_valid``     setup   227.7       0.00     82.9        0.00     1.4         0.00
``pipe0_key_valid``     hold    280.0       0.00     262.5       0.00     257.8       0.00
``pipe5_key_dst[7]``    setup   -116.2      0.00     -151.2      0.00     -167.5      0.00
``pipe5_key_dst[7]``    hold    276.6       0.00     267.3       0.00     265.5       0.00
``axi_awvalid``         setup   -70.3       0.00     -106.2      -0.01    -123.5      0.00
``axi_awvalid``         hold    384.6       0.00     319.6       0.00     285.8       0.00
``axi_wdata[3]``        setup   -202.3      0.00     -180.1      0.00     -170.5      0.00
``axi_wdata[3]``        hold    331.1       0.00     275.3       0.00     247.1       0.00
``upd_valid``           setup   200.1       0.00     83.2        0.00     18.8        0.00
``upd_valid``           hold    367.3       0.00     307.9       0.00     277.9       0.00
``upd_data[10]``        setup   -290.1      0.00     -248.0      0.00     -224.1      0.00
``upd_data[10]``        hold    437.3       0.00     354.7       0.00     312.7       0.00
``clk_phase[0]``        setup   -267.5      0.00     -232.4      0.00     -216.4      0.00
``clk_phase[0]``        hold    395.2       0.00     326.6       0.00     294.1       0.00
``pipe0_key_ready``     max     792.2       +0.97    604.4       +0.29    503.4       +0.25
``pipe0_key_ready``     min     683.1       -0.35    522.7       -0.23    436.1       -0.17
``pipe5_res_data[7]``   max     758.8       +0.26    582.6       +0.29    488.5       +0.24
``pipe5_res_data[7]``   min     650.5       -0.20    502.8       -0.24    423.3       -0.16
``axi_rdata[3]``        max     870.4       +0.68    656.0       +0.42    540.5       -0.03
``axi_rdata[3]``        min     756.7       -0.72    571.5       -0.22    470.6       -0.23
``axi_bvalid``          max     867.3       +0.84    647.0       +0.29    526.7       +0.17
``axi_bvalid``          min     744.4       -0.49    560.2       -0.25    458.6       -0.42
``upd_ready``           max     1016.9      +0.60    752.4       +0.51    609.1       +0.36
``upd_ready``           min     883.6       -0.53    659.1       -0.36    533.5       -0.23
======================  ======  ==========  =======  ==========  =======  ==========  =======

Figures are in ps, and each difference is the view's figure less the routed top's. Setup
and hold times match exactly. Output arrivals differ by under 1 ps, from the view's
tables. The view's output delays hold no derate, while its setup and hold times do, so
a parent that places it must apply the 5% derates of these constraints, as the top does
with the partition's view. Without them the outputs were 34 to 48 ps off at SS.

Constraints against sign-off's
------------------------------

Each hand-off SDC was compared with the constraints as sign-off read them at each
corner. Apart from the units (ps here, ns in sign-off's record), the only lines that
differ are the budgets' reference registers:

- One register a clock is named for all three corners, the one nearest the mean arrival
  over the three. Sign-off takes the register nearest the mean at each corner alone, with
  its own extraction, so it names other registers. With the hand-off SPEF each register
  named here lies within 0.2 ps of the mean at every corner, and sign-off's register of
  the top's shift mode at SS (``u_results.home_bank[4][1]``) lies 2.3 ps from it.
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

``make takahe_lpm/handoff`` first ran the partition's finish step again, then the top's
placement, with every stamp unchanged. Two causes were found:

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

Each of these bad inputs failed its make target:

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
- Sign-off read the top's ``final.gds`` with the 203 suffixed copies. The hand-off GDS
  without them was checked by its cells' shapes and instances, and no DRC or LVS was run
  on it.
- The timing views cover the functional mode only, and leave out the exceptions with
  ``-through`` or ``-to`` (the top's multicycle paths at the partition's pipe pins and the
  false paths to the scan outputs), which the parent's constraints must give again.
- The comparison with the routed top covers the twelve ports above. The partition's
  view was not compared with the routed partition at its own ports here.
- The hand-off SDC was read by the router's timer only.
- Power, leakage and antenna figures of the views were not checked.
