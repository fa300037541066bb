========================
Takahe-LPM design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was then fixed as the table states. Rows
R1 to R19 are the findings of that review. Rows S1 to S4 are cases from a
second review of the plan, found by reading it, and the fix of each is in the
Takahe-LPM specification or the Takahe-LPM interface.

The last column names the unit testbench (under ``tests/unit``), the model
test (under ``model``), the top-level bench run (``test=NAME``), the cycle
model report or the project's own script that covers each row. The 27 model
tests, all twelve bench runs and every unit testbench pass, and the cycle
model report meets its limits. Entries marked planned are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stage buffer of 3 x lanes (12 entries) against a credit loop of four
       clocks and a clock of bank wait. A hop needs about 13.5 entries before
       the injection reserve, so injection starves and acceptance falls below
       90%.
     - serious
     - 8 x lanes slots, each able to hold a lookup in any state, with at
       most 3 x lanes ring credits outstanding to the west stage. Both
       sizes were set with an earlier version of the cycle model. The
       current model, which follows the RTL, gives 81.9% on the bench
       workload at these sizes and more with more slots (Takahe-LPM
       specification, section Stage slots and credits).
     - Cycle model report (stage slots against acceptance at 3, 4 and 5
       lanes, and the ring credit window at 3 lanes), the stage unit bench
       (saturated rate) and ``test=workload`` (``FIGURE accept_pct``)
   * - R2
     - An epoch bit taken from the root entry never lets a fence complete
       while other blocks keep old lookups flowing. An epoch flipped by every
       root write returns to its old value after two writes, and a fence
       completes while a lookup still reads unlinked nodes.
     - serious
     - One global epoch flipped only by a fence and carried on the root-write
       pipelines. Lookups in flight are counted per epoch value, and a fence
       completes when the old count is zero. The next fence waits.
     - ``test=change``, every result checked against the routes live for its
       block, with three fences under steady traffic
   * - R3
     - Default route plus 10,000 /24 routes with random keys. Nearly every
       lookup reads one result word, a bank serves one read per clock, and
       acceptance falls to about 25%.
     - serious
     - Replicated result region. Results of routes that end at the root are
       written into all eight banks and read from any bank. The bench states
       its key mix.
     - Cycle model report and ``test=workload`` on the bench workload, whose
       keys are 10% default-only (``bench.keys.hex``)
   * - R4
     - A 14-bit result base does not fit the child field used for /32
       results at the last level, so only pointers up to 1023 can be reached.
     - serious
     - /32 results follow the node's internal results from the one result
       base.
     - Model tests of six-level and last-level walks. The bench route set
       holds /32 routes at pointers above 1023 and a node with /28 to /31 and
       /32 routes. In ``test=workload`` 3,210 of the 4,096 keys read a
       pointer above 1023, and ``test=latency`` reads six levels
   * - R5
     - Two results for one pipe read on the same clock from two result banks
       meet on that pipe's single return link, and one is lost.
     - serious
     - The result scheduler grants at most one result per origin pipe per
       clock. Exits wait in queues at the top with credits to the partitions.
     - Result table unit bench with its one-result-per-pipe assertion, and
       the bench's check in every run that each result answers a key in
       flight and every key gets its result
   * - R6
     - A half reset alone in mid-traffic clears one side of the return FIFO
       and the in-flight count, so stale results are delivered again and new
       keys are accepted over the limit. A core reset alone leaves the half
       side stuck.
     - serious
     - Either reset clears both sides of every core-half FIFO. The in-flight
       count is kept in the core domain. After a half reset alone, returning
       results are dropped and key ready stays low until the count is zero.
     - ``test=reset_core``, ``test=reset_half``, ``test=reset_update``,
       ``test=reset_together`` and ``test=reset_sweep`` (each reset started
       in each core cycle of an update period), the partition unit bench and
       the top unit bench (ports closed in reset)
   * - R7
     - ``scan_mode`` falls just before a core edge. A runt pulse at the root
       mux toggles the near divider and not the far one, and nothing brings
       them back into phase.
     - serious
     - ``scan_mode`` changes only with both clocks stopped low, and a core
       reset follows every exit from scan mode, during which the dividers
       load their phase again.
     - Divider phase simulation (``tests/phase``), which compares all nine
       dividers every core cycle through reset, scan shift and the core
       reset after it, ``test=scan`` and the top unit bench
   * - R8
     - Top registers balanced to the partition clock pins arrive 150 to 200
       ps ahead of the partition registers, against 100 ps of allowed skew.
     - serious
     - Top registers balanced to the partition registers. About 200 ps inside
       a partition and at most about 380 ps from the top pin to the
       partition pins, with the trunk on M6 and M7.
     - Clock report (``scripts/clock_report.tcl``) on both levels and flat,
       against 80, 100 and 80 ps of skew and 600 and 700 ps of insertion
   * - R9
     - Writing every arrival into the stage buffer before it bids adds a
       clock per level, and the latency reaches 50 to 51 core clocks against
       48.
     - serious
     - Arrivals bid from their input registers, and only losers wait in
       their slots. The return is counted as five clocks, and the total is
       about 45.
     - ``test=latency`` (``FIGURE key_to_result_cycles``, 42), the cycle
       model report (42) and the stage unit bench (four clocks through an
       idle stage)
   * - R10
     - An outline of 84 x 134 um cannot reach 53% with 3,160 um\ :sup:`2` of
       macros and about 4,600 scan flops unless the other cells are smaller
       than any two-input gate.
     - minor
     - Utilization counts standard cells, taps and macros over the core. The
       outline is about 87 x 139 um and is set again from the first
       synthesis.
     - Floorplan check on the placed partition (53.1% at three lanes)
   * - R11
     - A die of 400 x 495 um leaves edge channels of 13 to 14 um, over the
       12 um limit.
     - minor
     - Die derived from the partitions and 12 um channels, about 408 x 503
       um.
     - Floorplan check of the top (channel widths)
   * - R12
     - AXI table read-back has no path out of the partitions, because the
       table link carries writes only.
     - minor
     - The table link carries read requests, with read data back on the
       south edge. A read takes a bank cycle like a write.
     - ``test=axi`` and the top unit bench, reading back node, root and
       result words after writing them
   * - R13
     - A root parity error has no defined action. A flipped stage field
       sends every key of the block to another subtrie and returns a wrong
       result with good status.
     - minor
     - A root parity error ends the lookup at the root with error status,
       and is counted and captured.
     - ``test=errors``, the partition unit bench (root parity errors) and the
       top unit bench (error injection on the next write of each kind)
   * - R14
     - Slots freed at the bank grant let every stage fill with lookups that
       wait for the next stage, and the ring locks up with 160 lookups in
       flight, under the limit of 256.
     - serious
     - A lookup holds its slot until it leaves east or enters the exit
       queue. Credits count slots, freed slots go to the ring first, and an
       injection leaves ``RING_LANES`` slots unassigned.
     - ``test=saturate`` with a no-progress check per pipe, the cycle model
       report (saturated runs at 3, 4 and 5 lanes, with the key FIFO, bid
       queue, crossbar input and top exit queue full and no watchdog trip)
       and
       the stage unit bench, which accounts for every slot each clock
   * - R15
     - Four banks evaluate at most four lookups per clock and nothing
       queues them, so at five lanes the fifth lane never carries a lookup.
     - minor
     - Evaluated lookups wait in an output queue that every lane draws from.
     - Cycle model report and stage unit bench, lane use at 3, 4 and 5
       lanes
   * - R16
     - Adding 10.0.0.0/7 or 0.0.0.0/0 changes 2 or 256 root entries on
       different edges, so one root write cannot make it live at once.
     - minor
     - The specification states that a change goes live one /8 block at a
       time, each by one root write.
     - ``test=change``, which adds a /7 and a /0 under traffic and checks
       each /8 block against the routes live for it
   * - R17
     - All level-*k* nodes of one subtrie share one stage's 1,024 words, so
       1,100 /24 routes under one /8 cannot be stored while 7,000 words are
       free elsewhere.
     - minor
     - The specification states the capacity. The update software rejects
       a change that does not fit, and the bench route set fits.
     - Model test ``test_over_full_subtrie_is_rejected`` (1,100 /24 routes
       under 10.0.0.0/8 are rejected, and a change that fits is taken)
   * - R18
     - Level *k* placed at stage (*s* + *k*) mod 8 with levels counted from
       1 puts the first node one stage late.
     - minor
     - Levels are counted from 0 at the first node.
     - Model test that the latency keys read six levels, and
       ``test=latency`` against the model's results
   * - R19
     - Keys under one /8 all read that subtrie's level-0 node, which can be
       read once per clock, so they cannot exceed one lookup per clock.
     - minor
     - None. A bank gives one node per read, and combining reads would need
       a second evaluator per bank. The specification states the limit, and
       the bench key mix spreads over many /8 blocks.
     - Cycle model report, keys under one /8 block (25.1% accepted)
   * - S1
     - No phase of the half or update clock crosses the top's boundary. A
       neighbour whose divider starts one core clock away captures AXI,
       pipe and update transfers a core cycle early, while the constraints
       assume aligned clocks.
     - serious
     - Input ``clk_phase[1:0]``, the neighbours' core/4 count timed to the
       core clock. The top's dividers copy it during core reset and send the
       phase to every partition, so all clocks follow the neighbours.
     - Divider phase simulation (``tests/phase``) and the top unit bench,
       which check all nine dividers against ``clk_phase``, and every bench
       run, whose neighbours follow ``clk_phase``
   * - S2
     - At four lanes a stage credits 32 slots, but only the buffer can hold
       lookups that wait for a bank. With all ring traffic for one bank, 26
       waiting lookups meet 24 entries and two are lost, and the next fence
       hangs.
     - serious
     - Every credited slot can hold a lookup that waits for any bank, so the
       space for waiting lookups equals the credits.
     - Cycle model report (all traffic through one bank, no lookup lost) and
       the stage unit bench with all traffic on one bank and both outputs
       stalled
   * - S3
     - Steady ring traffic into one busy bank keeps the free slots of the
       next stage below the injection reserve. A bid for an idle bank there
       is never injected, the bids behind it wait, and no fence completes.
     - serious
     - A bid that has waited 64 core clocks holds back every younger
       injection until it is injected, so the ring drains and frees the
       reserve.
     - ``test=saturate`` (seven pipes on one block, per-pipe progress), the
       cycle model report (per-pipe results with and without the hold) and
       the crossbar unit bench, which bounds the wait of a starved head
   * - S4
     - A fence completes on a zero count before its flip reaches the
       partitions. A key then reads the old root under the old epoch, and
       the next node write reuses a node that the key still reads.
     - serious
     - Each partition counts its own lookups per epoch and reports
       ``epoch_empty``. The fence tests those reports only after the flip
       has reached every partition and the reports sent after it have
       arrived.
     - Top unit bench (a root read just as the flip lands holds the fence,
       and the fence waits for every partition) and ``test=change``

