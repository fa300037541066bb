Whole sign-off of takahe_lpm_eco
================================

The third sign-off step of the release run (see the record Release 1.2) was ``signoff run
-j 8 --record signoff/takahe_lpm_eco.toml`` on the changed top of run top-14, made by the
ECO from the released top of run top-13 (run record ECO of the error capture). The
configuration takes the top's locked limits unchanged, reads the patched RTL and bench that
make writes to ``build/eco/``, and compares the changed layout with the released one in its
frozen check. It took about 49 minutes. These are the check lines of its log.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  frozen       7 of 7 items passed, 164 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 422 s
   PASS  slack        36 of 36 items passed, 426 s
   PASS  corners      11 of 11 items passed, 429 s
   PASS  crossings    5 of 5 items passed, 434 s
   PASS  bench        16 of 16 items passed, 500 s
   PASS  macros       11 of 11 items passed, 603 s
   PASS  coverage     3 of 3 items passed, 603 s
   PASS  rtl          7 of 7 items passed, 604 s
   PASS  power        3 of 3 items passed, 737 s
   PASS  lvs          7 of 7 items passed, 748 s
   PASS  routing      6 of 6 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1134 s
   PASS  exceptions   3 of 3 items passed, 1538 s
   PASS  clocks       16 of 16 items passed, 1538 s
   PASS  constrained  19 of 19 items passed, 1538 s
   PASS  sdc          21 of 21 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2954 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS takahe_lpm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=39997
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=7922.3
   wire_length_um=1.2854e+06 power_mw=388.66 period_ns=0.8889 setup_slack_ns=0.0378
   hold_slack_ns=0.009427 timed_endpoints=54852 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3
