Whole sign-off of takahe_lpm
============================

The second sign-off step of the release run, ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``32011f5`` with a new build folder (see
the record Release 1.2), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on the
released top of run top-13, built from the RTL on the partition of run part-08. Its DEF and
GDS were byte for byte those of run top-12 (release 1.1) and top-11 (release 1.0). It took
about 50 minutes. These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    5 of 5 items passed, 106 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  bench        16 of 16 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 464 s
   PASS  electrical   13 of 13 items passed, 465 s
   PASS  slack        36 of 36 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 468 s
   PASS  corners      11 of 11 items passed, 468 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  macros       11 of 11 items passed, 551 s
   PASS  power        3 of 3 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  routing      6 of 6 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  clocks       16 of 16 items passed, 1651 s
   PASS  constrained  19 of 19 items passed, 1651 s
   PASS  exceptions   3 of 3 items passed, 1651 s
   PASS  sdc          21 of 21 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=39759
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=7894.3
   wire_length_um=1.2774e+06 power_mw=388.64 period_ns=0.8889 setup_slack_ns=0.045737
   hold_slack_ns=0.009472 timed_endpoints=54847 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3

The bench caught 28 of 30 drawn mutants and 19 of 20 control mutants, as in release 1.1.
The three survivors (11, 18 and 98) are listed with their tests or reasons in the design
review record, section Mutants left by the sign-off. The unit testbenches catch all three.
