Whole sign-off of takahe_lpm
============================

The release run, ``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``e9baed8`` with a new build folder, built the top of run top-11 on the partition of run
part-06. Its own sign-off of the top was killed by the kernel for want of memory about six minutes
in, while other sign-off runs and CI shared the machine (see the record Release 1.0). The same
command, ``signoff run -j 12 --record signoff/takahe_lpm.toml``, was run again alone in that
clone and build folder and took 35 minutes. These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    5 of 5 items passed, 121 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  bench        16 of 16 items passed, 236 s
   PASS  macros       11 of 11 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 391 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  corners      11 of 11 items passed, 397 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 413 s
   PASS  rtl          7 of 7 items passed, 499 s
   PASS  power        3 of 3 items passed, 551 s
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  routing      6 of 6 items passed, 732 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 969 s
   PASS  clocks       16 of 16 items passed, 1519 s
   PASS  exceptions   3 of 3 items passed, 1519 s
   PASS  constrained  19 of 19 items passed, 1519 s
   PASS  sdc          21 of 21 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 2078 s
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

An earlier release run at commit ``58a7892``, whose layouts were byte for byte the same, gave
the same checks and figures, except that goals failed there: the acceptance goal, met at
81.9% against 67.5%, still stood in the list of open items, and sign-off asked for the row to
be taken out, which ``e9baed8`` does. Against run top-07 the top's setup slack went from +50.8
to +45.7 ps and its hold slack from +3.3 to +9.5 ps, with 1,306 hold cells in place of 8,699
(run record Hold repair at the top).
