Whole sign-off of takahe_lpm
============================

``make signoff/takahe_lpm SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` ran the whole sign-off of
the partition (commit ``b5b8f66``) and then of the top (commit ``5965af3``, the routed top of
run top-07 with its hold ECO, on the partition of run part-05), from 06:16 to 07:20 on 13
cores. The partition's run gave SIGNOFF PASS again (``runs/signoff_lpm_partition.rst``). The
top's run wrote its figures to ``runs/signoff.csv``. These are the check lines of its log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  crossings    5 of 5 items passed, 206 s
   PASS  macros       11 of 11 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  corners      11 of 11 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 535 s
   PASS  power        3 of 3 items passed, 621 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  routing      6 of 6 items passed, 861 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  exceptions   3 of 3 items passed, 1585 s
   PASS  clocks       16 of 16 items passed, 1585 s
   PASS  constrained  19 of 19 items passed, 1585 s
   PASS  sdc          21 of 21 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN takahe_lpm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is SIGNOFF OPEN: every check passed except the acceptance goal, which stands in
the pending list:

.. code-block:: text

   fail bench_accept_pct: 81.9 (at least 90) [open: 81.9% of offered keys accepted in the workload 
   run at three ring lanes, against the four-lane figure of 90%. The requirements scale it to 67.5% at 
   three lanes; the cause under load is the stage's injection credits (see the acceptance record).]

The limit of 90% is the requirements' four-lane figure; they scale it to 67.5% at the three
lanes built here, which the design meets (``runs/acceptance.rst``). The top is therefore not
signed off until that limit is settled.

DRC ran the deck's 258 rules on 592 of the die's 2958 windows (a fifth, as the command
draws them); it was the last check to end, 37 minutes after the top's run started. The sign-off's notes on it: the 2048 x 39 SRAM has no layout and
is taken as its LEF pins, and 327,890 markers lie in 15 rules that stock blocks break too,
which it does not judge.

Figures:

.. code-block:: text

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=39759 
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=8771.2 wire_length_um=1.284e+06 
   power_mw=389.1 period_ns=0.8889 setup_slack_ns=0.050838 hold_slack_ns=0.003323 
   timed_endpoints=54833 exceptions=13 excepted_endpoints=1664 max_delays_ns=0.444 multicycles=3
