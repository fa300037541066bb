Release 1.2
===========

Release 1.2 is commit ``32011f5``. It changes how ``ERR_CAPTURE`` chooses the error that
it holds, by an ECO on release 1.1's routed top (run record ECO of the error capture). The
run below first rebuilt release 1.1's layouts byte for byte from the RTL, as part-08 and
top-13, then made the ECO as top-14. The release also states in the specification's
Resets section the edge on which each port opens after each reset, and tests it in the
bench (partition mutant 102), and adds a unit testbench of the stage's slot release (top
mutant 98).

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of ``32011f5`` with a new build folder, from 01:32 to 04:08 (2 hours 36 minutes). It built both levels from the RTL,
made the ECO, ran the whole sign-off of the partition, of the released top and of the
changed top, one after the other, ran every own check of both tops and built and read
back the hand-off views, and it ended with exit status 0. The machine held at most 27.4 GB in use, sampled every 30 seconds.

A first run at ``fc6004c`` signed off the two tops side by side. The two took the
machine's whole memory 37 minutes in, and the kernel stopped the released top's
sign-off (``Out of memory: Killed process``). ``32011f5`` signs them off one after the other and
differs from ``fc6004c`` in nothing else. The run was stopped, and the one above started
from an empty build folder.

Layouts
-------

SHA-256 of each level's DEF and GDS, so that a later rebuild can be compared without the
build folder:

==============================================  ====  ================================================================
Layout                                          File  SHA-256
==============================================  ====  ================================================================
lpm_partition, release 1.1 rebuilt (part-08)    DEF   37a0883c5b8033a2deb02539debad7eed2848019dfc028e15df05d40d29e530b
                                                GDS   ddf6b6ab0058d874d9b857ff9be97b06e0ab497443a00239ad041631b7088f40
takahe_lpm, release 1.1 rebuilt (top-13)        DEF   12ddfcb6cb437721b4ca347a6b47322538526b32cdd93cef542e9155daeb0127
                                                GDS   9a9b19789454a162e18992314de57610293ca6db9ea9193a56914854d0ec380a
takahe_lpm after the ECO (top-14)               DEF   8c9e4e4addf1288a8934579d09a6228ed1792363f62f86a0fb95b2a01ba87c95
                                                GDS   c03ccd958c4936fb1dbf00220a43729fc2cfd1859d79a14747d934e836c81f12
==============================================  ====  ================================================================

The partition's and the released top's files are those of release 1.1 (part-07 and
top-12). The partition's hand-off views are byte for byte those that release 1.1's
scripts write from the same database, which was checked by writing them with the scripts
of ``21b9904`` into a scratch folder.

Sign-off
--------

================  ===============================  ===============================  ===============================
Figure            ``lpm_partition``                ``takahe_lpm``                   ``takahe_lpm_eco``
================  ===============================  ===============================  ===============================
Verdict           SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks
Setup, hold       +17.6 ps, +2.0 ps                +45.7 ps, +9.5 ps                +37.8 ps, +9.4 ps
Static IR drop    0.55% (3.82 mV)                  0.87% (6.12 mV)                  0.87% (6.12 mV)
Power, workload   39.5 mW                          388.6 mW                         388.7 mW
Placed cells      46,283                           56,223                           56,570
Mutants caught    29 of 30, 19 of 20               28 of 30, 19 of 20               28 of 30, 19 of 20
Coverage          100% lines, 100% branches        99.7% lines, 99.3% branches      99.7% lines, 99.3% branches
================  ===============================  ===============================  ===============================

The check lines of each configuration are in the records Whole sign-off of lpm_partition,
of takahe_lpm and of takahe_lpm_eco, and the figures in ``runs/signoff.csv``, where the
run added the rows of ``takahe_lpm_eco``. The changed top's frozen check counted 576 cells
added, 229 removed, none resized or moved and 1,443 nets routed again, within the goals of
its configuration.

.. code-block:: text

   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS takahe_lpm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks
----------

The own checks of the released layouts (part-08 and top-13) gave the figures of release
1.1, line for line. Those of the changed top (``make eco/checks``) ended as follows, with
the partition's final netlist and parasitics and the patched RTL and bench:

