Release 1.4
===========

Release 1.4 is commit ``a80d310``. On release 1.3's RTL and bench, it sets the partition's
outline again from its area as built at 53% (run record Partition outline from the first
synthesis, sections Release 1.4), lets the top's die follow, budgets the hold of the links
between the levels as pairs in both modes (run record Link hold budget), repairs the
partition's hold on its extracted wires without padding and at the fast corner alone, and
orders the partition's chains by clock arrival (run record Hold cells of the partition by
class, section Release 1.4).

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone, brought forward to ``a80d310`` before anything was built, with a new build folder,
from 14:24 to 16:06 (1 hour 42 minutes). It built both levels from the RTL, ran the whole sign-off of the partition and
then of the top, ran every own check of both levels and built and read back the hand-off
views, and it ended with exit status 0. The machine held at most 36.0 GB in use, sampled
every 20 seconds, while the integration build's sign-off of the top ran beside the
release run's layouts and its partition's sign-off. The release layouts equal those of that
integration build (i14a, at ``ffcd176``, which differs from ``a80d310`` only in records,
documents and measurement scripts) byte for byte.

Layouts
-------

SHA-256 of each level's DEF and GDS, so that a later rebuild can be compared without the
build folder:

==============================================  ====  ================================================================
Layout                                          File  SHA-256
==============================================  ====  ================================================================
lpm_partition (part-10)                         DEF   98daf51406f4aba6c84163f1dd860c5258bb517767c18d886135834a0345501d
                                                GDS   dfa0be1c066798d096aeea569315143b763959e723a365b75674c2b12a72a903
takahe_lpm (top-16)                             DEF   58ae30f7bb2eedca4f75d83fc27e30471e2e86b06274d3fb1f1ea2f6af49938d
                                                GDS   afcc69fb9d0184c9d6aeef415b63ee924f4b4aab31c0a5e11bccb4acd3309f39
==============================================  ====  ================================================================

Release 1.3 rebuilds from ``0539bdd``, whose record keeps its layouts' SHA-256. Against
release 1.4's locked goals its partition fails the die area goal and its top fails the die
area goal and the levels check.

Sign-off
--------

================  ===============================  ===============================
Figure            ``lpm_partition``                ``takahe_lpm``
================  ===============================  ===============================
Verdict           SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
Setup, hold       +22.5 ps, +1.0 ps                +71.2 ps, +3.0 ps
Die area          18,055 um2 (goal 17,350 to       273,968 um2 (goal at most
                  18,360)                          280,000)
Static IR drop    0.37% (2.62 mV)                  0.45% (3.15 mV)
Power, workload   17.80 mW (goal 17.84)            187.55 mW (goal 187.7)
Placed cells      36,716                           48,135
Mutants caught    29 of 30, 19 of 20               26 of 30, 19 of 20
================  ===============================  ===============================

The check lines of each configuration are in the records Whole sign-off of lpm_partition
and of takahe_lpm, and the figures in ``runs/signoff.csv``. Both worst holds are scan shift
paths at FF: a pipe input of the partition (+1.0 ps) and a scan input of ``u_part7`` at the
top (+3.0 ps). The functional mode's worst hold at FF is +4.8 ps in the partition and
+12.9 ps at the top.

.. code-block:: text

   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

