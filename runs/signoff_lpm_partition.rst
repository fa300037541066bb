Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``6cb97f0`` beside the locked limits, with a new build
folder (the release run, see the record Release 1.6), was ``signoff run -j 8 --record
signoff/lpm_partition.toml`` on the routed partition of run part-13, built from the RTL and
equal byte for byte to release 1.5's part-11. It ran from 13:45 to 14:41, and its lock
check compared the locked limits (3 of 3 items). These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  crossings    4 of 4 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 428 s
   PASS  electrical   13 of 13 items passed, 429 s
   PASS  slack        36 of 36 items passed, 431 s
   PASS  corners      11 of 11 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  bench        15 of 15 items passed, 924 s
   PASS  routing      6 of 6 items passed, 1412 s
   PASS  rtl          7 of 7 items passed, 1656 s
   PASS  exceptions   3 of 3 items passed, 1881 s
   PASS  clocks       13 of 13 items passed, 1882 s
   PASS  constrained  19 of 19 items passed, 1882 s
   PASS  sdc          20 of 20 items passed, 1884 s
   PASS  macros       11 of 11 items passed, 2083 s
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  coverage     3 of 3 items passed, 2608 s
   PASS  gatesim      24 of 24 items passed, 2798 s
   PASS  mutants      2 of 2 items passed, 2853 s
   PASS  power        3 of 3 items passed, 3058 s
   PASS  ir           2 of 2 items passed, 3366 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=82.4 bench_key_to_result_cycles=42 synth_cells=31412
   die_area_um2=18337 core_area_um2=17741 cell_area_um2=6559.3 wire_length_um=3.9928e+05
   power_mw=18.116 period_ns=0.8889 setup_slack_ns=0.046164 hold_slack_ns=0.003289
   timed_endpoints=39405 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
