Whole sign-off of takahe_lpm
============================

The second sign-off step of ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, run as
one command in a fresh clone of commit ``3807b24`` with a new build folder (the release run,
see the record Release 1.6), was ``signoff run -j 8 --record signoff/takahe_lpm.toml`` on
the routed top of run top-18 with eight copies of the routed partition of run part-12, built
from the RTL. It ran from 09:02 to 11:31. The lock check found nothing to compare, as in the
partition's step; ``--only lock`` from a clone beside the locked limits passed.

Four checks failed without a finding. The clocks, sdc, constrained and exceptions checks
read one constraint audit of the functional SS session, which runs on one thread. It
started at 09:19 and had not finished when the sign-off stopped it at 10:18, at the one hour
that the default patience of 3 gives it. The same checks were done 1,716 seconds into
release 1.5's run, whose partition step took 21 minutes where this run's took 64. Every
other check passed. Run alone with ``patience = 6`` on the same build (record Release 1.6),
the four checks passed. These are the check lines of the whole run's log.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  crossings    5 of 5 items passed, 348 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 1027 s
   PASS  electrical   13 of 13 items passed, 1028 s
   PASS  equiv        6 of 6 items passed, 1029 s
   PASS  slack        36 of 36 items passed, 1043 s
   PASS  corners      11 of 11 items passed, 1055 s
   PASS  bench        16 of 16 items passed, 1119 s
   PASS  macros       11 of 11 items passed, 1362 s
   PASS  rtl          7 of 7 items passed, 1491 s
   PASS  coverage     3 of 3 items passed, 1522 s
   PASS  lvs          7 of 7 items passed, 1885 s
   PASS  power        3 of 3 items passed, 2036 s
   PASS  gatesim      24 of 24 items passed, 3167 s
   PASS  routing      6 of 6 items passed, 3863 s
   ERROR sdc          0 of 1 items passed, 4974 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/takahe/release12/build/signoff/takahe_lpm/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4974 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/takahe/release12/build/signoff/takahe_lpm/timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed, 4974 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/takahe/release12/build/signoff/takahe_lpm/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 4974 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/takahe/release12/build/signoff/takahe_lpm/timing/func/SS/audit.log
   PASS  ir           2 of 2 items passed, 5273 s
   PASS  mutants      2 of 2 items passed, 6312 s
   PASS  drc          3 of 3 items passed, 8780 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   figures: bench_accept_pct=82.4 bench_key_to_result_cycles=42 synth_cells=32871
   die_area_um2=2.7725e+05 core_area_um2=2.7497e+05 cell_area_um2=8082.7
   wire_length_um=1.2796e+06 power_mw=190.82 period_ns=0.8889 setup_slack_ns=0.078739
   hold_slack_ns=0.002842
   SIGNOFF FAIL takahe_lpm (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, faults, record
