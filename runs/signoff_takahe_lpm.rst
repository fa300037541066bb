Whole sign-off of takahe_lpm
============================

The second sign-off step of the release run, ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``cf7644b`` with a new build folder (see
the record Release 1.1), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on the top
of run top-12, built from the RTL on the partition of run part-07. Its DEF and GDS were byte
for byte those of run top-11 (release 1.0). It took 48 minutes, in the same command as every
other step. These are the check lines of its log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  bench        16 of 16 items passed, 350 s
   PASS  crossings    5 of 5 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  macros       11 of 11 items passed, 433 s
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 453 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  corners      11 of 11 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 607 s
   PASS  power        3 of 3 items passed, 657 s
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  ir           2 of 2 items passed, 1002 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  clocks       16 of 16 items passed, 1581 s
   PASS  constrained  19 of 19 items passed, 1582 s
   PASS  exceptions   3 of 3 items passed, 1582 s
   PASS  sdc          21 of 21 items passed, 1582 s
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 2890 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=39759
   die_area_um2=2.8747e+05 core_area_um2=2.8515e+05 cell_area_um2=7894.3
   wire_length_um=1.2774e+06 power_mw=388.64 period_ns=0.8889 setup_slack_ns=0.045737
   hold_slack_ns=0.009472 timed_endpoints=54847 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3

The bench caught 28 of 30 drawn mutants and 19 of 20 control mutants, as in release 1.0.
The three survivors (11, 18 and 98) are listed with their tests or reasons in the design
review record, section Mutants left by the sign-off. Against run top-07 the top's setup
slack went from +50.8 to +45.7 ps and its hold slack from +3.3 to +9.5 ps, with 1,306 hold
cells in place of 8,699 (run record Hold repair at the top).

``signoff run -j 7 signoff/takahe_lpm.toml --release``, the release bars, was run on the
same layouts in a second clone at ``cf7644b``, whose build folder held the layouts of a
rehearsal at ``afcc553`` (byte for byte the same), while the release run's own checks and
hand-off views ran. It ended with:

.. code-block:: text

   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