Review of the clock gating change
=================================

Release 1.3 changes the clocking: core-clock register groups and the SRAMs'
clock pins are gated, and the partition's chains pass between the core and
half trees through lockup latches. Rows G1 and G2 were found in the plan of
the change before any RTL was written. Rows C1 to C5 come from a review of
the changed specification by a reviewer who had no part in it and had only
the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A gate on the half clock whose enable holds the core-clocked half
       reset. The reset is released on core edge E, which is also a half
       edge. In RTL simulation the divider register raises ``half_clk`` in
       the same update as the reset, so the gate's latch still holds the
       reset's enable while the registers behind it see the reset gone and,
       with no hold multiplexer, load their raw input: the key FIFO's write
       pointer steps with no push, and a stale key returns with a tag never
       sent. The chip clears the pointer.
     - serious
     - Only core-clock registers and SRAMs are gated. Half-clock and
       update-clock registers stay ungated, so no gate takes its enable and
       its data on different sides of the divided clock's race.
     - The clock gate unit testbench (``make unit``: enable, data and a
       reset release change on the gated edge, in the simulator and in a
       Verilator build, and both fail on a gate that races) and the bench's
       reset runs on the gated RTL
   * - G2
     - The rule of a bare AND gate (enable stable while the clock is high)
       fails every enable launched at edge E, which changes inside the high
       phase. The kit's gate latches its enable at the rising edge instead,
       and the enable then reaches the gate *d*\ :sub:`g` earlier than the
       register's input did.
     - serious
     - The enable has a setup and a hold check against the rising edge at
       the gate, and its budget is 888.9 ps less *d*\ :sub:`g`, the skew,
       25 ps and the gate's setup (specification, section Clock gating).
     - The sign-off's gating slack at every corner in both modes, and the
       clock report's gate arrivals
   * - C1
     - The counters and the error capture sit behind gates whose enables
       the specification gave as "a step, or its clear" with no reset. Held
       in the half reset with the pipes idle, a counter would keep its
       count.
     - serious
     - The counters' clear is the half reset's core copy or a write of
       ``CONTROL`` bit 8, and it is in each gate's enable, so the RTL
       clears them. The specification now names the resets in those
       enables and defines the control reset.
     - ``test=reset_half`` on the gated RTL, which reads ``FENCE_COUNT``
       after each half reset against the fences sent since
   * - C2
     - The outgoing bid and exit link data, the return link's receiving
       register and ``tbl_rdata`` were gated, against the rule that link
       registers stay free. The return register's enable would come from
       the ``ret_valid`` port, with 888.9 - 600 - 25 - 100 - *d*\ :sub:`g`
       ps for the port buffer, the wire and the gate.
     - minor
     - Every link register at both ends of each link stays ungated, the
       engine's table port and read data among them, so no enable comes
       from a port.
     - The gated groups of the specification, and the sign-off's gating
       slack
   * - C3
     - The enable budget gave no figure for *d*\ :sub:`g`, and gates of
       over 100 flops need a buffer level behind them, which adds to it.
     - minor
     - *d*\ :sub:`g` is what the built tree gives. The clock report lists
       each gate's arrival, and the sign-off's gating slack judges every
       enable.
     - The clock report and the sign-off's slack check
   * - C4
     - The budget of 200 ps from a partition clock pin to its registers did
       not say where a register gate's delay goes, and the crossing skew
       had about 20 ps in hand.
     - minor
     - The tree builder balances the registers behind gates with the rest,
       and gates sit at the leaf level, so a gate's delay is inside the
       budget. Insertion and skew are measured at every register, gated or
       not.
     - The clock report (insertion, partition and block skew, crossing
       skew) of the release run
   * - C5
     - With ``test_enable`` tied to ``scan_en`` the SRAMs take every scan
       edge, with enables, addresses and data from shifting registers, so
       shifting can write any table word. The specification implied that
       the tables survive.
     - minor
     - As in earlier releases, which clocked the SRAMs on every edge, the
       tables do not survive a scan session. The specification now says to
       load them again after it.
     - Specification, section Modes and scan

