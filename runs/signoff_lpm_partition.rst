Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``cf7644b`` with a new build folder (the release run,
see the record Release 1.1), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-07, rebuilt from the RTL. Its DEF and GDS were byte for byte
those of run part-06 (release 1.0). It took 21 minutes, while the release bars of the
partition ran in another clone. These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  crossings    4 of 4 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  bench        15 of 15 items passed, 404 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 467 s
   PASS  corners      11 of 11 items passed, 468 s
   PASS  slack        36 of 36 items passed, 469 s
   PASS  macros       11 of 11 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 536 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  coverage     3 of 3 items passed, 618 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  exceptions   3 of 3 items passed, 1044 s
   PASS  clocks       13 of 13 items passed, 1044 s
   PASS  constrained  19 of 19 items passed, 1044 s
   PASS  sdc          20 of 20 items passed, 1045 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  power        3 of 3 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=40263
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6928.6 wire_length_um=4.2191e+05
   power_mw=39.492 period_ns=0.8889 setup_slack_ns=0.01763 hold_slack_ns=0.002043
   timed_endpoints=39063 exceptions=4 excepted_endpoints=4

The bench caught 29 of 30 drawn mutants and 18 of 20 control mutants (29 and 17 in release
1.0; the shared exit link load of ``test=saturate`` now catches control mutant 108), and
covered every line and branch of the partition's RTL. The survivors and the reason for each
are listed in the design review record, section Mutants left by the sign-off.

``signoff run -j 5 signoff/lpm_partition.toml --release``, the release bars, was run on the
same partition layout in a second clone at ``cf7644b``, whose build folder held the layouts
of a rehearsal at ``afcc553`` (byte for byte the same). It took 27 minutes and ended with:

.. code-block:: text

   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
