Whole sign-off of takahe_lpm
============================

The second sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``0539bdd`` with a new build folder (the release run,
see the record Release 1.3), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on the
routed top of run top-15, with the routed partition of run part-09. It took about 51 minutes.
These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  crossings    5 of 5 items passed, 93 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  corners      11 of 11 items passed, 345 s
   PASS  rtl          7 of 7 items passed, 453 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  macros       11 of 11 items passed, 561 s
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  power        3 of 3 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 732 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  clocks       16 of 16 items passed, 1460 s
   PASS  exceptions   3 of 3 items passed, 1460 s
   PASS  constrained  19 of 19 items passed, 1460 s
   PASS  sdc          21 of 21 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 3033 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=32855
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=7230.6
   wire_length_um=1.2691e+06 power_mw=187.78 period_ns=0.8889 setup_slack_ns=0.040574
   hold_slack_ns=0.009634 timed_endpoints=55167 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power is 187.78 mW against the goal of at most 280 mW (release 1.2: 388.66 mW). The bench
caught 26 of 30 drawn mutants and 19 of 20 control mutants on the gated RTL, and covered
every line and 99.5% of the branches of the top's RTL. The survivors, and the unit
testbenches that catch four of them, are listed in the design review record, section
Mutants of release 1.3.
