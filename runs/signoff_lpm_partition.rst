Whole sign-off of lpm_partition
===============================

Run with ``make signoff/takahe_lpm SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``, whose first
step is ``signoff run -j 13 --record signoff/lpm_partition.toml``, at commit ``b5b8f66`` on
the routed partition of run part-05, from 06:16 to 06:38. An earlier whole run at commit
``e25038d`` on 4 cores gave the same verdict and figures. The DEF and GDS that the run read
have the SHA-256 sums 37a0883c... and d61d22f9... (``inputs`` of its report). These are the
check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    4 of 4 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  macros       11 of 11 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  corners      11 of 11 items passed, 282 s
   PASS  bench        15 of 15 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  drc          3 of 3 items passed, 587 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  exceptions   3 of 3 items passed, 965 s
   PASS  clocks       13 of 13 items passed, 965 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  sdc          20 of 20 items passed, 966 s
   PASS  power        3 of 3 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1290 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=40263 
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6928.6 wire_length_um=4.2191e+05 
   power_mw=39.492 period_ns=0.8889 setup_slack_ns=0.01763 hold_slack_ns=0.002043 
   timed_endpoints=39063 exceptions=4 excepted_endpoints=4
