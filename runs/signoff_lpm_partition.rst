Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``32011f5`` with a new build folder (the release run,
see the record Release 1.2), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-08, rebuilt from the RTL. Its DEF and GDS were byte for byte
those of run part-07 (release 1.1) and part-06 (release 1.0). It took about 21 minutes. These are
the check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  crossings    4 of 4 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  macros       11 of 11 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  bench        15 of 15 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 648 s
   PASS  electrical   13 of 13 items passed, 649 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  corners      11 of 11 items passed, 649 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 930 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  exceptions   3 of 3 items passed, 1130 s
   PASS  constrained  19 of 19 items passed, 1130 s
   PASS  clocks       13 of 13 items passed, 1130 s
   PASS  sdc          20 of 20 items passed, 1131 s
   PASS  power        3 of 3 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1258 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=40263
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6928.6 wire_length_um=4.2191e+05
   power_mw=39.492 period_ns=0.8889 setup_slack_ns=0.01763 hold_slack_ns=0.002043
   timed_endpoints=39063 exceptions=4 excepted_endpoints=4

The bench caught 29 of 30 drawn mutants and 19 of 20 control mutants (29 and 18 in release
1.1; the opening edges that ``test=scan`` now checks catch control mutant 102), and
covered every line and branch of the partition's RTL. The survivors and the reason for each
are listed in the design review record, section Mutants left by the sign-off.
