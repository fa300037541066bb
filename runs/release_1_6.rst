Release 1.6
===========

Release 1.6 mends two faults of the top's RTL, lays the top out again and rebuilds release
1.5's partition, whose RTL did not change. Its RTL and layout scripts are those of commit
``3807b24``. Its release run is of commit ``6cb97f0``, which adds to them the top's
sign-off setting ``patience = 6``, the size item's new text in the open sign-off items, and
documents and records that follow a first run of ``3807b24`` (section First run).

Faults and mends
----------------

A read served before a complete write. The AXI4-Lite slave chose a read over a complete
write only while the write could be issued. While the response of an earlier write waited
for ``axi_bready``, a complete second write could not be issued, and a read that arrived
after it was issued at once, so it returned the register's contents from before the write.
The slave now issues a read that is ordered behind a complete write only after that write
has been served. A read and a write that both wait are still served in turn.

Crossings that changed on the slow clock's own edge. Three core registers of the top that
half- or update-clock logic samples changed on a rising edge of that clock: the control
block's response (``response_valid``, and ``response_rdata`` and ``response_error`` behind
its gate), the update FIFO's shown read pointer, and the top's copy of the core reset,
which changes on edge 4 after the reference edge. In RTL simulation a divided clock rises
one delta after the core registers change, so the half or update register took the new
value on that edge, where the chip takes the old one. Every AXI4-Lite access completed a
half clock earlier in RTL simulation than on the chip, and after a core reset the RTL
opened the AXI4-Lite readies on edge 8 for an even phase and ``upd_ready`` on edge 12 for
phase 1, where the chip opens them on edges 10 and 16. The mends:

- The control block serves an access in a core cycle with ``half_phase`` set, so the
  response changes on the core edge between two half edges. It also clears the response,
  and opens the response data's clock gate for the clear, only in such cycles, so that a
  core reset does not change the response on a half edge either.
- The update FIFO shows its read pointer on every core edge but the update edge.
- The top's clock block gives the control block and the update FIFO views of the core reset
  copy. Each loads the pipeline stage before the copy only on core edges between its
  clock's rising edges, and on every edge in scan mode, so it changes with the copy, or one
  core edge after it where edge 4 is that clock's rising edge.

Counted edge by edge through the RTL, and not simulated against release 1.5's netlist,
the chip's AXI4-Lite timing outside resets stays that of release 1.5, and the update side
judges ``upd_ready`` against a read pointer three core clocks more recent than before.

Tests
-----

The top-level bench now asks for the chip's opening edges after a core reset. It fails on
release 1.5's RTL in ``reset_core``, ``reset_together`` and ``reset_sweep``::

   bench reset_core:        Time: 4572312  Scope: takahe_lpm_tb.finish_bench
   bench reset_together:        Time: 4753464  Scope: takahe_lpm_tb.finish_bench
   bench reset_sweep:        Time: 6089016  Scope: takahe_lpm_tb.finish_bench

Two unit testbenches were added to ``make unit``. ``axi_order`` drives the slave with a
master that pipelines writes behind ``axi_bready`` held low and reads after them, over a
model of the register file, and checks the order of service and every response. On
release 1.5's slave::

   ERROR: tests/unit/top/axi_order_tb.sv:218: read served before write 1, which was complete when the read arrived
   axi_order: read taken on half edge 8 returned 0x00000001 on half edge 14
   ERROR: tests/unit/top/axi_order_tb.sv:425: read of CONTROL after a complete write of 0xa returned 0x00000001

``crossing`` runs the top's clock block with two copies of the control block and of the
update FIFO on one stimulus. One copy gets divided clocks that rise in the same time step
as the core clock, so that every register samples the values from before the edge, as on
the chip; the other gets the top's own divided clocks. It compares every AXI4-Lite output,
``upd_ready`` and the FIFO's head on every core clock, and checks that none of the three
registers above changes on a rising edge of the clock that samples it. On release 1.5's
control block and FIFO (with the reset views left out, which that RTL lacks, in a copy of
the testbench that is not kept)::

   ERROR: ... core edge 83: ports differ: chip ... arready 0 rvalid 0 ..., rtl ... arready 1 rvalid 1 ...
   ERROR: ... core edge 83: instance 0: control response changed on a half rising edge: 000000000 to 200000000
   crossing: 16741 core clocks with the ports differing, 14481 changes on a divided clock's rising edge

The same testbench with core resets in the middle of accesses (``unit/crossing_busy_reset``)
then failed on the first mend, which still cleared the response on any core edge in reset
(``CROSSING FAIL: 52 errors``: the chip copy answered an access that the RTL copy did not),
and passes since the control block clears it only between half edges. Every unit
testbench, the twelve bench runs and the phase and four-state simulations pass.

