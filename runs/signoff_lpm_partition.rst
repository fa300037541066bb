Whole sign-off of lpm_partition
===============================

The first step of ``make signoff SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record``, run as one
command in a fresh clone of commit ``f24cb00`` with a new build folder (see the top's
sign-off record), was ``signoff run -j 13 --record signoff/lpm_partition.toml`` on the
routed partition of run part-05, rebuilt from the RTL. Its DEF and GDS were byte for byte
those of the project's own build folder. Earlier whole runs there, at commits ``e25038d``
and ``b5b8f66``, gave the same verdict and figures. These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  crossings    4 of 4 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  macros       11 of 11 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  bench        15 of 15 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  exceptions   3 of 3 items passed, 854 s
   PASS  clocks       13 of 13 items passed, 854 s
   PASS  constrained  19 of 19 items passed, 854 s
   PASS  sdc          20 of 20 items passed, 855 s
   PASS  power        3 of 3 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=40263 
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6928.6 wire_length_um=4.2191e+05 
   power_mw=39.492 period_ns=0.8889 setup_slack_ns=0.01763 hold_slack_ns=0.002043 
   timed_endpoints=39063 exceptions=4 excepted_endpoints=4
