Release 1.5
===========

Release 1.5 is commit ``e5b1e37``. On release 1.4's RTL and bench, it reads crosstalk with
the layout tool's own coupling model and repairs it at its cause (run record Crosstalk):
repair keeps 70% of each slew limit in hand at both levels, the hold ECO's SLVT swaps read
late paths with crosstalk counted, and an output that the hold repair leaves on a delay
cell gets a BUFx4f. The partition's core grows to hold the added area (107.46 x 170.64 um).
The top's hold ECO repairs at FF alone and only ends that miss, with margins at the inputs
from the ECO's measured offset against the sign-off (run record Hold correlation of the ECO
with sign-off). The top's tree balances its registers against the partitions' mean
register, and the clock report measures the skew among the partitions' clock pins and their
balance against the top's registers (run record Link hold budget, section Release 1.5).

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of ``e5b1e37`` with a new build folder, from 20:32 to 22:10 (1 hour 38 minutes). It built both levels from the RTL, ran the whole
sign-off of the partition and then of the top, ran every own check of both levels and built
and read back the hand-off views. It ended with make's exit status 2 because one own
check, the crosstalk check, fails as a listed miss (section Own checks); every other check
passed.
The machine held at most 35.2 GB in use, sampled every 20 seconds. The release layouts
equal those of the integration build at the same commit byte for byte.

Layouts
-------

SHA-256 of each level's DEF and GDS, so that a later rebuild can be compared without the
build folder:

==============================================  ====  ================================================================
Layout                                          File  SHA-256
==============================================  ====  ================================================================
lpm_partition (part-11)                         DEF   3270be61ec240ef30707664f6740a62af34f952e58353ffd8cd84c94ed107304
                                                GDS   1df5a0ef5a3097f310d973ca627529e9aeb44ef8916cf32fe52a37782e8e4f58
takahe_lpm (top-17)                             DEF   8e970bddb3dff8cb1b25f3663c601b09cdd33444679eba39287ba8421c073306
                                                GDS   8887a8abee26aaf765acf80c8e0a14744548829e36311bc2d31ff2be9e8dc55b
==============================================  ====  ================================================================

Release 1.4 rebuilds from ``a80d310``, whose record keeps its layouts' SHA-256.

Sign-off
--------

================  ===============================  ===============================
Figure            ``lpm_partition``                ``takahe_lpm``
================  ===============================  ===============================
Verdict           SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
Setup, hold       +46.2 ps, +3.3 ps                +78.2 ps, +2.9 ps
Die area          18,337 um2 (goal 17,350 to       277,247 um2 (goal at most
                  18,360)                          280,000)
Static IR drop    0.27% (1.92 mV)                  0.41% (2.86 mV)
Power, workload   18.13 mW (goal 18.24)            190.98 mW (goal 191.4)
Placed cells      42,285                           55,316
Mutants caught    29 of 30, 19 of 20               26 of 30, 19 of 20
================  ===============================  ===============================

The check lines of each configuration are in the records Whole sign-off of lpm_partition
and of takahe_lpm, and the figures in ``runs/signoff.csv``. The power goals were set before
the integration build's power was read, from the partition trial's sign-off power and the
repair's expected cost (expected 18.19 and 190.97 mW).

.. code-block:: text

   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

