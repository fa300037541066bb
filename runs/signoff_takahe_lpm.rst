Whole sign-off of takahe_lpm
============================

``make signoff SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of commit ``f24cb00``, with a new build folder, from 08:38 to 10:05 (86 minutes on
13 cores). It built both levels from the RTL, ran the whole sign-off of the partition and
then of the top, and then every own check; all of them ended without an error. The top is
run top-07 (top-06 with its hold ECO) on the partition of run part-05. Its synthesized
netlists, final DEFs and GDS and the partition's views were byte for byte those of the
project's own build folder, and the figures that the run wrote to ``runs/signoff.csv``
equalled those already there. An earlier whole run of the top in the project's build
folder at commit ``5965af3`` gave the same checks, verdict and figures.

These are the check lines of the top's log:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  crossings    5 of 5 items passed, 141 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   13 of 13 items passed, 332 s
   PASS  slack        36 of 36 items passed, 407 s
   PASS  corners      11 of 11 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 489 s
   PASS  rtl          7 of 7 items passed, 602 s
   PASS  power        3 of 3 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 944 s
   PASS  routing      6 of 6 items passed, 974 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  exceptions   3 of 3 items passed, 1830 s
   PASS  clocks       16 of 16 items passed, 1831 s
   PASS  constrained  19 of 19 items passed, 1831 s
   PASS  sdc          21 of 21 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN takahe_lpm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is SIGNOFF OPEN: every check passed except the acceptance goal, which stands in
the pending list:

.. code-block:: text

   fail bench_accept_pct: 81.9 (at least 90) [open: 81.9% of offered keys accepted in the workload 
   run at three ring lanes, against the four-lane figure of 90%. The requirements scale it to 
   67.5% at three lanes; the cause under load is the stage's injection credits (see the acceptance 
   record).]

The limit of 90% is the requirements' four-lane figure; they scale it to 67.5% at the three
lanes built here, which the design meets (``runs/acceptance.rst``). The top is therefore not
signed off until that limit is settled.

DRC ran the deck's 258 rules on 592 of the die's 2958 windows (a fifth, as the command
draws them). The sign-off's notes on it: the 2048 x 39 SRAM has no layout and is taken as
its LEF pins, and 327,890 markers lie in 15 rules that stock blocks break too, which it does
not judge.

Figures:

.. code-block:: text

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=39759 
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=8771.2 wire_length_um=1.284e+06 
   power_mw=389.1 period_ns=0.8889 setup_slack_ns=0.050838 hold_slack_ns=0.003323 
   timed_endpoints=54833 exceptions=13 excepted_endpoints=1664 max_delays_ns=0.444 multicycles=3