Release run
-----------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` was run as one command in a fresh
clone of ``6cb97f0`` beside the locked limits, with a new build folder, from 13:24 to 16:36
(3 hours 11 minutes). It built both levels from the RTL, ran the sign-off of the partition and
then of the top, ran every own check of both levels and built and read back the hand-off
views. Both levels are signed off. It ended with make's exit status 2 for the crosstalk
check alone, a listed miss. The machine held at most 23.1 GB in use, sampled every minute,
with nothing else running. Its layouts equal those of the first run (part-12 and top-18)
byte for byte, and the partition's those of release 1.5's part-11.

Layouts
-------

==============================================  ====  ================================================================
Layout                                          File  SHA-256
==============================================  ====  ================================================================
lpm_partition (part-13, equal to part-11)       DEF   3270be61ec240ef30707664f6740a62af34f952e58353ffd8cd84c94ed107304
                                                GDS   1df5a0ef5a3097f310d973ca627529e9aeb44ef8916cf32fe52a37782e8e4f58
takahe_lpm (top-19, equal to top-18)            DEF   35882f025035469e17837312f867e42d0d017a19157ace133e1d4a1dbd9c9ede
                                                GDS   1ef4cc45633feec7bd4d9a1c44661929b6b25c159aa6b4832601fbe36bff8e19
==============================================  ====  ================================================================

Release 1.5 rebuilds from ``e5b1e37``, whose record keeps its layouts' SHA-256.

Sign-off
--------

================  ===============================  ===============================
Figure            ``lpm_partition``                ``takahe_lpm``
================  ===============================  ===============================
Verdict           SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
Setup, hold       +46.2 ps, +3.3 ps                +78.7 ps, +2.8 ps
Die area          18,337 um2 (goal 17,350 to       277,247 um2 (goal at most
                  18,360)                          280,000)
Static IR drop    0.27% (1.92 mV)                  0.65% (4.54 mV)
Power, workload   18.12 mW (goal 18.24)            190.82 mW (goal 191.4)
Placed cells      42,285                           56,695
Mutants caught    29 of 30, 19 of 20               26 of 30, 19 of 20
================  ===============================  ===============================

The check lines are in the records Whole sign-off of lpm_partition and of takahe_lpm, and
the figures in ``runs/signoff.csv``. Both lock checks compared the locked limits (3 of 3
items each). The block holds 8 x 42,285 + 56,695 = 394,975 cells as placed, against the
requirements' 185,000; it synthesizes to 284,114 (``all_levels_cells``).

.. code-block:: text

   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS takahe_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off ran from 13:45 to 14:41 and the top's from 14:41 to 16:05. The
constraint audit of the top's functional SS session, which the clocks, sdc, constrained and
exceptions checks read, ended within 2,486 seconds of the top's start.

Release bars
------------

``signoff run --release`` was run on each level after the release run, from a fresh clone
of ``ea6ea2e`` (the release run's records) on the release build, each with an output folder
of its own: the partition's (``-j 6``) from 16:43 to 17:25 beside ``make ci``, with the DRC
deck on 40 of the die's 198 windows and the recorded figures compared (``record``), and
the top's (``-j 6``) from 17:05 to 18:39, with the DRC deck on 559 of the die's 2,793
windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2326 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 5654 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS takahe_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

First run
---------

The same command in a fresh clone of ``3807b24``, outside the locked limits' folder, with a
new build folder, ran from 07:37 to 12:21 (4 hours 43 minutes) on a machine that ran the
partition's sign-off in 64 minutes. It built the same layouts (part-12 and top-18), signed
off the partition (27 checks, lock not applicable) and ran every own check with the results
above. The top's sign-off failed: the clocks, sdc, constrained and exceptions checks failed
without a finding, because the constraint audit of the functional SS session, on one thread,
had not finished at its one-hour time-out; its 24 other checks passed.

.. code-block:: text

   SIGNOFF FAIL takahe_lpm (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ERROR sdc          0 of 1 items passed, 4974 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The configuration then set ``patience = 6``, which doubles every time-out (commit
``a75a268``). ``signoff run -j 4 signoff/takahe_lpm.toml --only
sdc,exceptions,clocks,constrained`` with its own output folder, on that run's build, passed
the four checks (3,910 seconds), before the release run passed the whole sign-off.

Own checks
----------

The own checks of the release run (``make own_checks``) all passed but the crosstalk check,
with the same lines as in the first run.
Lines of the run's log, the clock report's at SS over the flat block and the crosstalk
check's summary lines:

.. code-block:: text

   PASS  slvt_share_lpm_partition 17.6% of 42285 cells SLVT, at most 32%
   PASS  slvt_share_takahe_lpm    16.2% of 56695 cells SLVT, at most 32%
   PASS  insertion_core_clk     latest sink 507.8 ps from the level's clock pin, at most 600 ps, 66334 sinks
   PASS  insertion_half_clk     latest sink 513.3 ps from the level's clock pin, at most 700 ps, 2186 sinks
   PASS  partition_skew         worst 70.3 ps (core_clk in u_part3), at most 80 ps
   PASS  block_skew_core_clk    71.9 ps over 66334 sinks, at most 100 ps
   PASS  crossing_skew          worst 49.5 ps (core_clk and u_part3_half_clk) over 10 divided clocks, at most 80 ps
   PASS  partition_pin_skew     1.5 ps over 8 core_clk pins (309.9 to 311.5 ps), at most 20 ps
   PASS  partition_balance      copies' registers -1.8 ps from the top's 481.0 ps on average (-2.3 to -0.8 ps by copy), at most 15 ps
   flat timing: func SS setup worst 59.9 TNS 0.0, hold worst 13.1 TNS 0.0, 0 failed
   flat timing: func FF setup worst 209.0 TNS 0.0, hold worst 5.2 TNS 0.0, 0 failed
   flat timing: shift SS setup worst 135.7 TNS 0.0, hold worst 13.1 TNS 0.0, 0 failed
   flat timing: shift FF setup worst 396.6 TNS 0.0, hold worst 5.2 TNS 0.0, 0 failed
   crosstalk: lpm_partition func SS setup worst -26.44 ps with coupling, 43.91 ps without, 1 failed
   crosstalk: lpm_partition func FF hold worst -48.69 ps with coupling, -0.65 ps without, 1 failed
   crosstalk: takahe_lpm func SS setup worst -145.19 ps with coupling, 59.91 ps without, 1 failed
   crosstalk: takahe_lpm func FF hold worst -30.63 ps with coupling, 5.17 ps without, 1 failed
   crosstalk: flat func SS setup worst -166.02 ps with coupling, 59.91 ps without, 1 failed
   crosstalk: flat func FF hold worst -48.71 ps with coupling, 5.17 ps without, 1 failed
   scan shift: all 4 chains pass
   scan shift: all 36 chains pass
   PHASE PASS
   XCHECK PASS
   bench workload: BENCH PASS          (and the other eleven runs)
   PASS  utilization            55.20% of the core (cells, taps and macros), band 53% to 56%
   PASS  channels               widest channel 12.000 um (12000 database units, u_part0 west), at most 12.0 um, 8 partitions
   hold classes: 446 hold cells, within the goal of 800
   lpm_partition: read-back sections 12
   takahe_lpm: read-back sections 13

The crosstalk figures are in the run record Crosstalk, section Release 1.6. ``make
takahe_lpm/link_hold_cells``, which ``make signoff`` does not run, was run on the release
build after the release run::

   top link hold: 554 hold cells, within the goal of 730

``make ci`` passed from a fresh clone of ``ea6ea2e``, the commit with the release run's
records, with an empty ``HOME`` in 1,362 seconds, after the release run, with the lock,
design, bench, coverage and mutant checks of both levels (lock 3 of 3 items at each), the
model tests, the unit testbenches, the partition through placement, its equivalence to the
RTL, early sign-off of both levels and the floorplan and scan check. It passed before from
a fresh clone of ``3807b24`` in 1,995 seconds, beside the first run. An earlier pass from
a clone outside the locked limits' folder (1,685 seconds) compared no lock and is not
counted.

Before and after
----------------

Release 1.5's figures are those of its release run (part-11 and top-17), release 1.6's
those of the release run (part-13 and top-19), whose layouts and figures equal the first
run's.

=============================================  =====================  =====================
Figure                                         Release 1.5            Release 1.6
=============================================  =====================  =====================
Top placed cells                               55,316                 56,695
Top hold cells                                 497                    554
Top inserted cells                             22,517                 23,860
SLVT share, top                                25.3%                  16.2%
Top wire length (sign-off)                     1,251,907 um           1,279,561 um
Top global route overflow                      0                      0
Block power                                    190.983 mW             190.818 mW
Partition power (new bench workload)           18.131 mW              18.116 mW
Bench acceptance, workload                     81.9%                  82.4%
Sign-off setup and hold, top                   +78.2 / +2.9 ps        +78.7 / +2.8 ps
Flat setup, SS / flat hold, FF                 +61.1 / +5.3 ps        +59.9 / +5.2 ps
Crosstalk setup at SS, top / flat              -161.4 / -213.5 ps     -145.2 / -166.0 ps
Crosstalk hold at FF, top / flat               -35.0 / -48.7 ps       -30.6 / -48.7 ps
Core clock insertion, flat SS                  530.9 ps               507.8 ps
Skew across the block (core)                   73.9 ps                71.9 ps
Clock pin skew among partitions, SS            3.6 ps                 1.5 ps
Partitions' registers against the top's, SS    -11.0 ps (flat)        -1.8 ps (flat)
Static IR drop, top                            0.41%                  0.65%
=============================================  =====================  =====================

The partition's layout is unchanged, so its power and the bench acceptance moved with the
bench workload's activity under the changed top RTL; which change moved them was not read.
The top's IR drop rose from 0.41% to 0.65% of the rail, within its 2%; its cause
was not read.

Not run or unchecked
--------------------

- No gate-level simulation compared release 1.5's netlist with release 1.6's at the
  AXI4-Lite ports; the chip's timing outside resets was counted through the RTL.
- The crossing testbench's chip copy has no skew and no setup or hold times, and it covers
  the control block, the update FIFO and the reset views only. No other crossing from the
  core clock into the top's half- or update-clock logic was found by reading the top's RTL.
- A response that the control block served before a core reset reached it can still reach
  the master for one half clock, in RTL simulation and on the chip alike.
- In every sign-off run of this release the DRC deck ran on a drawn share of the die's
  windows, the same in each: 40 of the partition's 198 and 559 of the top's 2,793.
