Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``a80d310`` with a new build folder (the release run,
see the record Release 1.4), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-10, built from the RTL. It took about 26 minutes, beside the
integration run's sign-off of the top. These are the check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  bench        15 of 15 items passed, 409 s
   PASS  macros       11 of 11 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  crossings    4 of 4 items passed, 625 s
   PASS  rtl          7 of 7 items passed, 711 s
   PASS  routing      6 of 6 items passed, 877 s
   PASS  exceptions   3 of 3 items passed, 948 s
   PASS  constrained  19 of 19 items passed, 949 s
   PASS  clocks       13 of 13 items passed, 949 s
   PASS  sdc          20 of 20 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  power        3 of 3 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=31412
   die_area_um2=18055 core_area_um2=17463 cell_area_um2=6137 wire_length_um=3.9505e+05
   power_mw=17.803 period_ns=0.8889 setup_slack_ns=0.022539 hold_slack_ns=0.001014
   timed_endpoints=39405 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die area is 18,055 um2 against the goal of 17,350 to 18,360 um2 (release 1.3: 19,283 um2),
and the power 17.80 mW against the goal of at most 17.84 mW (release 1.3: 17.85 mW). Setup has
+22.5 ps (release 1.3: +29.6 ps) and hold +1.0 ps (+9.7 ps). The worst hold is a pipe input in
shift mode at FF (``pipe_key_dst[29]`` into ``u_key_input.entry_dst[0][29]``), which the
layout's hold ECO reads at 6 ps on its own extraction. The bench caught 29 of 30 drawn mutants
and 19 of 20 control mutants, as in release 1.3, with the same two survivors (design review
record, section Mutants of release 1.3).
