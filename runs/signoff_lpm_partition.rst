Whole sign-off of lpm_partition
===============================

The first sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``0539bdd`` with a new build folder (the release run,
see the record Release 1.3), was ``signoff run -j 8 --record signoff/lpm_partition.toml`` on
the routed partition of run part-09, built from the RTL. It took about 20 minutes. These are
the check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    4 of 4 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  macros       11 of 11 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  corners      11 of 11 items passed, 357 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 652 s
   PASS  bench        15 of 15 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 887 s
   PASS  constrained  19 of 19 items passed, 887 s
   PASS  clocks       13 of 13 items passed, 887 s
   PASS  sdc          20 of 20 items passed, 888 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  power        3 of 3 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  rtl          7 of 7 items passed, 1193 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=31412
   die_area_um2=19283 core_area_um2=18672 cell_area_um2=6177.9 wire_length_um=4.001e+05
   power_mw=17.847 period_ns=0.8889 setup_slack_ns=0.029631 hold_slack_ns=0.009733
   timed_endpoints=39405 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power is 17.85 mW against the goal of at most 28.0 mW (release 1.2: 39.49 mW). The bench
caught 29 of 30 drawn mutants and 19 of 20 control mutants on the gated RTL, and covered
every line and branch of the partition's RTL. The survivors and the reason for each are
listed in the design review record, section Mutants of release 1.3. An earlier release
attempt at commit ``dc457c1`` failed the gate-level scan run of the routed partition: with
``scan_en`` high every clock gate is open, so the top's RTL queues, fed by the partition's
shifting outputs, loaded every entry on every edge and their consistency assertion fired.
The assertions of the gated modules now hold off while ``scan_en`` is high.