``signoff run --release`` was run on each level in the release clone, each with an output
folder of its own: the partition's (``-j 4``) from 21:05 to 21:38 beside the top's
sign-off, with the DRC deck on 40 of the die's 198 windows and the recorded figures
compared (``record``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's were started at 21:56, after its sign-off and beside the own checks and the
hand-off views, with ``-j 6``, and ran for 64 minutes, most of them in the DRC deck (559 of
the die's 2,793 windows):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 3846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The own checks of the release run (``make own_checks``: ``make measure`` with the
crosstalk check, the scan shift simulations, the phase, four-state and bench simulations,
the floorplan and scan check of both levels and the partition's hold cells by class) all
passed but the crosstalk check. Lines of the run's log, the clock report's at SS over the
flat block and the crosstalk check's summary lines:

.. code-block:: text

   PASS  insertion_core_clk     latest sink 530.9 ps from the level's clock pin, at most 600 ps, 66332 sinks
   PASS  partition_skew         worst 70.3 ps (core_clk in u_part1), at most 80 ps
   PASS  block_skew_core_clk    73.9 ps over 66332 sinks, at most 100 ps
   PASS  crossing_skew          worst 49.5 ps (core_clk and u_part1_half_clk) over 10 divided clocks, at most 80 ps
   PASS  partition_pin_skew     3.6 ps over 8 core_clk pins (331.0 to 334.5 ps), at most 20 ps
   PASS  partition_balance      copies' registers -11.0 ps from the top's 512.9 ps on average (-13.1 to -9.6 ps by copy), at most 15 ps
   flat timing: func SS setup worst 61.1 TNS 0.0, hold worst 13.1 TNS 0.0, 0 failed
   flat timing: func FF setup worst 201.1 TNS 0.0, hold worst 5.3 TNS 0.0, 0 failed
   flat timing: shift SS setup worst 185.2 TNS 0.0, hold worst 13.1 TNS 0.0, 0 failed
   flat timing: shift FF setup worst 362.2 TNS 0.0, hold worst 5.3 TNS 0.0, 0 failed
   crosstalk: lpm_partition func SS setup worst -26.44 ps with coupling, 43.91 ps without, 1 failed
   crosstalk: lpm_partition func FF hold worst -48.69 ps with coupling, -0.65 ps without, 1 failed
   crosstalk: takahe_lpm func SS setup worst -161.35 ps with coupling, 71.97 ps without, 1 failed
   crosstalk: takahe_lpm func FF hold worst -35.01 ps with coupling, 5.31 ps without, 1 failed
   crosstalk: flat func SS setup worst -213.46 ps with coupling, 61.11 ps without, 1 failed
   crosstalk: flat func FF hold worst -48.71 ps with coupling, 5.31 ps without, 1 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   phase: nine dividers in phase over 702 comparisons
   PHASE PASS
   XCHECK PASS
   bench workload: BENCH PASS          (and the other eleven runs)
   PASS  utilization            55.20% of the core (cells, taps and macros), band 53% to 56%
   PASS  scan_enable_tree       7613 loads behind 587 buffers in 14 levels, widest net drives 30, at most 32
   PASS  channels               widest channel 12.000 um (12000 database units, u_part0 west), at most 12.0 um, 8 partitions
   hold classes: 446 hold cells, within the goal of 800
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

The shift-mode sessions of the crosstalk check pass at SS and fail at FF, as the functional
ones do (run record Crosstalk, section Release 1.5). ``make takahe_lpm/link_hold_cells``,
which ``make signoff`` does not run, was run afterwards in the release clone and build::

   top link hold: 497 hold cells, within the goal of 730

``make ci`` passed from a fresh clone of ``e5b1e37`` with an empty ``HOME`` in 1,062
seconds, with the model tests, the unit testbenches, the design, bench, coverage and mutant
checks of both levels, the partition through placement, its equivalence to the RTL, early
sign-off of both levels and the floorplan and scan check, and again from a fresh clone of
``7f91f6e`` (1,047 seconds), whose further changes are to records, documents and measurement
scripts.

Before and after
----------------

Release 1.4's figures are those of its release run (part-10 and top-16), release 1.5's
those of this run (part-11 and top-17).

=============================================  =====================  =====================
Figure                                         Release 1.4            Release 1.5
=============================================  =====================  =====================
Partition outline                              106.650 x 169.290 um   107.460 x 170.640 um
Partition die area                             18,055 um2             18,337 um2
Partition core area                            17,463 um2             17,741 um2
Partition area as built (cells, taps, SRAMs)   9,369 um2              9,792 um2
Partition utilization, built                   53.65%                 55.20%
Partition wire length (sign-off)               395,054 um             399,278 um
Partition global route overflow                0                      0
Partition detailed routing iterations          3                      7
Top die                                        486.432 x 563.220 um   489.672 x 566.190 um
Top die area                                   273,968 um2            277,247 um2
Top wire length (sign-off)                     1,244,003 um           1,251,907 um
Top global route overflow                      0                      0
Top detailed routing iterations                11                     6
Partition hold cells                           379                    446
Top hold cells                                 1,097                  497
Partition inserted cells                       5,956                  11,576
Top inserted cells                             15,410                 22,517
ECO SLVT swaps, partition and top              74 and none            2,990 and 4,979
ECO output buffers, partition and top          none                   13 and none
SLVT share, partition and top                  13.6% and 7.1%         17.6% and 25.3%
Partition power                                17.803 mW              18.131 mW
Block power                                    187.546 mW             190.983 mW
Sign-off setup and hold, partition             +22.5 / +1.0 ps        +46.2 / +3.3 ps
Sign-off setup and hold, top                   +71.2 / +3.0 ps        +78.2 / +2.9 ps
Flat setup, SS / flat hold, FF                 +10.9 / +6.3 ps        +61.1 / +5.3 ps
Crosstalk setup at SS, partition / top / flat  -278.6 / -386.5 /      -26.4 / -161.4 /
                                               -416.9 ps              -213.5 ps
Crosstalk hold at FF, partition / top / flat   -50.9 / -36.5 /        -48.7 / -35.0 /
                                               -50.9 ps               -48.7 ps
Core clock insertion, flat SS                  530.7 ps               530.9 ps
Skew in a partition                            69.8 ps                70.3 ps
Skew across the block (core)                   72.0 ps                73.9 ps
Skew at crossing registers                     51.0 ps                49.5 ps
Clock pin skew among partitions, SS            2.2 ps                 3.6 ps
Partitions' registers against the top's, SS    -10.3 ps               -8.9 ps (views),
                                               (views)                -11.0 ps (flat)
Static IR drop, partition and top              0.37% and 0.45%        0.27% and 0.41%
=============================================  =====================  =====================

The partition's inserted cells grew mostly by the slew repair that keeps 70% of each limit
in hand (5,735 design repair buffers against 3 in release 1.4). The detailed routing
iterations are those of the routing stage, counted from its log. The rules applied are
given in the run record Crosstalk, section Repair, and in the integration notes, section
Crosstalk. The hold ECO against the sign-off on the 50 worst ends of each level is in the
run record Hold correlation of the ECO with sign-off, read on release 1.4's layouts; on
release 1.5 the partition's hold ECO keeps 6 ps (12.5 ps at the pipe inputs) and its
sign-off reads +3.3 ps, the top's keeps 5 ps (16 ps at its pipe and scan inputs) and its
sign-off reads +2.9 ps.
