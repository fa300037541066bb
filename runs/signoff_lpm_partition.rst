Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``e5b1e37`` with a new build folder (the release run,
see the record Release 1.5), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-11, built from the RTL. It took about 21 minutes. These are
the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  crossings    4 of 4 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  macros       11 of 11 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  corners      11 of 11 items passed, 320 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  bench        15 of 15 items passed, 825 s
   PASS  exceptions   3 of 3 items passed, 828 s
   PASS  clocks       13 of 13 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 828 s
   PASS  sdc          20 of 20 items passed, 829 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  gatesim      24 of 24 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  power        3 of 3 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=31412
   die_area_um2=18337 core_area_um2=17741 cell_area_um2=6559.3 wire_length_um=3.9928e+05
   power_mw=18.131 period_ns=0.8889 setup_slack_ns=0.046164 hold_slack_ns=0.003289
   timed_endpoints=39405 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