``signoff run --release`` was run on each level in the release clone, each with an output
folder of its own: the partition's (``-j 4``) from 15:11 to 15:46 beside the top's
sign-off, with the DRC deck on the same 38 of the die's 187 windows as the sign-off and the
recorded figures compared (``record``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1867 s
   PASS  mutants      2 of 2 items passed, 2084 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's were started at 15:57, after its sign-off and beside the own checks and the
hand-off views, with ``-j 6``, and ran for 67 minutes, most of them in the DRC deck (559 of
the die's 2,793 windows):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3082 s
   PASS  drc          3 of 3 items passed, 4001 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The own checks of the release run (``make own_checks``: ``make measure``, the scan shift
simulations, the phase, four-state and bench simulations, the floorplan and scan check of
both levels and the partition's hold cells by class) all passed. Lines of the run's log,
the clock report's at SS over the flat block:

.. code-block:: text

   PASS  insertion_core_clk     latest sink 530.7 ps from the level's clock pin, at most 600 ps, 66332 sinks
   PASS  partition_skew         worst 69.8 ps (core_clk in u_part1), at most 80 ps
   PASS  block_skew_core_clk    72.0 ps over 66332 sinks, at most 100 ps
   INFO  clock_gates            1049 gates, clock arrival 385.5 to 461.0 ps, 47938 of 68849 sinks behind them
   PASS  crossing_skew          worst 51.0 ps (core_clk and half_clk) over 10 divided clocks, at most 80 ps
   flat timing: func SS setup worst 10.9 TNS 0.0, hold worst 15.5 TNS 0.0, 0 failed
   flat timing: func FF setup worst 204.9 TNS 0.0, hold worst 6.3 TNS 0.0, 0 failed
   flat timing: shift SS setup worst 169.6 TNS 0.0, hold worst 15.5 TNS 0.0, 0 failed
   flat timing: shift FF setup worst 369.8 TNS 0.0, hold worst 6.3 TNS 0.0, 0 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   phase: nine dividers in phase over 702 comparisons
   PHASE PASS
   XCHECK PASS
   bench workload: BENCH PASS          (and the other eleven runs)
   PASS  utilization            53.65% of the core (cells, taps and macros), band 53% to 56%
   PASS  chain_order            hops to a clock no later than 8.0 ps: 7430, to a later one with none earlier within reach ahead: 57, against the order: 0
   PASS  chain_domains          hops between clock domains without a lockup latch: none, lockup latches in chains: 8
   PASS  channels               widest channel 11.99 um, at most 12.0 um
   hold classes: 379 hold cells, within the goal of 400
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

``make ci`` passed from a fresh clone of ``a80d310`` with an empty ``HOME`` in 1,079
seconds, with the model tests, the unit testbenches, the design, bench, coverage and mutant
checks of both levels, the partition through placement, its equivalence to the RTL, early
sign-off of both levels and the floorplan and scan check, and again from a fresh clone of
``51eff1c`` (1,083 seconds), whose further changes are to records, documents and
measurement scripts.

Before and after
----------------

Release 1.3's figures are those of its release run (part-09 and top-15), release 1.4's
those of this run (part-10 and top-16).

=============================================  =====================  =====================
Figure                                         Release 1.3            Release 1.4
=============================================  =====================  =====================
Partition outline                              110.214 x 174.960 um   106.650 x 169.290 um
Partition die area                             19,283 um2             18,055 um2
Partition core area                            18,672 um2             17,463 um2
Partition area as built (cells, taps, SRAMs)   9,413 um2              9,369 um2
Partition utilization, built                   50.41%                 53.65%
Partition wire length (sign-off)               400,102 um             395,054 um
Partition global route overflow                0                      0
Top die                                        500.796 x 574.020 um   486.432 x 563.220 um
Top die area                                   287,467 um2            273,968 um2
Top wire length (sign-off)                     1,269,060 um           1,244,003 um
Top global route overflow                      0                      0
Partition hold cells                           1,032                  379
Partition hold cells, worst scene functional   494                    124
Partition hold cells, worst scene shift        538                    255
Top hold cells                                 1,461                  1,097
Partition inserted cells                       6,562                  5,956
Top inserted cells                             14,827                 15,410
Partition power                                17.847 mW              17.803 mW
Block power                                    187.782 mW             187.546 mW
Core clock insertion, flat SS                  554.0 ps               530.7 ps
Divided clock insertion, flat SS               561.6 ps               560.1 ps
Skew in a partition                            65.7 ps                69.8 ps
Skew across the block (core)                   78.3 ps                72.0 ps
Skew at crossing registers                     46.3 ps                51.0 ps
Flat setup, SS / flat hold, FF                 +20.7 / +9.9 ps        +10.9 / +6.3 ps
=============================================  =====================  =====================

The hold cells by class are in the record Hold cells of the partition by class, the top's by
link group and the setup and hold of every link group, through the views and flat, in the
record Link hold budget. The top's hold cells were not counted by worst scene. The
partition's inserted cells by class (``make lpm_partition/inserted_cells``):

===============================================  =============  =============
Class (``inserted_cells.rpt``, final)            Release 1.3    Release 1.4
===============================================  =============  =============
Hold cells before routing                        82             43
Hold cells in the ECO on the extracted wires     950            336
Global placement buffers                         2,332          2,368
Setup repair buffers                             788            777
Setup repair, rebuilt logic                      436            519
Design repair, slew                              26             3
Port buffers, inputs and outputs                 1,017          1,017
Tie cells                                        18             18
Clock tree buffers                               644            600
Clock buffers at memories                        5              5
Scan enable buffers                              254            260
Lockup latches                                   8              8
All inserted cells                               6,562          5,956
===============================================  =============  =============
