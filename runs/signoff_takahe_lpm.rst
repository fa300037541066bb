Whole sign-off of takahe_lpm
============================

The second sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``e5b1e37`` with a new build folder (the release run,
see the record Release 1.5), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on
the routed top of run top-17 with eight copies of the routed partition of run part-11, built
from the RTL. It ran from 21:05 to 21:56, beside the partition's release bars. These are the
check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  crossings    5 of 5 items passed, 98 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  macros       11 of 11 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   13 of 13 items passed, 391 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  bench        16 of 16 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  power        3 of 3 items passed, 667 s
   PASS  routing      6 of 6 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  exceptions   3 of 3 items passed, 1715 s
   PASS  clocks       16 of 16 items passed, 1716 s
   PASS  constrained  19 of 19 items passed, 1716 s
   PASS  sdc          21 of 21 items passed, 1716 s
   PASS  mutants      2 of 2 items passed, 2272 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=32855
   die_area_um2=2.7725e+05 core_area_um2=2.7497e+05 cell_area_um2=7988.7
   wire_length_um=1.2519e+06 power_mw=190.98 period_ns=0.8889 setup_slack_ns=0.078187
   hold_slack_ns=0.002893 timed_endpoints=55167 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
