Release 1.0
===========

Release 1.0 is the layout of commit ``e9baed8``: the partition of run part-06
and the top of run top-11. ``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record``
was run as one command in a fresh clone of that commit, with a new build folder, from
14:17 to 15:07 (50 minutes). It built both levels from the RTL, ran the whole sign-off of
the partition and then of the top, then every own check, and built and read back the
hand-off views of both levels. Two other sign-off runs and CI shared the machine, and the
kernel killed the top's sign-off for want of memory about six minutes in (``Killed`` in the
log), so the command ended with an error on that step alone. ``signoff run -j 12 --record
signoff/takahe_lpm.toml`` was then run again alone in the same clone and build folder,
in 35 minutes, and gave ``SIGNOFF PASS takahe_lpm: 29 passed``.

The layouts, netlists, GDS files and hand-off views of this run were byte for byte those
of an earlier release run at commit ``58a7892``, which differs from ``e9baed8`` only in the
list of open items. That run's sign-off of the top passed every check but goals, which
failed because the acceptance goal, now met, still stood in the list of open items
(``nothing fails under the pending row takahe_lpm:goals:bench_accept_pct: remove the
row``). Commit ``e9baed8`` takes the row out.

Sign-off
--------

================  =================================  =================================
Figure            ``lpm_partition``                  ``takahe_lpm``
================  =================================  =================================
Verdict           SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
Setup, hold       +17.6 ps, +2.0 ps                  +45.7 ps, +9.5 ps
Static IR drop    0.55% (3.82 mV)                    0.87% (6.12 mV)
Power, workload   39.5 mW                            388.6 mW
Placed cells      46,283                             56,223
Mutants caught    29 of 30, 17 of 20                 28 of 30, 19 of 20
Coverage          100% lines, 100% branches          99.7% lines, 99.3% branches
================  =================================  =================================

The check lines of each level are in the records Whole sign-off of lpm_partition
and Whole sign-off of takahe_lpm, and the figures in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   clock report: 12 runs (3 levels, 2 modes, 2 corners), 0 failed in each
   PASS  slvt_share_lpm_partition 3.4% of 46283 cells SLVT, at most 32% (LVT 4570, RVT 40151, SLVT 1562
   PASS  slvt_share_takahe_lpm    8.1% of 56223 cells SLVT, at most 32% (LVT 7421, RVT 44265, SLVT 4537
   vt share: 0 failed
   flat timing: func SS setup worst 13.0 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   flat timing: func FF setup worst 199.5 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   flat timing: shift SS setup worst 134.2 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   flat timing: shift FF setup worst 364.6 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   phase: nine dividers in phase over 702 comparisons
   xcheck: 2528 core cycles checked, 768 results, no unknown control output
   bench workload: BENCH PASS
   bench latency: BENCH PASS
   bench change: BENCH PASS
   bench saturate: BENCH PASS
   bench errors: BENCH PASS
   bench axi: BENCH PASS
   bench reset_core: BENCH PASS
   bench reset_half: BENCH PASS
   bench reset_update: BENCH PASS
   bench reset_together: BENCH PASS
   bench reset_sweep: BENCH PASS
   bench scan: BENCH PASS
   PASS  utilization            53.6% of the core (cells, taps and macros), target 53% within 3 points
   PASS  slvt_share             5.0% of 44992 cells, at most 32%
   PASS  macros_in_core         5 macros, outside the core: none
   PASS  macro_orientation      memories facing the logic, wrong: none
   PASS  keep_outs              cells in macro halos: 0, rows under 14 um: 0
   PASS  pin_sides              misplaced: none
   PASS  routing_layers         signals up to M6 (limit M6), power pins on M6, wrong: none
   PASS  scan_flops             7495 scan flops, plain flops outside dividers: 0, divider flops swapped
   PASS  chains                 4 chains from scan_in[k] to scan_out[k], broken: none
   PASS  chain_flops            7495 of 7495 scan flops in chains, in none: 0, in two places: 0
   PASS  chain_lengths          4 chains of this level hold 1873 to 1874 flops, spread at most 2
   PASS  chain_ends             divider flops in chains and synchronizer first stages not followed by t
   PASS  lockup_latches         each chain leaves through one DLLx1_ASAP7_75t_R, missing: none
   PASS  scan_enable_tree       7495 loads behind 264 buffers in 3 levels, widest net drives 32, at mos
   PASS  slvt_share             5.4% of 318051 cells, at most 32%
   PASS  macros_in_core         16 macros, outside the core: none
   PASS  macro_orientation      memories facing the logic, wrong: none
   PASS  keep_outs              cells in macro halos: 0, rows under 14 um: 0
   PASS  pin_sides              misplaced: none
   PASS  routing_layers         signals up to M7 (limit M7), power pins on M9, wrong: none
   PASS  scan_flops             8839 scan flops, plain flops outside dividers: 0, divider flops swapped
   PASS  chains                 36 chains from scan_in[k] to scan_out[k], broken: none
   PASS  chain_flops            8839 of 8839 scan flops in chains, in none: 0, in two places: 0
   PASS  chain_lengths          4 chains of this level hold 2209 to 2210 flops, spread at most 2
   PASS  chain_domains          hops between clock domains without a lockup latch: none, lockup latches
   PASS  chain_ends             divider flops in chains and synchronizer first stages not followed by t
   PASS  scan_enable_tree       8847 loads behind 554 buffers in 10 levels, widest net drives 32, at mo
   PASS  channels               widest channel 11.99 um, at most 12.0 um
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

Hand-off views
--------------

``make handoff`` ran at the end of the same command. Both levels' views were built
and read back (``readback.rpt``: 12 sections for the partition, 13 for the top).
The run record Hand-off views of both levels gives what each view held.

Release bars
------------

``signoff run --release`` was run at each level on the release layouts. At the partition
it gave ``SIGNOFF PASS lpm_partition: 29 passed`` in 46 minutes (in the clone of
``27c148d``, whose partition layout, bench and partition configuration equal those of
``e9baed8``). At the top, a first try in the clone of ``58a7892`` brought to ``e9baed8``
was stopped after its first 14 checks had passed, to give the release run's sign-off of
the top the machine's memory. It was then run alone in the release clone and build folder
(``signoff run -j 13 signoff/takahe_lpm.toml --release``) and gave, in 36 minutes:

.. code-block:: text

   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the README
------------------

The README's figures were taken from this run. Before it, the README gave the top's
static IR drop as 0.50%, from a partial run of the top that left out the partitions'
power; the whole sign-off reads 0.87% on ``VDD`` and 0.85% on ``VSS``. The text was
wrong, and it is corrected.