Review of the area recovery
===========================

Release 1.4 sets the partition's outline again and budgets the link hold as
pairs, on release 1.3's RTL and bench. Rows A1 to A9 are the findings of the
review of that plan. Where a row's premise did not hold when it was measured,
the row says so and names the measurement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - All 519 link input hold cells of release 1.3 have their worst scene in
       scan shift, and the shift mode's mean clock arrival was taken to be
       early, because the half registers skip the divider in that mode.
     - serious
     - Measured, the two modes' means agree within 0.3 ps at SS and FF, since
       the half registers are 260 of 7,501, and in shift they already meet the
       core registers' mean (7 ps early at SS, 2 ps late at FF), as the top's
       scan taps do. A tap at the divider's own time cost 98 pipe input cells
       in shift and was dropped. The shift-worst cells came from the hold
       ECO: it padded ends that met its margin, and with both corners in one
       session it read the ports' reference to the mean arrival mixed. The
       ECO now repairs only ends that miss, at the fast corner alone.
     - Run record Hold cells of the partition by class, section Release 1.4;
       run record Link hold budget; the clock report's mean arrivals by mode
   * - A2
     - Link outputs at a minimum output delay of 0 promise only 8 ps after
       the mean, and a rebuilt top may clock its drivers 15 ps earlier, so an
       input budget read off release 1.3's layout can fail a ring hop in a
       channel with no rows.
     - serious
     - Links are budgeted as pairs from the specification's skew budgets and
       the kit's cells: outputs at -30 ps, ring inputs at 10 ps, top link
       inputs at 25 ps, in both modes, with the arithmetic in the constraints
       and the sign-off's port entries.
     - Specification, section Link hold budget; flat timing in both modes at
       SS and FF; the top's hold cells by link group, none in a channel
   * - A3
     - The top applies its 5% early derate again to the views' clock to
       output arcs, which were taken to carry the partition's derate already.
     - serious
     - Measured, the views' delays carry no derate of their own, and the
       top's hold through the views matches flat timing within 1 ps in every
       link group at SS and FF. A trial with the partitions at a derate of 1.0
       read 9 ps more slack than flat timing on each view arc and was taken
       back. No change.
     - Run record Link hold budget, section The top through the views
   * - A4
     - A die area goal down to 52.5% relaxes the requirements' 53%.
     - minor
     - The goal is 53% to 56% (17,350 to 18,360 um\ :sup:`2`), the outline
       is rounded down, and the floorplan check judges the built partition
       against the same band. Once the ECO stopped padding, the built area
       fell below 53% of the first outline, so the outline was set again from
       the built area.
     - Locked die area goal; floorplan check; run record Partition outline
   * - A5
     - Power goals at release 1.3's figures with no margin.
     - minor
     - Goals from the expected savings, with their rounding stated in the
       sign-off configurations (17.84 and 187.7 mW).
     - Sign-off goals
   * - A6
     - A rebuild of release 1.3 fails more than the outline goals: the top's
       levels check fails too, since the partition no longer passes.
     - minor
     - The README says so.
     - README
   * - A7
     - The turning ring hops are set by the spine and two channels, and the
       hops in a row cross the same 12 um channel, so no ring hop shortens.
     - minor
     - The specification claims no shorter ring hop; the top links and the
       clock trunk shorten with the die.
     - Specification, section Die
   * - A8
     - A goal of 630 hold cells needs 402 to go, and 97 of the 147 scan
       cells already clear hold without theirs.
     - minor
     - The class reading found the ECO's padding of ends that met its margin
       behind the clear cells, and the goal of 400 is set from the reading
       with its arithmetic.
     - Run record Hold cells of the partition by class
   * - A9
     - The smaller core fits its global routes only with the 10% reserve of
       release 1.3.
     - minor
     - The outline was judged at placement and global route before any
       detailed routing. One slot array edge stayed one track over its global
       route capacity at a 10% reserve, and at 8% and 7% once the chains
       were ordered by clock arrival; a placement density of 0.60 clears it,
       and the reserve is 8%.
     - Run record Partition outline, section Global routes

