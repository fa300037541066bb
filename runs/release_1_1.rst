Release 1.1
===========

Release 1.1 is commit ``cf7644b``. Its layouts are those of release 1.0 (the partition of
run part-06 and the top of run top-11), which the run below rebuilt byte for byte from the
RTL as part-07 and top-12. It adds unit testbenches of the SEC-DED pair and of the
saturating counter (``make unit``, also in CI), a shared exit link load in the bench's
``test=saturate`` run, and a paragraph in the specification's Result scheduler section
that states the exit link's credit rate and the turn-taking of root and ring exits.

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of ``cf7644b`` with a new build folder, from 18:45 to 20:17 (1 hour 32 minutes). It
built both levels from the RTL, ran the whole sign-off of the partition (21 minutes) and
then of the top (48 minutes), ran every own check and built and read back the hand-off
views, and it ended with exit status 0. For its first 27 minutes ``signoff run --release``
of the partition ran beside it in another clone, and for its last 13 minutes that of the
top (below). The largest process took 15.1 GB.

Two runs came before it. A rehearsal at ``afcc553``, which differs from ``cf7644b`` only in
the bench, the unit testbenches and documents, passed in the same way in 1 hour 36 minutes,
alone on the machine, with the same layouts. A first run at ``cf7644b`` stopped when the
disk filled during the partition's sign-off (``No space left on device``). Old build
folders were removed and the run was started again from an empty build folder.

Sign-off
--------

================  =================================  =================================
Figure            ``lpm_partition``                  ``takahe_lpm``
================  =================================  =================================
Verdict           SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
Setup, hold       +17.6 ps, +2.0 ps                  +45.7 ps, +9.5 ps
Static IR drop    0.55% (3.82 mV)                    0.87% (6.12 mV)
Power, workload   39.5 mW                            388.6 mW
Placed cells      46,283                             56,223
Mutants caught    29 of 30, 18 of 20                 28 of 30, 19 of 20
Coverage          100% lines, 100% branches          99.7% lines, 99.3% branches
================  =================================  =================================

