Whole sign-off of takahe_lpm
============================

The second sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``a80d310`` with a new build folder (the release run,
see the record Release 1.4), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on the
routed top of run top-16, with the routed partition of run part-10. It took about 52 minutes.
These are the check lines of its log.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  crossings    5 of 5 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   13 of 13 items passed, 435 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  corners      11 of 11 items passed, 445 s
   PASS  macros       11 of 11 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  rtl          7 of 7 items passed, 563 s
   PASS  lvs          7 of 7 items passed, 729 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  power        3 of 3 items passed, 1052 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  constrained  19 of 19 items passed, 1640 s
   PASS  clocks       16 of 16 items passed, 1640 s
   PASS  exceptions   3 of 3 items passed, 1640 s
   PASS  sdc          21 of 21 items passed, 1641 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 3149 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=81.9 bench_key_to_result_cycles=42 synth_cells=32855
   die_area_um2=2.7397e+05 core_area_um2=2.7171e+05 cell_area_um2=7276.7
   wire_length_um=1.244e+06 power_mw=187.55 period_ns=0.8889 setup_slack_ns=0.071176
   hold_slack_ns=0.002993 timed_endpoints=55165 exceptions=13 excepted_endpoints=1664
   max_delays_ns=0.444 multicycles=3
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die area is 273,968 um2 against the goal of at most 280,000 um2 (release 1.3: 287,467 um2),
and the power 187.55 mW against the goal of at most 187.7 mW (release 1.3: 187.78 mW). Setup
has +71.2 ps (release 1.3: +40.6 ps) and hold +3.0 ps (+9.6 ps), the latter at a scan input
of ``u_part7`` in shift mode at FF; the functional mode's worst hold at FF is +12.9 ps. The bench caught 26 of 30
drawn mutants and 19 of 20 control mutants, as in release 1.3, with the same survivors, listed
with the unit testbenches that catch four of them in the design review record, section
Mutants of release 1.3.