.. code-block:: text

   PASS  slvt_share_lpm_partition 3.4% of 46283 cells SLVT, at most 32% (LVT 4570, RVT 40151, SLVT
   PASS  slvt_share_takahe_lpm    8.1% of 56570 cells SLVT, at most 32% (LVT 7518, RVT 44451, SLVT
   vt share: 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 179.2 ps from the level's clock pin, at most 600 ps, 72
   PASS  insertion_half_clk     latest sink 207.9 ps from the level's clock pin, at most 700 ps, 26
   PASS  partition_skew         worst 21.7 ps (core_clk in partition), at most 80 ps
   PASS  crossing_skew          worst 50.4 ps (core_clk and half_clk) over 1 divided clocks, at mos
   clock report: lpm_partition func SS, 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 119.9 ps from the level's clock pin, at most 600 ps, 72
   PASS  insertion_half_clk     latest sink 132.9 ps from the level's clock pin, at most 700 ps, 26
   PASS  partition_skew         worst 20.8 ps (core_clk in partition), at most 80 ps
   PASS  crossing_skew          worst 30.4 ps (core_clk and half_clk) over 1 divided clocks, at mos
   clock report: lpm_partition func FF, 0 failed
   clock report: lpm_partition shift SS, 0 failed
   clock report: lpm_partition shift FF, 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 515.6 ps from the level's clock pin, at most 600 ps, 84
   PASS  insertion_half_clk     latest sink 565.4 ps from the level's clock pin, at most 700 ps, 10
   PASS  insertion_update_clk   latest sink 554.5 ps from the level's clock pin, at most 700 ps, 33
   PASS  block_skew_core_clk    22.5 ps over 8412 sinks, at most 100 ps (493.1 ps at u_crossbar.g_b
   PASS  block_skew_half_clk    23.7 ps over 106 sinks, at most 100 ps (541.7 ps at u_control.u_sla
   PASS  block_skew_update_clk  26.8 ps over 331 sinks, at most 100 ps (527.7 ps at u_clocks.u_upda
   PASS  crossing_skew          worst 60.2 ps (core_clk and update_clk) over 2 divided clocks, at m
   clock report: takahe_lpm func SS, 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 359.4 ps from the level's clock pin, at most 600 ps, 84
   PASS  insertion_half_clk     latest sink 391.3 ps from the level's clock pin, at most 700 ps, 10
   PASS  insertion_update_clk   latest sink 370.2 ps from the level's clock pin, at most 700 ps, 33
   PASS  block_skew_core_clk    16.7 ps over 8412 sinks, at most 100 ps (342.7 ps at u_crossbar.g_b
   PASS  block_skew_half_clk    24.6 ps over 106 sinks, at most 100 ps (366.6 ps at u_control.u_sla
   PASS  block_skew_update_clk  9.2 ps over 331 sinks, at most 100 ps (361.0 ps at u_clocks.u_updat
   PASS  crossing_skew          worst 33.9 ps (core_clk and half_clk) over 2 divided clocks, at mos
   clock report: takahe_lpm func FF, 0 failed
   clock report: takahe_lpm shift SS, 0 failed
   clock report: takahe_lpm shift FF, 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 515.6 ps from the level's clock pin, at most 600 ps, 66
   PASS  insertion_half_clk     latest sink 565.4 ps from the level's clock pin, at most 700 ps, 21
   PASS  insertion_update_clk   latest sink 554.5 ps from the level's clock pin, at most 700 ps, 33
   PASS  partition_skew         worst 21.7 ps (core_clk in u_part4), at most 80 ps
   PASS  block_skew_core_clk    47.8 ps over 66332 sinks, at most 100 ps (467.9 ps at u_part1/u_roo
   PASS  block_skew_half_clk    49.4 ps over 2186 sinks, at most 100 ps (516.0 ps at u_part1/u_retu
   PASS  block_skew_update_clk  26.8 ps over 331 sinks, at most 100 ps (527.7 ps at u_clocks.u_upda
   PASS  crossing_skew          worst 60.2 ps (core_clk and update_clk) over 10 divided clocks, at
   clock report: flat func SS, 0 failed
   PASS  sink_clocks            sinks with no clock or several: 0 , on a falling edge: 0
   PASS  insertion_core_clk     latest sink 359.4 ps from the level's clock pin, at most 600 ps, 66
   PASS  insertion_half_clk     latest sink 391.3 ps from the level's clock pin, at most 700 ps, 21
   PASS  insertion_update_clk   latest sink 370.2 ps from the level's clock pin, at most 700 ps, 33
   PASS  partition_skew         worst 20.8 ps (core_clk in u_part0), at most 80 ps
   PASS  block_skew_core_clk    24.9 ps over 66332 sinks, at most 100 ps (334.6 ps at u_part1/u_sta
   PASS  block_skew_half_clk    25.6 ps over 2186 sinks, at most 100 ps (365.7 ps at u_part1/u_key_
   PASS  block_skew_update_clk  9.2 ps over 331 sinks, at most 100 ps (361.0 ps at u_clocks.u_updat
   PASS  crossing_skew          worst 33.9 ps (core_clk and half_clk) over 10 divided clocks, at mo
   clock report: flat func FF, 0 failed
   clock report: flat shift SS, 0 failed
   clock report: flat shift FF, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      32 flops with the scan-input check disabled for 32 partition scan i
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraint
   PASS  port_budgets           39 port constraint lines of the top, missing here: none, added here
   PASS  setup                  worst slack 13.0 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 27.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a varia
   PASS  multicycle_partition_pipe_inputs 392 pins, setup window 1777.8 ps and hold window 0.0 ps a
   PASS  multicycle_partition_pipe_outputs 416 pins, setup window 1777.8 ps and hold window 0.0 ps
   flat timing: func SS setup worst 13.0 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      32 flops with the scan-input check disabled for 32 partition scan i
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraint
   PASS  port_budgets           39 port constraint lines of the top, missing here: none, added here
   PASS  setup                  worst slack 199.8 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 9.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a varia
   PASS  multicycle_partition_pipe_inputs 392 pins, setup window 1777.8 ps and hold window 0.0 ps a
   PASS  multicycle_partition_pipe_outputs 416 pins, setup window 1777.8 ps and hold window 0.0 ps
   flat timing: func FF setup worst 199.8 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      0 scan-input checks disabled in this mode, none expected
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraint
   PASS  port_budgets           20 port constraint lines of the top, missing here: none, added here
   PASS  setup                  worst slack 134.3 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 27.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a varia
   flat timing: shift SS setup worst 134.3 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed
   PASS  parasitics             loaded drivers without parasitics: 0
   PASS  constraints            check_setup findings: none, unloaded inputs left out: 32
   PASS  scan_input_checks      0 scan-input checks disabled in this mode, none expected
   PASS  crossings_kept         clock groups and setup false paths between clocks in the constraint
   PASS  port_budgets           20 port constraint lines of the top, missing here: none, added here
   PASS  setup                  worst slack 364.6 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 9.1 ps, TNS 0.0 ps, failing endpoints 0
   PASS  multicycle_parsed      multicycle paths whose pins and multiplier are not named by a varia
   flat timing: shift FF setup worst 364.6 TNS 0.0, hold worst 9.1 TNS 0.0, 0 failed
   scan shift: chain 34 length 2211, expected 2211, 256 bits compared, 0 mismatches: pass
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
   PASS  slvt_share             5.5% of 318563 cells, at most 32%
   PASS  macros_in_core         16 macros, outside the core: none
   PASS  macro_orientation      memories facing the logic, wrong: none
   PASS  keep_outs              cells in macro halos: 0, rows under 14 um: 0
   PASS  pin_sides              misplaced: none
   PASS  routing_layers         signals up to M7 (limit M7), power pins on M9, wrong: none
   PASS  scan_flops             8840 scan flops, plain flops outside dividers: 0, divider flops swa
   PASS  chains                 36 chains from scan_in[k] to scan_out[k], broken: none
   PASS  chain_flops            8840 of 8840 scan flops in chains, in none: 0, in two places: 0
   PASS  chain_lengths          4 chains of this level hold 2209 to 2211 flops, spread at most 2
   PASS  chain_domains          hops between clock domains without a lockup latch: none, lockup lat
   PASS  chain_ends             divider flops in chains and synchronizer first stages not followed
   PASS  scan_enable_tree       8848 loads behind 554 buffers in 10 levels, widest net drives 32, a
   PASS  channels               widest channel 11.99 um, at most 12.0 um
   floorplan check: 0 failed
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

The hand-off views of the partition are those of release 1.1, and the top's come from the
changed database:

.. code-block:: text

   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of ``32011f5`` with an empty ``HOME`` in 9 minutes
57 seconds (597 s for ``make ci``), with the design, bench, coverage and mutant checks of
the ECO's configuration on the patched RTL and bench (``bench_eco``, 597 s), beside those
of both levels. At ``fc6004c`` it passed in 9 minutes 19 seconds, and at ``bea3de0``, which
adds the records of this release, in 12 minutes 26 seconds, beside a sign-off run of the
release bars on the changed top.