The check lines of each level are in the records Whole sign-off of lpm_partition and
Whole sign-off of takahe_lpm, and the figures in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   clock report: 12 runs (3 levels, 2 modes, 2 corners), 0 failed in each
   PASS  slvt_share_lpm_partition 3.4% of 46283 cells SLVT, at most 32% (LVT 4570, RVT 40151, SLVT 1562
   PASS  slvt_share_takahe_lpm    8.1% of 56223 cells SLVT, at most 32% (LVT 7421, RVT 44265, SLVT 4537
   vt share: 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 179.2 ps from the level's clock pin, at most 600 ps, 7240 s
   PASS  insertion_half_clk     latest sink 207.9 ps from the level's clock pin, at most 700 ps, 260 si
   PASS  partition_skew         worst 21.7 ps (core_clk in partition), at most 80 ps
   PASS  crossing_skew          worst 50.4 ps (core_clk and half_clk) over 1 divided clocks, at most 80
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 119.9 ps from the level's clock pin, at most 600 ps, 7240 s
   PASS  insertion_half_clk     latest sink 132.9 ps from the level's clock pin, at most 700 ps, 260 si
   PASS  partition_skew         worst 20.8 ps (core_clk in partition), at most 80 ps
   PASS  crossing_skew          worst 30.4 ps (core_clk and half_clk) over 1 divided clocks, at most 80
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 515.4 ps from the level's clock pin, at most 600 ps, 8411 s
   PASS  insertion_half_clk     latest sink 564.8 ps from the level's clock pin, at most 700 ps, 106 si
   PASS  insertion_update_clk   latest sink 554.2 ps from the level's clock pin, at most 700 ps, 331 si
   PASS  block_skew_core_clk    22.5 ps over 8411 sinks, at most 100 ps (492.9 ps at u_crossbar.g_buffe
   PASS  block_skew_half_clk    23.8 ps over 106 sinks, at most 100 ps (541.0 ps at u_control.u_slave.w
   PASS  block_skew_update_clk  26.7 ps over 331 sinks, at most 100 ps (527.5 ps at u_clocks.u_update_s
   PASS  crossing_skew          worst 60.2 ps (core_clk and update_clk) over 2 divided clocks, at most 
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 359.2 ps from the level's clock pin, at most 600 ps, 8411 s
   PASS  insertion_half_clk     latest sink 390.8 ps from the level's clock pin, at most 700 ps, 106 si
   PASS  insertion_update_clk   latest sink 370.0 ps from the level's clock pin, at most 700 ps, 331 si
   PASS  block_skew_core_clk    16.7 ps over 8411 sinks, at most 100 ps (342.5 ps at u_crossbar.g_buffe
   PASS  block_skew_half_clk    24.7 ps over 106 sinks, at most 100 ps (366.1 ps at u_control.u_slave.w
   PASS  block_skew_update_clk  9.2 ps over 331 sinks, at most 100 ps (360.8 ps at u_clocks.u_update_sy
   PASS  crossing_skew          worst 33.7 ps (core_clk and half_clk) over 2 divided clocks, at most 80
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 515.4 ps from the level's clock pin, at most 600 ps, 66331 
   PASS  insertion_half_clk     latest sink 564.8 ps from the level's clock pin, at most 700 ps, 2186 s
   PASS  insertion_update_clk   latest sink 554.2 ps from the level's clock pin, at most 700 ps, 331 si
   PASS  partition_skew         worst 21.7 ps (core_clk in u_part5), at most 80 ps
   PASS  block_skew_core_clk    47.8 ps over 66331 sinks, at most 100 ps (467.6 ps at u_part1/u_root_lo
   PASS  block_skew_half_clk    49.0 ps over 2186 sinks, at most 100 ps (515.8 ps at u_part1/u_return.p
   PASS  block_skew_update_clk  26.7 ps over 331 sinks, at most 100 ps (527.5 ps at u_clocks.u_update_s
   PASS  crossing_skew          worst 60.2 ps (core_clk and update_clk) over 10 divided clocks, at most
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 359.2 ps from the level's clock pin, at most 600 ps, 66331 
   PASS  insertion_half_clk     latest sink 390.8 ps from the level's clock pin, at most 700 ps, 2186 s
   PASS  insertion_update_clk   latest sink 370.0 ps from the level's clock pin, at most 700 ps, 331 si
   PASS  partition_skew         worst 20.8 ps (core_clk in u_part0), at most 80 ps
   PASS  block_skew_core_clk    24.8 ps over 66331 sinks, at most 100 ps (334.4 ps at u_part1/u_stage.a
   PASS  block_skew_half_clk    25.3 ps over 2186 sinks, at most 100 ps (365.5 ps at u_part1/u_key_inpu
   PASS  block_skew_update_clk  9.2 ps over 331 sinks, at most 100 ps (360.8 ps at u_clocks.u_update_sy
   PASS  crossing_skew          worst 33.7 ps (core_clk and half_clk) over 10 divided clocks, at most 8
   PASS  parasitics             loaded drivers without parasitics: 0 
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      32 flops with the scan-input check disabled for 32 partition scan input
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraints: n
   PASS  port_budgets           39 port constraint lines of the top, missing here: none, added here: no
   PASS  setup                  worst slack 13.0 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 27.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a variable 
   PASS  multicycle_partition_pipe_inputs 392 pins, setup window 1777.8 ps and hold window 0.0 ps as in
   PASS  multicycle_partition_pipe_outputs 416 pins, setup window 1777.8 ps and hold window 0.0 ps as i
   flat timing: func SS setup worst 13.0 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0 
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      32 flops with the scan-input check disabled for 32 partition scan input
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraints: n
   PASS  port_budgets           39 port constraint lines of the top, missing here: none, added here: no
   PASS  setup                  worst slack 199.5 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 9.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a variable 
   PASS  multicycle_partition_pipe_inputs 392 pins, setup window 1777.8 ps and hold window 0.0 ps as in
   PASS  multicycle_partition_pipe_outputs 416 pins, setup window 1777.8 ps and hold window 0.0 ps as i
   flat timing: func FF setup worst 199.5 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0 
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      0 scan-input checks disabled in this mode, none expected
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraints: n
   PASS  port_budgets           20 port constraint lines of the top, missing here: none, added here: no
   PASS  setup                  worst slack 134.2 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 27.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a variable 
   flat timing: shift SS setup worst 134.2 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0 
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      0 scan-input checks disabled in this mode, none expected
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraints: n
   PASS  port_budgets           20 port constraint lines of the top, missing here: none, added here: no
   PASS  setup                  worst slack 364.6 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 9.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a variable 
   flat timing: shift FF setup worst 364.6 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   phase: nine dividers in phase over 702 comparisons
   xcheck: 2528 core cycles checked, 768 results, no unknown control output
   bench workload: BENCH PASS
   bench latency: BENCH PASS
   bench change: BENCH PASS
   bench saturate: BENCH PASS
   bench errors: BENCH PASS
   bench axi: BENCH PASS
   bench reset_core: BENCH PASS
   bench reset_half: BENCH PASS
   bench reset_update: BENCH PASS
   bench reset_together: BENCH PASS
   bench reset_sweep: BENCH PASS
   bench scan: BENCH PASS
   PASS  utilization            53.6% of the core (cells, taps and macros), target 53% within 3 points
   PASS  slvt_share             5.0% of 44992 cells, at most 32%
   PASS  macros_in_core         5 macros, outside the core: none
   PASS  macro_orientation      memories facing the logic, wrong: none
   PASS  keep_outs              cells in macro halos: 0, rows under 14 um: 0
   PASS  pin_sides              misplaced: none
   PASS  routing_layers         signals up to M6 (limit M6), power pins on M6, wrong: none
   PASS  scan_flops             7495 scan flops, plain flops outside dividers: 0, divider flops swapped
   PASS  chains                 4 chains from scan_in[k] to scan_out[k], broken: none
   PASS  chain_flops            7495 of 7495 scan flops in chains, in none: 0, in two places: 0
   PASS  chain_lengths          4 chains of this level hold 1873 to 1874 flops, spread at most 2
   PASS  chain_ends             divider flops in chains and synchronizer first stages not followed by t
   PASS  lockup_latches         each chain leaves through one DLLx1_ASAP7_75t_R, missing: none
   PASS  scan_enable_tree       7495 loads behind 264 buffers in 3 levels, widest net drives 32, at mos
   floorplan check: 0 failed
   PASS  slvt_share             5.4% of 318051 cells, at most 32%
   PASS  macros_in_core         16 macros, outside the core: none
   PASS  macro_orientation      memories facing the logic, wrong: none
   PASS  keep_outs              cells in macro halos: 0, rows under 14 um: 0
   PASS  pin_sides              misplaced: none
   PASS  routing_layers         signals up to M7 (limit M7), power pins on M9, wrong: none
   PASS  scan_flops             8839 scan flops, plain flops outside dividers: 0, divider flops swapped
   PASS  chains                 36 chains from scan_in[k] to scan_out[k], broken: none
   PASS  chain_flops            8839 of 8839 scan flops in chains, in none: 0, in two places: 0
   PASS  chain_lengths          4 chains of this level hold 2209 to 2210 flops, spread at most 2
   PASS  chain_domains          hops between clock domains without a lockup latch: none, lockup latches
   PASS  chain_ends             divider flops in chains and synchronizer first stages not followed by t
   PASS  scan_enable_tree       8847 loads behind 554 buffers in 10 levels, widest net drives 32, at mo
   PASS  channels               widest channel 11.99 um, at most 12.0 um
   floorplan check: 0 failed
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

Release bars
------------

``signoff run --release`` was run at each level on these layouts, in a second clone at
``cf7644b`` whose build folder held the rehearsal's layouts (byte for byte the same): at the
partition with ``-j 5`` in 27 minutes, at the top with ``-j 7`` in 54 minutes.

.. code-block:: text

   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of ``cf7644b`` with an empty ``HOME`` in 8 minutes 53
seconds, with the unit testbenches, and coverage and mutants at both levels. It passed
again in 8 minutes 18 seconds in a fresh clone of ``9159101``, which adds the records of
this release.
