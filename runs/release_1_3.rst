Release 1.3
===========

Release 1.3 is commit ``0539bdd``. On release 1.2's function, it puts core-clock register
groups and every SRAM's clock pin behind integrated clock gates (run record Clock gating of
release 1.3), orders the partition's scan chains on its clock tree with a lockup latch into
the half tree, repairs the partition's hold on its extracted wires in a hold ECO stage (run
record Hold cells of the partition by class), and takes out the top's placer buffers that
no limit or path needs (run record Global placement buffers of the top). Release 1.2's
change of ``ERR_CAPTURE`` is folded into the RTL and the bench, which equals the locked
bench of release 1.2.

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of ``0539bdd`` with a new build folder, from 08:36 to 10:09 (1 hour 33 minutes). It built
both levels from the RTL, ran the whole sign-off of the partition and then of the top, ran
every own check of both levels and built and read back the hand-off views, and it ended
with exit status 0. The machine held at most 37.6 GB in use, sampled every 20 seconds
from the top's sign-off on, while the release bars of the partition ran beside it.

A first run at ``dc457c1`` built the same layouts, byte for byte, but the partition's
sign-off failed its gate-level scan run of the routed partition (run record Whole sign-off
of lpm_partition). It was stopped before the top's sign-off. ``0539bdd`` holds the RTL's
queue and slot assertions off while ``scan_en`` is high and differs in nothing else that
synthesis or layout reads. The run above started from an empty build folder.

Layouts
-------

SHA-256 of each level's DEF and GDS, so that a later rebuild can be compared without the
build folder:

==============================================  ====  ================================================================
Layout                                          File  SHA-256
==============================================  ====  ================================================================
lpm_partition (part-09)                         DEF   029d9875fabdc680bed19929e54de674d0c9de963d86b7d35d528d8971812300
                                                GDS   a3d6c8e0f53e069db287ac11859df5e296cb5037d10cab74a341bc2ac9a5e94c
takahe_lpm (top-15)                             DEF   389d6b0304ef1130e4b42f7c5913a4557085730017f3cad267b758de564a91d1
                                                GDS   82f7f183b0647f9901d870328d4a786960e1b6983b49f2b56ed656e10aa42469
==============================================  ====  ================================================================

Release 1.2 rebuilds from ``32011f5``, whose record keeps its layouts' SHA-256.

Sign-off
--------

================  ===============================  ===============================
Figure            ``lpm_partition``                ``takahe_lpm``
================  ===============================  ===============================
Verdict           SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
Setup, hold       +29.6 ps, +9.7 ps                +40.6 ps, +9.6 ps
Static IR drop    0.29% (2.00 mV)                  0.55% (3.84 mV)
Power, workload   17.85 mW (goal 28.0)             187.78 mW (goal 280)
Placed cells      37,371                           47,603
Mutants caught    29 of 30, 19 of 20               26 of 30, 19 of 20
Coverage          100% lines, 100% branches        100% lines, 99.5% branches
================  ===============================  ===============================

The check lines of each configuration are in the records Whole sign-off of lpm_partition
and of takahe_lpm, and the figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

``signoff run --release`` was run on each level in the release clone, each with an output
folder of its own, the partition's (``-j 4``) beside the top's sign-off and the top's
(``-j 6``) beside the own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1939 s
   PASS  mutants      2 of 2 items passed, 2038 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's release bars ran for 34 minutes, with the DRC deck on the same 44 of the
die's 216 windows as the sign-off and the recorded figures compared (``record``). The
top's were started at 09:55, beside the own checks and the hand-off views, and ran for
67 minutes, most of them in the DRC deck (592 of the die's 2,958 windows):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2932 s
   PASS  drc          3 of 3 items passed, 3996 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2's release bars had not been run to a verdict; release 1.1's had passed at both
levels.

Own checks
----------

The own checks of the release run (``make own_checks``: ``make measure``, the scan shift
simulations, the phase, four-state and bench simulations, the floorplan and scan check of
both levels and the partition's hold cells by class) passed, but for the partition's hold
cells, which miss their goal and are reported as such. Lines of the run's log, the clock
report's at SS over the flat block:

.. code-block:: text

   PASS  insertion_core_clk     latest sink 554.0 ps from the level's clock pin, at most 600 ps, 66332 sinks
   PASS  partition_skew         worst 65.7 ps (core_clk in u_part1), at most 80 ps
   PASS  block_skew_core_clk    78.3 ps over 66332 sinks, at most 100 ps
   INFO  clock_gates            1049 gates, clock arrival 406.0 to 486.5 ps, 47938 of 68849 sinks behind them
   PASS  crossing_skew          worst 46.3 ps (core_clk and u_part1_half_clk) over 10 divided clocks, at most 80 ps
   flat timing: func SS setup worst 20.7 TNS 0.0, hold worst 26.2 TNS 0.0, 0 failed
   flat timing: func FF setup worst 167.3 TNS 0.0, hold worst 9.9 TNS 0.0, 0 failed
   flat timing: shift SS setup worst 160.8 TNS 0.0, hold worst 26.2 TNS 0.0, 0 failed
   flat timing: shift FF setup worst 352.5 TNS 0.0, hold worst 9.9 TNS 0.0, 0 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   PHASE PASS
   XCHECK PASS
   bench workload: BENCH PASS          (and the other eleven runs)
   PASS  utilization            50.4% of the core (cells, taps and macros), target 53% within 3 points
   PASS  chain_domains          hops between clock domains without a lockup latch: none, lockup latches in chains: 8
   PASS  channels               widest channel 11.99 um, at most 12.0 um
   hold classes: MISS 1032 hold cells, over the goal of 630
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

The partition's chains hold 8 lockup latches: one into the half tree and one closing
latch in each of the 4 chains. ``make ci`` passed from a fresh clone of ``0539bdd`` with an
empty ``HOME`` in 1,050 seconds, with the model tests, the unit testbenches, the design,
bench, coverage and mutant checks of both levels, the partition through placement, its
equivalence to the RTL, early sign-off of both levels and the floorplan and scan check.
