Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``e9baed8`` with a new build folder (the release run,
see the record Release 1.0), was ``signoff run -j 11 --record signoff/lpm_partition.toml``
on the routed partition of run part-06, rebuilt from the RTL. Its DEF and GDS were byte for
byte those of run part-05 and of the project's own build folder. It ran the bench with the
checks that the mutant record in the design review lists. These are the check lines of its
log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  corners      11 of 11 items passed, 215 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  macros       11 of 11 items passed, 250 s
   PASS  bench        15 of 15 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  rtl          7 of 7 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  exceptions   3 of 3 items passed, 748 s
   PASS  clocks       13 of 13 items passed, 748 s
   PASS  constrained  19 of 19 items passed, 748 s
   PASS  sdc          20 of 20 items passed, 751 s
   PASS  power        3 of 3 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=40263
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6928.6 wire_length_um=4.2191e+05
   power_mw=39.492 period_ns=0.8889 setup_slack_ns=0.01763 hold_slack_ns=0.002043
   timed_endpoints=39063 exceptions=4 excepted_endpoints=4

The bench caught 29 of 30 drawn mutants and 17 of 20 control mutants (28 and 16 before the
new checks), and covered every line and branch of the partition's RTL.

``signoff run -j 3 signoff/lpm_partition.toml --release``, the release bars, was run on the
same partition layout in the clone of commit ``27c148d``, whose partition layout, bench and
partition configuration equal those of ``e9baed8``. It took 46 minutes and ended with:

.. code-block:: text

   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