Mutants left by the sign-off
============================

The mutant check of the sign-off before release 1.0 left six mutants alive at
each level. A mutant of the top sits in one instance, while a mutant of the
partition sits in its module and so acts in all eight partitions at once. The
testbench now catches seven of the twelve, and the unit testbenches catch three
more that no test at the ports shows. For each of the others the table
gives the reason why no test at the ports shows it, and where the change
cannot show at the ports under the rules of the Takahe-LPM interface, the
argument for that. The last column is the verdict of the mutant check of the
sign-off (its design, bench, coverage and mutant checks) on the testbench
that checks the opening edges of the Resets section. It catches 28 of 30
drawn mutants and 19 of 20 control mutants at the top, as in release 1.1
(26 and 18 before release 1.0), and 29 of 30 and 19 of 20 at the partition
(29 and 18 in release 1.1, 28 and 16 before release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 8 7 25 48 12

   * - Level
     - Mutant
     - Change
     - Test, or reason for none
     - Verdict
   * - top
     - 4
     - Key FIFO of partition 3 shows its read pointer to the half side on
       every core clock, not only between half edges
     - ``test=scan``, rotated traffic on the scan clock: pipe 3 is ready on a
       clock where the other pipes are not
     - caught
   * - top
     - 11
     - Decoder of return link 5 corrects data bit 9 at syndrome 15 instead
       of 14
     - Not reachable from the ports. The update engine writes every result
       word with its own check bits, and error injection inverts check bit 0
       (syndrome 1) or check bits 0 and 1 (syndrome 3, parity even). Only a
       word that changes inside the result bank gives syndrome 14 or 15.
       The unit testbench of the SEC-DED pair (``make unit``) inverts every
       single bit and every pair of bits of the 39-bit word for 468 data
       words. Run on a copy of the RTL with this change, it reported 936
       errors: a bit 9 error was left uncorrected and a bit 10 error also
       inverted bit 9.
     - survived at the ports, caught by ``make unit``
   * - top
     - 12
     - Root lookup of partition 2 keeps three free places in its exit queue
       instead of two
     - ``test=scan``, rotated traffic: pipe 2 stops taking keys a clock
       before the other pipes
     - caught
   * - top
     - 18
     - Miss counter of pipe 7 never saturates
     - Saturation needs 2\ :sup:`32` - 16 misses on pipe 7, at least
       8.6 x 10\ :sup:`9` core clocks, far beyond any bench run. The unit
       testbench of the counter (``make unit``) starts a one-bit and a
       four-bit counter up to 40 below the top and compares every clock with
       a saturating sum. Run on a copy of the RTL with this change, both
       counters wrapped to zero (3,800 errors).
     - survived at the ports, caught by ``make unit``
   * - top
     - 98
     - Stage 4 loads its exit register only while the exit queue has room
     - No test at the ports found. The exits leave in the same order on the
       same clocks. Only the release of a stage slot moves later, when the
       exit register is empty while the queue of ring exits is full. Under a
       steady load the register refills from the waiting slots as soon as the
       queue takes its lookup, so it is seldom empty at that point. No run
       made the later release visible at a port: neither the rotated traffic
       on the scan clock nor the shared exit link of ``test=saturate``, which
       keeps the queue of ring exits of stage 4 full behind an exit link that
       is granted about once in eight clocks. With the change that run passes
       and returns the same number of results on every pipe in that load.
       The unit testbench of the stage (``make unit``) checks the release
       rule of the Stage slots section of the specification clock by clock.
       It sends 400 single exits while the exit queue is full, 200 of them
       into the last free slot of a full stage, then 120 segments of random
       load, and compares the credits of every clock with a reference of the
       slot and credit rules. Run on a copy of the RTL with this change, it
       reported 3,075 errors: due exits were not offered while the queue was
       full, the queue had room in 121 clocks in which the exit kept its
       slot, and the credit of the freed slot came two clocks late or, after
       a single clock of room, not at all.
     - survived at the ports, caught by ``make unit``
   * - top
     - 106
     - Return FIFO of partition 1 shows its write pointer to the half side
       only on half edges
     - ``test=latency``: a key sent alone reaches pipe 1 two core clocks
       sooner than the same key on any other pipe
     - caught
   * - partition
     - 2
     - The divider loads its phase during a core reset in scan mode too
     - Equivalent under the interface rules. After the first core reset in
       functional mode every divider agrees with its phase reference, and
       both toggle on every clock in either mode, so loading the reference
       gives the value that counting gives. Only dividers that enter scan
       mode straight from power-up, before any core reset, could differ.
     - survived
   * - partition
     - 22
     - A node parity error of bank 2 is not kept with a lookup that waits
       for the exit
     - ``test=errors``: a bank 2 node with bad parity at stage 0, read from
       every pipe while the exit link of that stage is full, must end every
       lookup with error status
     - caught
   * - partition
     - 91
     - Table read valid is set during the core reset
     - ``test=reset_core`` and ``test=reset_together``: the table read-back
       registers read 0 after a core reset
     - caught
   * - partition
     - 94
     - The return FIFO takes results while it is being cleared
     - Equivalent for resets of the specified length. While the clear lasts,
       both pointers and the copy for the half side are held at 0 and the
       half side takes no result, so an entry written then is overwritten by
       the first result after the clear before it can be read.
     - survived
   * - partition
     - 102
     - The drain flag for the half side is set during the core reset
     - ``test=scan``, resets on the scan clock. The Resets section of the
       specification now gives the edge on which each port opens. After a
       core reset in scan mode that the dividers' count reaches on an odd
       value, every key port must open on scan edge 7 after the reference
       edge. With the change the flag holds the ports until edge 8. In
       functional mode the clear of the half side still covers the flag.
     - caught
   * - partition
     - 108
     - The exit queue forgets that its last exit was a root exit after a
       clock without a send
     - ``test=saturate``, shared exit link. Pipes 1 to 6 keep result bank 3
       busy, and pipe 0 sends misses together with lookups that hold pipe 0
       at the head of exit link 7, so exit link 0 gets its credits one at a
       time. Pipe 7 sends lookups that leave at stage 0 and must get a
       result at least once in 64 core clocks, four times the gap that the
       alternation in the Result scheduler section of the specification
       allows. With the change every such credit goes to a root exit, and
       pipe 7 breaks the bound within about 200 clocks of the load.
     - caught

Mutants of release 1.3
----------------------

The gated RTL of release 1.3 moves the draw, since every gated register and
gate is a new place for a mutant. On it the mutant check of the sign-off
(``make ci`` at commit ``0539bdd``, and the release run) catches 26 of 30
drawn mutants and 19 of 20 control mutants at the top, against the bar of 26
and 14, and 29 of 30 and 19 of 20 at the partition. Coverage is 100% of lines
at both levels, and 100% and 99.5% of branches. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 7 25 48 12

   * - Level
     - Mutant
     - Change
     - Test, or reason for none
     - Verdict
   * - top
     - 1
     - The clock at the gate of entry 1 of partition 3's leave queue is
       inverted
     - Equivalent at the ports in the RTL's zero-delay simulation. The
       inverted gate opens while the clock is high and passes the falling
       edge, on which the entry takes the push data and enable that the
       rising edge before set and that hold until the next rising edge, the
       values that the correct gate passes on that next edge. The entry is
       read only once the queue's count shows it, at that next rising edge,
       so no register or port sees a difference. On the chip it halves the
       entry's data path, which timing sign-off would fail. The unit
       testbench of the gated queue (``make unit``) passes on such a queue
       too, and fails on one whose entries open on any push.
     - survives
   * - top
     - 14
     - Bit 73 of entry 0 of bid buffer 4 in the crossbar is inverted
     - The crossbar's unit testbench (``make unit``), which checks every
       bid's lookup at injection, gives 27,776 errors with that bit inverted
       in entry 0 of every bid buffer. The bench at the ports does not reach
       that bit with a value that an output shows.
     - caught by the unit testbench
   * - top
     - 15, 19, 99
     - Release 1.2's top mutants 11, 18 and 98 (the return decoder's flip
       compare, the misses counter's saturation, the stage's slot release),
       drawn again under new numbers
     - As for 11, 18 and 98 above: the SEC-DED, counter and slot release
       unit testbenches catch them
     - caught by the unit testbenches
   * - partition
     - 2, 93
     - Release 1.2's partition mutants 2 and 94 (the phase load's scan
       mode term, the return FIFO's write while cleared)
     - Argued equivalent, as for 2 and 94 above
     - survive

