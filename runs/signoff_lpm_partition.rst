Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``3807b24`` with a new build folder (the release run,
see the record Release 1.6), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-12, built from the RTL and equal byte for byte to release
1.5's part-11. It ran from 07:58 to 09:02. The release clone lay outside the folder that
holds the locked limits, so the lock check found nothing to compare; ``signoff run --only
lock`` from a clone of the same commit beside them passed (3 of 3 items). These are the
check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  electrical   13 of 13 items passed, 735 s
   PASS  slack        36 of 36 items passed, 737 s
   PASS  corners      11 of 11 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 795 s
   PASS  macros       11 of 11 items passed, 1276 s
   PASS  rtl          7 of 7 items passed, 1527 s
   PASS  bench        15 of 15 items passed, 1608 s
   PASS  exceptions   3 of 3 items passed, 1806 s
   PASS  constrained  19 of 19 items passed, 1806 s
   PASS  clocks       13 of 13 items passed, 1807 s
   PASS  sdc          20 of 20 items passed, 1809 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  routing      6 of 6 items passed, 2653 s
   PASS  gatesim      24 of 24 items passed, 2990 s
   PASS  mutants      2 of 2 items passed, 3080 s
   PASS  power        3 of 3 items passed, 3380 s
   PASS  ir           2 of 2 items passed, 3786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=82.4 bench_key_to_result_cycles=42 synth_cells=31412
   die_area_um2=18337 core_area_um2=17741 cell_area_um2=6559.3 wire_length_um=3.9928e+05
   power_mw=18.116 period_ns=0.8889 setup_slack_ns=0.046164 hold_slack_ns=0.003289
   timed_endpoints=39405 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS lpm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
