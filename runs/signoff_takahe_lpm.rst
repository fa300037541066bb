Whole sign-off of takahe_lpm
============================

The second sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``6cb97f0`` beside the locked limits, with a new build
folder (the release run, see the record Release 1.6), was ``signoff run -j 8 --record
signoff/takahe_lpm.toml`` on the routed top of run top-19 with eight copies of the routed
partition of run part-13, built from the RTL. It ran from 14:41 to 16:05 with ``patience =
6`` in the configuration, which doubles every time-out of the default. The constraint audit
of the functional SS session, which the clocks, sdc, constrained and exceptions checks read
and which ran past its one-hour time-out in the first run of this release (record Release
1.6, section First run), ended within 2,486 seconds of the start. The lock check compared the
locked limits. These are the check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    5 of 5 items passed, 199 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  bench        16 of 16 items passed, 569 s
   PASS  macros       11 of 11 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 681 s
   PASS  electrical   13 of 13 items passed, 681 s
   PASS  slack        36 of 36 items passed, 688 s
   PASS  corners      11 of 11 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 929 s
   PASS  rtl          7 of 7 items passed, 1062 s
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1618 s
   PASS  power        3 of 3 items passed, 1806 s
   PASS  gatesim      24 of 24 items passed, 1955 s
   PASS  exceptions   3 of 3 items passed, 2486 s
   PASS  clocks       16 of 16 items passed, 2486 s
   PASS  constrained  19 of 19 items passed, 2486 s
   PASS  sdc          21 of 21 items passed, 2487 s
   PASS  ir           2 of 2 items passed, 3216 s
   PASS  mutants      2 of 2 items passed, 3565 s
   PASS  drc          3 of 3 items passed, 5009 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=82.4 bench_key_to_result_cycles=42 synth_cells=32871
   die_area_um2=2.7725e+05 core_area_um2=2.7497e+05 cell_area_um2=8082.7
   wire_length_um=1.2796e+06 power_mw=190.82 period_ns=0.8889 setup_slack_ns=0.078739
   hold_slack_ns=0.002842 timed_endpoints=55175 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