Findings of the reset tests
===========================

The tests of the opening edges in the Resets section of the specification
found the three points below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Finding
     - What was seen
     - Status
   * - AXI4-Lite in scan mode
     - The control block takes a request from the AXI4-Lite slave only in a
       core clock with ``half_phase`` set. In scan mode with ``scan_en`` low
       the half clock is ``scan_clk``, so a request lasts one scan clock and
       one issued in a clock without ``half_phase`` is never taken. The slave
       then stays busy until the next reset. A simulation of the RTL showed
       it. The requirements give ``scan_clk`` for scan shift only.
     - A limit of scan mode, stated in the specification (section Modes and
       scan). The bench's scan-mode resets check the opening edges without a
       transfer.
   * - Opening edges in RTL simulation
     - After a core reset the top's copy of the reset changes on edge 4, a
       half edge for *p* even and an update edge for *p* = 1. A half- or
       update-clock register that samples the copy itself takes the change on
       that edge in RTL simulation, which has no clock delays, and one port
       clock later on the chip.
     - Fixed. The control block and the update FIFO read views of the copy
       that change only between their clock's rising edges, as do the
       control block's response and the FIFO's shown read pointer. RTL
       simulation and the chip then open the AXI4-Lite readies on edge 10
       for *p* even and ``upd_ready`` on edge 16 for *p* = 1, and
       ``test=reset_core``, ``reset_together`` and ``reset_sweep`` check
       these edges.
   * - Scan-mode keys
     - In a draft of the scan-mode test that streamed keys from the start of
       each reset, the first key that each pipe accepted returned no result
       within 1,000 scan clocks, in every round. The cause was not found and
       may lie in that draft of the bench, which is not kept.
     - Open
