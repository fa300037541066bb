========================
Takahe-LPM specification
========================

Takahe-LPM is the IPv4 longest-prefix-match route table that the eight pipes
of the router share. It is built in ASAP7 for a 1.125 GHz core clock as two
hardened levels. The pipe partition (``lpm_partition``) is placed eight times,
and the top (``takahe_lpm``) holds the partitions, the injection crossbar, the
result table, the update engine and the AXI4-Lite registers. The table is a
stride-4 tree-bitmap trie whose levels are spread around a ring of eight
stages, one stage in each partition.

Every figure in this document that is not derived here comes from the
Takahe-LPM requirements. Ports, words, commands and registers are specified in
the Takahe-LPM interface.

Lookup flow
===========

You send a key (a 32-bit destination and a 16-bit tag) on the key port of
your pipe. A lookup then takes these steps:

1. Partition *N*, which holds stage *N*, accepts the key of pipe *N* on the
   half clock and moves it into the core clock domain.
2. The partition reads its own copy of the root table with destination bits
   31:24. The root entry either ends the lookup (a result for a route of /8 or
   shorter, or a miss) or names the stage, bank and index of the first node
   of a subtrie.
3. A lookup that continues bids to the top, and the injection crossbar
   delivers it to the stage that holds its first node.
4. At each stage the lookup reads one node, keeps the longest match found so
   far as its best result pointer, and either moves one hop east to the stage
   that holds its child or leaves the ring.
5. A lookup that leaves the ring goes to the top on its stage's exit link,
   reads the result table and is returned with its tag to the partition of
   its own pipe. That partition drives it out of your pipe's result port.

Results can return out of order. The tag identifies them.

Trie layout
-----------

The stride is 4, so after the root there are at most six node levels, which
use destination bits 23:0. Levels are counted from 0. The first node of a
subtrie is level 0 and sits at stage *s*, and its level-*k* nodes sit at stage
(*s* + *k*) mod 8. A lookup therefore visits at most six stages and makes at
most five hops. The update software places first nodes over all eight stages
so that the bank load is even.

A level-*k* node is indexed by the nibble of destination bits (23 - 4k) to
(20 - 4k). Its internal bitmap holds the routes of length 8 + 4k to 11 + 4k
that end inside the node. Its external bitmap marks the children at the next
stage, except at level 5, where it marks the /32 routes. Root entries carry
routes of /8 and shorter, the default route among them.

The result pointer has 14 bits, a 3-bit bank and an 11-bit index. Indices 0
to 255 form the replicated region. A result written there is stored in all
eight banks, and a read of it may use any bank. Results of routes that end at
the root live in this region, because a large share of lookups can end on one
such word.

Table capacity
--------------

The table holds the following words:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Table
     - Words
     - Organisation
   * - Root
     - 256
     - One entry per /8 block, copied in every partition
   * - Node
     - 8,192
     - 1,024 per stage in four banks of 256
   * - Result
     - 14,592 distinct
     - Eight banks of 2,048, of which indices 0 to 255 hold the same
       256 words in every bank

Every route takes one result word. The capacity in routes is set by these
rules, and a change that breaks one of them does not fit:

* At most 256 distinct routes of /8 and shorter, because they live in the
  replicated region.
* All level-*k* nodes of one subtrie share the 1,024 words of one stage, and
  so do the nodes of every other subtrie that has a level at that stage.
  Every 24-bit prefix that carries a route of /24 to /27 takes its own level-4
  node, so one /8 block holds at most 1,024 such prefixes, and fewer when
  other subtries use the same stage.
* The children of one node are contiguous in one bank (at most 16 words), and
  the results of one node are contiguous in one result bank (at most 31 words,
  15 internal and 16 /32 routes at level 5).

The capacity in routes therefore depends on how the routes cluster, and on
whether they arrive in one load or in many changes. The bench route set of 339
routes takes 547 node words and 332 result words. You can measure the capacity
with ``python3 model/capacity.py``, which runs for about three minutes. It
draws two route sets from fixed seeds and loads growing leading parts of each
into the trie builder of the reference model, one load per part, in steps of
250 routes and then of 10 routes past the first rejection. It then grows one
table from each set in changes of 100 routes until a change is rejected.

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Route set
     - Routes in one load
     - Node words used
     - Routes grown in changes of 100
   * - Clustered as in the bench route set, with routes under one to three
       /16 blocks and two to four /20 blocks in each of 200 /8 blocks, in the
       bench's length mix from /9 to /24
     - 10,040
     - 8,004
     - 5,900
   * - /24 routes spread at random over the /8 blocks 1 to 223
     - 2,110
     - 8,103
     - 1,500

One load of 10 more routes was rejected in both sets, because the subtrie of
block 223, the last one built, fitted at no first stage while other stages
still had free words. A table that grows by changes holds fewer routes,
because each change builds the new subtries of the blocks that it touches in
free words before the old ones are released. Larger changes touch more blocks
and need more free words. In changes of 250 routes the table stops at 4,250
clustered or 1,250 spread routes, and in changes of 25 routes at 7,825 or
1,850 (option ``--change-routes``).

You can count on about 1,500 routes when they share few upper-level nodes and
arrive in changes of 100 routes, and on about 5,900 when they cluster as in
the bench set. Keep changes small when the table is nearly full.

The trie builder rejects a change that does not fit, and the update software
must do the same. The hardware does not check node placement.

Route changes
-------------

A route change goes live through one root-entry write for each /8 block that
it touches. The update engine writes the new nodes and results first, waits
16 core clocks after the last of them so that they have reached their SRAMs,
and then writes the root entry into all eight root copies on the same core
edge.

A route of /7 or shorter spans several root entries, so it goes live one /8
block at a time. Adding 10.0.0.0/7 takes two root writes, and adding
0.0.0.0/0 takes 256. Between those writes some /8 blocks already use the new
route and others do not. A lookup returns the route that was live for its own
/8 block at the core edge on which it read the root. That read takes place a
few core clocks after the key is accepted, and later when earlier keys of the
same pipe wait ahead of it.

Nodes and results that a change unlinks may still be read by lookups in
flight. You reuse them only after a fence that follows the unlinking root
writes has completed.

Fences and the epoch
--------------------

The epoch is one global bit, and only a fence command flips it. The flip
travels to the partitions on the same equal-depth pipelines as root writes,
behind any root write issued before it, so it changes on one core edge in all
eight partitions. Each lookup takes the epoch that is current in its own
partition when it reads the root. Each partition counts its own pipe's
lookups in flight for each epoch value, up at the root read and down when the
result returns, and reports to the top which values have a count of zero.

A fence completes when every partition reports the old epoch value empty.
The update engine tests those reports only 16 core clocks after the flip,
which covers the flip's way to all eight partitions and the way back of the
reports sent after it. The engine applies no later command from the update
stream, a second fence included, until the fence completes.

Units
=====

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Key input
     - Pipe key port on the half clock, key FIFO into the core domain, and the
       in-flight limit of the pipe
   * - Root lookup
     - Root table (one 256x32 SRAM), root read, root writes and read-back from
       the update engine, then a bid or a direct exit
   * - Bid queue
     - Bids waiting for the top, sent against credits from the crossbar
   * - Stage slots
     - Every lookup at the stage from arrival until it leaves east or enters
       the exit queue
   * - Bank bid
     - For each node bank, the choice of the oldest lookup that wants it
   * - Node banks
     - Four 256x64 SRAMs
   * - Node evaluation
     - Parity check, internal match for the key nibble, best pointer, and the
       child index by population count of the external bitmap
   * - Ring output
     - Up to ``RING_LANES`` lookups per core clock east, sent against credits
       from the next stage
   * - Exit queue
     - Lookups that leave the ring or end at the root, one per core clock to
       the top
   * - Return
     - Results from the top into the return FIFO, crossed to the half clock
       and driven on the pipe result port
   * - Clocks and resets
     - Half-clock divider with its scan mux, and the reset and phase inputs
       from the top

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Injection crossbar
     - Eight bid inputs to eight stages, up to two injections per stage per
       core clock against credits, oldest bid first. It adds the origin pipe
       number to each lookup.
   * - Result table
     - Eight 2048x39 SRAMs with SEC-DED, an exit queue for each partition, the
       result scheduler, correction, and the return links
   * - Update engine
     - Update stream on the update clock, command decode, node, result and
       root writes, fences, and table read-back
   * - Control
     - AXI4-Lite slave on the half clock with identification, control, error
       counters and capture, per-pipe counters, table read-back and error
       injection
   * - Clocks and resets
     - Clock root mux, half and update dividers, reset synchronizers, and the
       equal-depth pipelines for resets, phase and root writes to the eight
       partitions

Flow control
============

Every hop between partitions and every link between a partition and the top
is registered at both ends and uses credits, so no ready signal crosses a
boundary. After reset a sender holds no credits, and the receiver issues its
initial credits itself.

Stage slots
-----------

The ring has ``RING_LANES`` lanes, and ``RING_LANES`` is 3. A stage has
``STAGE_SLOTS`` (8 x ``RING_LANES``, so 24) slots,
and each slot holds one whole lookup. A lookup takes a free slot in the cycle
after it arrives and holds it until it leaves east or moves to the exit
queue, so a lookup that has read its node always has a place to wait. A slot
can hold a lookup in any state (waiting for any bank, in its bank pipeline, or
waiting for a lane or the exit), so every credited lookup has room even when
all of them want one bank.

The stage offers the lookups that end there to the exit queue one at a time,
in the order in which they were evaluated, and offers the next one whether or
not the queue has room. The offered lookup moves to the queue, and releases its
slot, in the first clock in which the queue has room. A lookup sent east
releases its slot in the clock before it appears on the east port. A released
slot counts towards credits from the next clock, so its credit can be driven
two clocks after the release.

Credits to the west stage and to the crossbar count slots. A stage keeps at
most 3 x ``RING_LANES`` (9) ring credits and 8 injection credits outstanding.
A freed slot goes to ring credits first. An injection credit is issued only
while at least ``RING_LANES`` slots stay unassigned after it, so ring traffic
always finds free slots and the ring cannot deadlock.

Bank bid
--------

Each node bank reads one word per core clock. A lookup bids for its bank from
its input register in the cycle after it arrives. A lookup that loses joins
that bank's wait list, in arrival order, and the head of the list wins before
any new arrival. Arrivals of one cycle are ordered by ring lane and then by
injection lane. A table write or read-back from the update engine takes the
bank for one cycle ahead of all lookups.

Evaluated lookups leave east in the order in which they were evaluated, and
lanes are filled from lane 0. A lookup that finds no east credit or no free
exit waits in its slot in a queue, and queued lookups go before new ones.

Injection
---------

The crossbar holds up to three bids from each partition and injects up to two
lookups per stage per core clock while the stage has credits. Among the bids
at the head of their buffers the oldest wins, with age counted from the clock
in which a bid reaches the head, and heads of one clock are ordered by
partition number.

A head that has waited 64 core clocks stops the crossbar from injecting any
younger bid, at any stage, until it has been injected. The ring then drains
and frees the slots that the injection reserve needs, so steady ring traffic
cannot hold back one pipe's lookups or a fence forever. The limit is five
times the longest wait in a full crossbar whose 24 bids all go to one stage at
two per clock, so it takes effect only when a stage has stopped issuing
injection credits.

Result scheduler
----------------

The result table holds the exits of each partition in a queue at the top and
returns credits to the partition. In each core clock the heads of the eight
queues are ranked by a priority that rotates every clock. The scheduler grants
at most one result per origin pipe and at most one read per bank, each to the
highest-ranked head that wants it. Misses and errors need no read but take a
grant for their pipe in the same way, so a return link never carries two
results in one clock. A read in the replicated region goes to a home bank
that also rotates every clock, so a read that is blocked in one clock finds
another bank in the next.

The ranking puts each queue first once in eight clocks, and the head of the
first queue is granted unless a table access holds its bank. While a
partition has exits waiting, its exit link therefore gets a credit back at
least once in eight clocks. Root exits and stage exits share the link. When
both wait, the partition sends them in turn, one of each kind, and a lookup
that leaves the ring never waits behind two root exits in a row.

In-flight limit
---------------

A pipe may have at most 32 lookups in flight (``INFLIGHT_MAX``), counted at the
pipe port from acceptance until the result has been driven on the result port.
The return FIFO holds 32 results, so the return path never stalls the result
table and the exit path always drains. A second count in the core domain runs
from the root read until the result arrives, and after a half reset it holds
the key port until the lookups accepted before the reset have returned.

Errors
------

A root parity error, a node parity error or a double-bit result error ends
the lookup with error status on the pipe result port and is counted and
captured in the control registers. A single-bit result error is corrected and
counted, and the lookup returns its corrected data with hit status.

Sizes and margins
=================

Latency
-------

Key to result must take at most 48 core clocks without contention, counted
from the core edge on which the key is accepted to the core edge on which its
result is first driven on the pipe result port. The planned budget for a
lookup of six levels is as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core clocks
   * - Key FIFO into the core domain
     - 3
   * - Root read and decision
     - 3
   * - Bid queue and link to the crossbar
     - 4
   * - Injection
     - 1
   * - Six levels of 4 (bank bid from the input register, SRAM read,
       evaluation, hop), less the last hop
     - 23
   * - Exit queue and link
     - 3
   * - Result read and correction
     - 3
   * - Return link, return FIFO and the wait for the half-clock edge
     - 5
   * - Total
     - 45

A lookup that ends at the root skips the bid, the injection and the levels,
and takes about 17 core clocks. A lookup bids from its input register rather
than from a buffer, because a buffer write on every arrival would add a clock
at every level and bring the total to about 51.

The unit testbenches measure parts of this budget. A bid leaves the partition
5 to 7 core clocks after its key is accepted, and a lookup that ends at the
root leaves on the exit link after 5 to 6. A result reaches the pipe port 3 or
more core clocks after it arrives on the return link, and later when it waits
behind other results. An idle stage passes a lookup from its input to its
output ports in exactly four clocks. The cycle model gives at most 42 core
clocks from key to result for 64 six-level keys sent one at a time, the same
as the top-level bench.

Stage slots and credits
-----------------------

``RING_LANES`` is set from the first synthesis. At four lanes the partition
came to about 65,000 cells and the block to about 564,000, against the
185,000 of the requirements. No lane count from three to five brings the total
near that figure, and three comes nearest, so ``RING_LANES`` is 3. At three
lanes the partition has about 40,000 cells.

The stage counts the credit loop of one hop as five core clocks. They are the
receiver's credit register, the sender's credit input register, the sender's
credit count, the sender's output register and the receiver's input register.
That is one clock more than the four of the plan (send, arrive, bid, credit
back), because the sender registers a credit before it counts it. A lookup
then holds its slot for at least four clocks (bank bid, SRAM read,
evaluation, output register), and about eight at full load.

The ring credit window is 3 x ``RING_LANES``, which covers three of the five
clocks of the loop at full rate. A wider window lets the west stage hold
credits idle that injection needs. Even with 9, the west stage holds 2.45 of
them unused on average. The cycle model gives the following:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ring credits per lane, accepted % at three lanes
     - 2
     - 3
     - 4
     - 5
   * - Bench workload
     - 58.8
     - 81.9
     - 80.6
     - 68.9
   * - Six-level keys on random banks
     - 38.4
     - 55.2
     - 58.4
     - 52.4

Three credits a lane is the best window on the bench workload, and two
accept 23.1 points less. With six-level keys on random banks, four a lane
accept 3.2 points more than three, so the window of three rests on the bench
workload alone.

The model does not show eight slots a lane as the point where acceptance
stops rising. With six-level keys on random banks (up to 24 node reads per
clock against 32), three lanes accept 0.0% at 12 slots, 43.6% at 18, 55.2% at
24 and 58.6% at 36, and four lanes accept 73.4% at 32. On the bench workload
at three lanes, 36 slots accept 88.5% and 48 slots 90.7%, against 81.9% at
24. Eight slots a lane were taken from an earlier version of the model, which
gave 94.2% at four lanes and 32 slots with six-level keys. At three lanes 24
slots meet the 67.5% of the bench workload. Keys that all read six levels on
random banks stay below 67.5% at every three-lane size that the model ran.

The crossbar gets 8 injection credits per stage. Its credit loop is five
clocks, as on the ring: the stage's credit register, the crossbar's credit
input register, its credit count, the injection and the stage's input
register. Eight credits therefore carry two injections a clock over four of
the five clocks. The cycle model accepts 82.2% of the bench workload with a
window of 12, against 81.9% with 8, so the window is not what bounds
acceptance. The ring link credit is a count of 0 to ``RING_LANES`` per clock
(``CREDIT_W`` = 3 bits). The injection credit is a count of 0 to 2 per clock.
Bid and exit credits are one pulse per clock, because those links carry one
lookup per clock. The top's exit queue holds six exits for each partition,
which covers the five-clock exit credit loop at one exit per clock. In a run
of the cycle model in which every key reads one node in stage 3 and leaves on
its exit link, four entries held that link to 0.80 exits per clock, and five
or six entries gave 1.00. On the bench workload four entries accept 80.3%.
These two runs are not part of the model's report.

Queue sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Queue
     - Entries
     - Reason
   * - Key FIFO, half to core clock
     - 4
     - Keys wait here while the root lookup holds them back
   * - Bid queue in the partition
     - 8
     - Bids wait here while the crossbar has no credit for them
   * - Root exits in the partition
     - 8
     - Lookups that end at the root wait here for exit credits
   * - Stage exits in the partition
     - 4
     - Lookups from the stage wait here for exit credits, and further ones
       wait in their slots
   * - Crossbar input per partition
     - 3
     - A partition bids at most once per half clock
   * - Top exit queue per partition
     - 6
     - Covers the exit credit loop at one exit per clock
   * - Return FIFO, core to half clock
     - 32
     - One place for every lookup in flight
   * - Update FIFO, update to core clock
     - 4
     - ``upd_ready`` holds the stream while the engine waits for earlier
       writes or a fence
   * - Stage slots
     - 24
     - Eight per lane

In-flight limit
---------------

A pipe offers one key per half clock, which is 0.5 per core clock. At the
45-clock unloaded latency of the budget a pipe at full rate holds about 23
lookups in flight. The limit of 32 lets the latency rise to 64 core clocks
under contention before the limit slows the pipe. On the bench workload at
three lanes the cycle model accepts 73.1% with a limit of 16, 81.8% with 24,
81.9% with 32 and 83.0% with 64. With 32 it reaches 32 lookups in flight and
11 results in the return FIFO, and the limit holds the key port in 0.2% of
half clocks.

The mean latency under load is 64.6 core clocks, so the margin that the
limit of 32 was given is used up. The limit binds little at three lanes only
because the stage admits about 82% of the keys. Once the stage admits more,
the limit becomes the bound: with 96 slots the model accepts 90.1% with a
limit of 32 and 92.3% with 64. The key FIFO holds four keys.

Throughput and ring load
------------------------

Every pipe offers one key per half clock, 4 keys per core clock in all. The
block must accept at least 90% of them, sustained, on the bench route set with
four or more ring lanes, and 90% x ``RING_LANES`` / 4 below four lanes, which
is 67.5% at three lanes. Acceptance is the number of key transfers divided by
the number of half clocks in the measurement window times eight, with every
pipe holding ``pipe_key_valid`` high.

At 90% the block carries 3.6 lookups per core clock. The resources are loaded
as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Demand per core clock
     - Capacity per core clock
   * - Node reads, six levels at most
     - 3.6 x 6 = 21.6
     - 32 (eight stages of four banks)
   * - Ring lookups per hop, five hops at most
     - 3.6 x 5 / 8 = 2.25
     - ``RING_LANES`` (3)
   * - Injections per stage
     - 3.6 / 8 = 0.45 on average
     - 2
   * - Result reads
     - 3.6
     - 8 (one per bank)
   * - Results per pipe
     - 0.45
     - 1

The cycle model accepts 81.9% of the bench workload at three lanes, with 1.26
lookups per hop per clock on average, so the lanes are not what bounds it.
The figure holds for a key mix that spreads over many /8 blocks. The bench
route set is the load stream ``tests/cases/bench.upd.hex``, and the workload
keys are ``tests/cases/bench.keys.hex``. The route set has 339 routes in 47
subtries, and its lengths from /9 to /24 follow the shares of the global
IPv4 table. Of the workload keys, 10% fall in /8 blocks where only the
default route matches, and the others are drawn from a route's prefix with
random host bits. Results of the default route sit in the replicated region,
so they can be read from any bank.

Every node word is read at most once per core clock. Lookups that share a
node word are therefore limited to one per core clock between them. When
every pipe sends only keys under one /8 block that leads to a subtrie, all of
them read that subtrie's level-0 node, and the block accepts at most one key
per core clock, which is 25% of the offered load. The cycle model accepts
1.00 keys per core clock (25.1%) with every pipe sending keys under
88.0.0.0/8 only. The same limit applies to
lookups that read one result word outside the replicated region. The design
does not combine reads, because that would need a second evaluator for every
bank.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``core_clk``
     - Port, from the chip PLL at the lower-left corner of the die
     - 1.125 GHz (888.9 ps)
     - Ring, stages, crossbar, result table, core side of the update engine
   * - ``half_clk``
     - core/2, one divider in each partition and one at the top
     - 562.5 MHz
     - Pipe ports and AXI4-Lite
   * - ``update_clk``
     - core/4, one divider at the top
     - 281.25 MHz
     - Update stream
   * - ``scan_clk``
     - Test port
     - 100 MHz
     - Scan mode only

The clocks are synchronous. Every crossing between the core and half clocks
is a one-core-cycle path and is timed as such. A half-clock register that
changes at a half edge is used once by core logic, at the next core edge.
A core register that feeds half-clock logic changes only at the core edges
between half rising edges, so the half logic samples it one core cycle after
it changes. This also keeps the simulator in step with the hardware, because
in simulation a register that changed on a half rising edge would be seen a
clock early. The crossings between the core and update clocks follow the
same rule with a four-clock count. No multicycle path is used inside either
level.

A partition's timing view holds no half clock and times its pipe ports
against its core clock pin. At the top, the paths between the top's pipe
ports and the partition views therefore carry a multicycle path of two core
cycles, because inside the partition those ports are registered on its half
clock, which rises on every second core edge in phase with the top's. Flat
timing covers the same paths with the real half clocks.

Divider phase
-------------

The neighbours of the block (the pipes, the AXI fabric and the CPU complex)
divide the same core clock. The chip's clock logic gives the block its own
core/4 count on ``clk_phase[1:0]``, timed to ``core_clk``. Each half clock of
the block is high in exactly those core cycles in which ``clk_phase[0]`` is
1, and the update clock is high in those in which ``clk_phase[1]`` is 1. Port
timing assumes this alignment, so you must drive ``clk_phase`` from the same
count that divides the neighbours' clocks.

The nine dividers never stop. While the core reset is in effect, the top's
dividers copy ``clk_phase`` through its input register, and the top sends a
phase reference (``div_phase``) to each partition over equal-depth register
pipelines. Each partition registers the reference at its input and loads
its divider from that register and from its registered core reset. The
reference is corrected for the whole depth, so all nine half clocks toggle
in phase. After the
core reset ends the dividers count freely and ``clk_phase`` is not used.

Insertion delay and skew
------------------------

The block must meet an insertion delay from the block pin of 600 ps on the
core clock and 700 ps on the divided clocks. The budget is about 380 ps from
the top's ``core_clk`` pin to the partition clock pins and about 200 ps from
a partition clock pin to its registers, 580 ps in all. The divider and its
scan mux add about 100 ps to that for the half clocks. Skew must stay within
80 ps inside a partition, 100 ps across the block, and 80 ps between the core
and divided clocks at crossing registers. The top balances its own registers
to the partition registers (the pin arrival plus the partition's own
insertion delay from its timing view), not to the partition clock pins.

Clock gating
------------

Core-clock registers that load together and hold on most clocks sit behind
a clock gate, and so do the SRAMs' clock pins. The gate is the kit's
integrated clock gate (``ICGx2_ASAP7_75t_R``) inside the wrapper
``lpm_clock_gate``: a latch, open while the clock is low, holds
``enable`` or ``test_enable``, and the gated clock is the clock while the
latch holds 1. The gated groups and their enables are listed under Gated
groups below.

These rules hold for every gate:

- Only core-clock registers and SRAMs are gated. Half-clock and update-clock
  registers are never gated, because in RTL simulation a divided clock comes
  from a divider register, so a gate on it would take its enable before a
  same-edge core change and its data after it. The dividers, the reset and
  phase pipelines, the synchronizers, the equal-depth root-write pipelines,
  the bank pipelines and the ring and link registers are not gated either.
- A gate's enable is its group's load condition. A register whose own load
  condition is the enable has no hold multiplexer. A register that loads on
  only part of the enable (one entry of a storage array behind a gate that
  opens on any push) keeps its own select.
- Every register that a reset must clear has that reset in its gate's
  enable, because all logic uses synchronous resets.
- ``test_enable`` is the level's ``scan_en``, so every gated register shifts.
- A register gate serves about 8 flops or more, to repay its own clock pin.
  An SRAM's gate serves the one macro, whose clock pin costs 2.69 pJ on
  every edge that reaches it (3.03 mW at 1.125 GHz).

The latch closes at the rising edge, so ``enable`` has a setup and a hold
check against that edge at the gate. The gate sees the edge earlier than
its registers by its own insertion offset *d*\ :sub:`g` (the gate's delay
and the tree behind it), so an enable path has 888.9 ps less *d*\ :sub:`g`,
the skew, 25 ps of uncertainty and the gate's setup (58 to 100 ps at SS),
where a hold multiplexer's select had the whole cycle less the flop's
setup. A change of ``enable`` launched by an edge acts on the next edge, as
a hold multiplexer's select did. *d*\ :sub:`g` is what the built tree gives:
the clock report lists each gate's clock arrival against its registers',
and the sign-off's gating slack checks every enable at every corner in
both modes. No enable comes straight from a port, because the link
registers are not gated.

The tree is built through the gates, and gates stand beside their
registers. The tree builder balances the registers behind gates with the
rest, so a gate's delay falls within the budget from a partition clock pin
to its registers rather than adding to it. Insertion delay and skew are
measured at every register, gated or not, the crossing registers included,
against the limits above. A
memory's gate takes the place of the buffer that hangs the memory on the
register tree, so the memory is clocked at the registers' time.

In RTL simulation the gated clock must rise in the same scheduling step as
the clock, so that a gated register takes the values that ungated registers
held before the edge, as the chip does.

Gated groups
~~~~~~~~~~~~

Each partition has 118 gates and the top 105. Every gate's ``test_enable``
is ``scan_en``. A reset in the enable is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Gate
     - Count
     - Registers behind each gate (flops)
     - Enable
   * - ``u_stage.g_slot[s].u_key_gate``
     - 24
     - ``slot_key``, ``slot_nibble``, ``slot_last`` of slot *s* (49)
     - An arrival writes slot *s*
   * - ``u_stage.g_slot[s].u_walk_gate``
     - 24
     - ``slot_walk``, ``slot_parity_error`` of slot *s* (29)
     - An arrival or an evaluation writes slot *s*
   * - ``u_stage.u_link_gate``
     - 1
     - ``slot_link`` of every slot (120); each slot keeps its own select
     - Any slot's link is written
   * - ``u_stage.u_read_data_gate``
     - 1
     - ``node_access_rdata`` (64)
     - A table read returns
   * - ``u_stage.u_free``, ``u_east_queue``, ``u_exit_queue``: ``u_push_gate``
     - 3
     - ``storage`` and ``tail`` (144); each entry keeps its select
     - A push, or the core reset
   * - The same queues: ``u_pop_gate``
     - 3
     - ``head`` (24)
     - A pop, or the core reset
   * - ``u_stage.g_bank[b].u_ram.u_clock_gate``
     - 4
     - The node bank's clock pin
     - The bank's ``ce``
   * - ``u_return.g_entry[e].u_gate``
     - 32
     - Return entry *e* (50)
     - A result is written at entry *e*
   * - ``u_bid_queue.u_queue.g_entry[e]``, ``u_exit_queue.u_root_queue.g_entry[e]``, ``u_exit_queue.u_leave_queue.g_entry[e]``
     - 8, 8, 4
     - Queue entry *e* (75, 37, 37)
     - A push at entry *e*
   * - ``u_root_lookup``: ``u_read_gate``, ``u_entry_gate``, ``u_entry_key_gate``, ``u_push_gate``
     - 4
     - Lookup key fields (41), the root entry (32), its key fields (41), the bid and exit pushes (112)
     - A key is taken; a root read returns; a lookup read returns; a lookup entry
   * - ``u_root_lookup.u_root.u_gate``
     - 1
     - The root SRAM's clock pin
     - The SRAM's ``ce``
   * - ``u_inflight.u_count_gate``
     - 1
     - ``inflight`` and the two epoch counts (18); each keeps its own select
     - A root read or a result, or the core reset
   * - ``u_results.g_bank[b].u_bank.u_ram_gate`` (top)
     - 8
     - The result bank's clock pin
     - The bank's ``ce``
   * - ``u_results.g_input[p].u_queue.g_entry[s]`` (top)
     - 48
     - Result queue entry (37)
     - A push at entry *s*
   * - ``u_crossbar.g_buffer[p].u_queue.g_entry[s]`` (top)
     - 24
     - Bid buffer entry (75)
     - A push at entry *s*
   * - ``u_count_gate`` of each ``lpm_counter`` (top)
     - 22
     - The count (32)
     - A step, or the counters' clear (the half reset's core copy, or a
       write of ``CONTROL`` bit 8)
   * - ``u_control.u_response_gate`` (top)
     - 1
     - ``response_rdata``, ``response_error`` (33)
     - A register access is served, or the control reset (the core reset
       or the half reset's core copy)
   * - ``u_control.u_capture_gate`` (top)
     - 1
     - The error capture (36)
     - An error is taken, or the counters' clear
   * - ``u_engine.u_pending_gate`` (top)
     - 1
     - The pending read-back request (29)
     - A read-back request starts

Left ungated, besides the groups that the rules exclude, are groups that
load on nearly every clock (``arrival``, ``leave_data``, the banks' wait-list
heads, the queues' ``head_index``, the crossbar's ``head_wait`` and
``pair_order``, and the result queues' ``head_fast``), groups under 8 flops,
the link registers at both ends of every link between the top and the
partitions (the bid, exit, return and table links, ``tbl_rdata`` and the
engine's table port among them), and the partition's table write
registers, which are the partition's end of the equal-depth root-write
pipelines.

Resets
======

Each of the three reset inputs is asynchronous at the top port and is
synchronized at the top in its own domain. The core and half resets reach the
partitions over equal-depth core-domain pipelines. All functional logic uses
synchronous resets. The SRAM contents are never reset, so the root, node and
result tables keep their words through every reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when it is asserted alone
   * - ``core_rst_n``
     - Clears the core domain of both levels. That is the ring, the stage
       slots, the crossbar, the exit queues and result scheduler, the in-flight
       and epoch counts, and the update engine with its command in progress,
       its error-injection bits and the epoch (to 0). It also clears both sides
       of every FIFO between the core domain and the half or update domain.
       Every lookup in flight is lost and returns no result, every update
       command not yet applied is lost, and an AXI4-Lite access that the
       control block has not served when the reset reaches it gets no
       response. The dividers load their phase while it is asserted.
   * - ``half_rst_n``
     - Clears the pipe port logic of all eight partitions, the AXI4-Lite
       slave, the counters, the error capture and the error-injection bits,
       and both sides of every FIFO between the core and half domains.
       Results of lookups still in flight are dropped when they return, and
       ``pipe_key_ready`` stays low until every lookup of that pipe accepted
       before the reset has returned.
   * - ``update_rst_n``
     - Clears the update stream input and both sides of the FIFO between the
       update and core domains. Commands still in that FIFO are lost. A
       command that the engine has already taken, a fence included, completes.

Two or three resets asserted together have the combined effect of each
alone. They may be released in any order and on any cycle.

Every reset input must be held asserted for at least 32 core clocks (16 half
clocks, 8 update clocks) with ``core_clk`` running. The longest path is the
update reset, which takes two update clocks (8 core clocks) through its
synchronizer and one more update clock to clear the core side of its FIFO.
The core reset takes two clocks through its synchronizer and three through
the distribution pipeline and the partition's input register, and the
dividers then need four clocks of phase load, because each partition
registers ``div_phase`` at its input. The half reset takes two half
clocks through its synchronizer and the same three core clocks to reach the
partitions. Each of these takes at most 12 core clocks, so 32 is more than
twice what any of them needs.

No port accepts a transfer while the logic behind it is in reset. A port
closes at most 24 core clocks after a reset input that closes it is asserted,
twice the 12 clocks of the longest path above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Low while
   * - ``pipeN_key_ready``
     - core or half reset, and after a half reset until the pipe has drained
   * - ``pipeN_res_valid``
     - core or half reset
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - core or half reset
   * - ``upd_ready``
     - core or update reset

The ready outputs stay low after a reset input is released for as long as
the release takes through the synchronizer and the distribution pipeline.
You must still wait for ready before the first transfer, but each port opens
on an exact edge. The count starts at the reference edge, the first rising
``core_clk`` edge that samples the released input high, and ends at the edge
that takes the first transfer. Ready is low on the port's own clock edge
before that one. Where the count depends on the phase, *p* is the value of
``clk_phase`` that the reference edge samples. The half clock rises on the
edges that sample an even ``clk_phase``, and the update clock on those that
sample 1. The table gives the count in core clocks from the reference edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - ``pipeN_key_ready``
     - AXI4-Lite readies
     - ``upd_ready``
   * - ``core_rst_n``
     - 10 if *p* is even, else 9
     - 10 if *p* is even, else 9
     - 12 after the first update edge at or after the reference edge, or 16
       if *p* is 1
   * - ``half_rst_n``
     - 10 after the first half edge at or after the reference edge
     - 6 after that half edge
     - stays open
   * - ``update_rst_n``
     - stays open
     - stays open
     - 12 after the first update edge at or after the reference edge
   * - ``core_rst_n`` in scan mode
     - 8 if *p* is even, else 7
     - 7
     - 7
   * - ``half_rst_n`` alone in scan mode
     - 8
     - 3
     - stays open
   * - ``update_rst_n`` in scan mode
     - stays open
     - stays open
     - 3

The figures follow from the depths above. The core reset leaves the
synchronizer and the distribution pipeline on edge 3 and the partition's
input register on edge 4. The partition passes the clear to its half side
through a register that changes only between half edges and a half-clock
register, and the ready register and the transfer then take one half edge
each. The top's own copy of the core reset also changes on edge 4. The
AXI4-Lite slave and the update FIFO read views of it that change only between
their own clock's rising edges, on edge 4, or on edge 5 where edge 4 is a
half edge (*p* even) for the slave or an update edge (*p* = 1) for the
update FIFO. Each takes its view on the next edge of its clock, raises ready
on the edge after, and takes the transfer on the edge after that. The half
reset takes two half clocks through its synchronizer and the same three core
clocks to the partitions, and its drain flag clears one core clock after the
partition's half-domain clear. The update reset takes two update clocks
through its synchronizer, one to raise ready and one more to the transfer.

A key port opens on its edge after a half reset only if none of the pipe's
lookups is in flight at the release. Otherwise it stays closed until the
last of them has returned. When several resets are released, on one edge or
on different edges, each port opens on the latest of the edges that the
releases give it. In scan mode the core reset clears the drain flag, so core
and half resets released on one edge open the key ports as the core reset
alone does.

In scan mode the reference edge and every count are ``scan_clk`` edges, and
``clk_phase`` is not read. The dividers count on from their state after the last ``core_clk``
edge, one step per scan clock, so *p* is the ``clk_phase`` that the last
``core_clk`` edge sampled plus the number of scan clock edges from then up to
and including the reference edge. Every scan clock edge is a half and update
edge, so the counts are shorter than in functional mode.

On these paths every core register that half- or update-clock logic samples
changes only between that clock's rising edges (section Clocks), so RTL
simulation and the chip give the same edges. The reset runs and
``test=scan`` of the testbench check them.

Modes and scan
==============

The block has two modes, ``func`` and ``shift`` (scan shift). Scan uses mux-D
flops, the ``scan_en`` and ``scan_mode`` ports, and chains named
``scan_in[n]`` and ``scan_out[n]`` at both levels. The top has 36 chains.
Chains 0 to 31 are the four chains of each partition (chain *n* is chain
*n* mod 4 of partition *n* / 4), and chains 32 to 35 are the top's own. A
chain that leaves a partition ends in a lockup latch. At both levels a chain
runs through one clock domain at a time, leaf by leaf of the built tree, and
passes from the core tree to a divided clock's tree through a lockup latch
on the launching flop's clock.

In scan mode the top's clock root mux drives ``scan_clk`` onto the one clock
network that reaches every partition's ``core_clk`` pin. Every divider's own
scan mux then selects that clock, so every register is clocked by
``scan_clk``. The dividers ignore the phase reference in scan mode and count
freely. Divider flops are left out of the scan chains, so a shift does not
disturb their phase. With ``scan_en`` low in scan mode the block works as in
functional mode except the AXI4-Lite port, which must not be used in scan
mode. Every clock, the half and update clocks included, is then
``scan_clk``, so each scan clock edge is also a pipe port edge, and
``core_clk`` moves nothing. The control block takes a register access only
in every second clock, while in scan mode the slave offers it for one clock,
so an access can be missed, and the slave then stays busy until the next
reset.

Hold every reset asserted from before a shift until after it. Shifting moves
arbitrary values through every register, the link registers between the
partitions and the top among them, and the reset that follows the exit from
scan mode clears them. The SRAMs take every scan clock edge, with enables,
addresses and data from shifting registers, so the tables do not survive a
scan session: load them again after it.

You may change ``scan_mode`` only while ``core_clk`` and ``scan_clk`` are
both stopped low, and you must assert the core reset after every exit from
scan mode. A runt pulse at the root mux can otherwise leave one divider a
core cycle away from the others, and only the phase load during reset brings
them back together.

Floorplan
=========

The die holds two rows of four partitions around a horizontal spine.
Partitions are numbered in ring order. The upper row, from west to east, is
partitions 0 to 3 in orientation R0. The lower row, from east to west, is
partitions 4 to 7 in R180, which closes the ring. In its own frame each
partition takes the ring on its west edge and sends it out of its east edge,
faces its pipe ports to the north edge (the outer edge of the die in both
rows) and faces its top links to the south edge (the spine in both rows). The
two hops that turn the ring (3 to 4 and 7 to 0) cross the spine at the east
and west ends of the die, so the ring pins sit in the southern part of the
west and east edges.

Partition outline
-----------------

The partition contains these macros:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
   * - Node bank ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
   * - Root ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351
   * - Total
     -
     -
     - 3,160

Utilization is counted as standard cells, taps and macros over the core
area and must be 53%. The plan estimated about 21,000 cells, of which about
4,600 are scan flops (``SDFHx1``, 0.36 um\ :sup:`2` each, about 1,680
um\ :sup:`2`). Its first outline of 87 x 139 um (12,093 um\ :sup:`2`) at 53%
gives 6,409 um\ :sup:`2`, which leaves about 1,570 um\ :sup:`2` for the other
16,400 cells, or about 0.096 um\ :sup:`2` each, a mix of two-input gates and
buffers.

The outline is set again from synthesis of the full partition. At three
lanes the partition synthesizes to 40,023 cells and 8,908 um\ :sup:`2` with
its macros. The outline up to release 1.3 is 110.21 x 174.96 um, which stands on its short
edge at 1:1.59. The core lies 1.08 um inside the outline, so it is 108.05 x
172.80 um (18,672 um\ :sup:`2`). At 53% it holds 9,896 um\ :sup:`2`, of which
3,160 are macros and about 6,740 standard cells and taps, about twice the cell
area of the plan's estimate. The placed partition came to 53.1%.

Release 1.3 removed the hold multiplexers, and the partition as built fell to
9,413 um\ :sup:`2` (50.4%). Release 1.4 sets the outline again from the area as
built. A core of 9,413 / 0.53 = 17,760 um\ :sup:`2` at 1.6:1, rounded down to
whole sites (0.054 um) and rows (0.27 um), is 105.30 x 168.48 um, but once the
hold repair stopped padding ends that meet their margin the partition built on
it came to 9,341 um\ :sup:`2` (52.65%). The outline is therefore set from the
trial layouts' built area of about 9,330 um\ :sup:`2` at 53.4%: a core of
17,470 um\ :sup:`2` at 1.6:1, rounded down, is 1,935 sites by 619 rows, 104.49 x
167.13 um (17,463 um\ :sup:`2`). The die is 106.65 x 169.29 um (18,055
um\ :sup:`2`), inside the die area goal of 17,350 to 18,360 um\ :sup:`2`. The
built partition must lie between 53% and 56%.

Release 1.5's crosstalk repair keeps 70% of each slew limit in hand, which took a
trial on release 1.4's core to 9,875 um\ :sup:`2` (56.5%). The core is therefore the
largest at 1.6:1 in whole sites and rows whose die keeps within the die area goal:
1,950 sites by 624 rows, 105.30 x 168.48 um (17,741 um\ :sup:`2`), in a die of
107.46 x 170.64 um (18,337 um\ :sup:`2`). The release's partition was built at
55.20%.

Inside the partition the four node banks stand in two columns with their
pins facing a central column of bank bid and evaluation logic. The root SRAM
stands near the north edge beside the key input logic. The stage slots and
the ring input and output registers sit in the southern band between the west
and east ring pins. Macros are placed flush with the core edge, so that no
row shorter than 14 um is left beside them.

Die
---

The top holds eight ``fakeram7_2048x39`` result banks (20.33 x 166.6 um),
upright in two groups of four with their pins towards the spine logic between
them. The spine is about 177 um tall, the bank height with a margin above and
below. Channels between partitions, between rows and spine, and at the die
edge are 12 um wide at most. The die follows from the partition outline:

.. list-table::
   :header-rows: 1
   :widths: 12 26 15 16 16 15

   * - Direction
     - Sum
     - First outline
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - Width
     - four partitions and five channels
     - 4 x 87 + 5 x 12 = 408 um
     - 4 x 110.21 + 5 x 12 = 500.86 um
     - 4 x 106.65 + 5 x 12 = 486.60 um
     - 4 x 107.46 + 5 x 12 = 489.84 um
   * - Height
     - two partitions, the spine and four channels
     - 2 x 139 + 177 + 4 x 12 = 503 um
     - 2 x 174.96 + 177 + 4 x 12 = 574.92 um
     - 2 x 169.29 + 177 + 4 x 12 = 563.58 um
     - 2 x 170.64 + 177 + 4 x 12 = 566.28 um

The floorplan puts the partitions on the tracks' pitch and rounds each channel
down, so release 1.4's die is 486.43 x 563.22 um (273,968 um\ :sup:`2`) and
release 1.5's 489.67 x 566.19 um (277,247 um\ :sup:`2`), inside the die area goal
of 280,000 um\ :sup:`2`.

The ring hop inside a row crosses one 12 um channel. The two turning hops
cross the spine and two channels, about 200 um, which is within one core
clock with buffering on the upper layers.

The top's pipe ports face the outer edge next to their partitions, so pipes 0
to 3 are on the north edge and pipes 4 to 7 on the south edge. The update
stream and the top's own scan outputs are on the east edge, and the AXI4-Lite
ports, clocks, resets and the other scan ports on the west edge.

Clock trunk and layers
----------------------

The top builds its own clock trunk on M6 and M7, with twice the usual width
and spacing, and uses M7 only where the trunk passes over a partition. The
trunk runs from the root mux at the lower-left corner along the west channel
and the lower channel to the centre of the spine, then as a balanced tree to
a buffer beside each partition clock pin. Each partition has one clock pin at
the centre of its south edge. The top's register and divided-clock trees hang
on taps of the trunk, and the top's registers are delayed to the arrival at
the partition registers. On trial partition views the pins see 343 ps at the
slow corner with 3.4 ps of skew between them.

Inside the partition the tree is built from the south pin, with the memories
on the register tree. The half-clock divider is clocked ahead of the register
tree, so that the half clock reaches its registers within about 40 ps of the
core registers. Its load inputs come from registers on the register tree,
which keeps the paths from the reset and ``div_phase`` pins within the port
skew limit.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Each partition has its power pins on M6, and the top joins them from its
M7 to M9 grid. The static IR drop limit of 3% per rail is shared as 1% inside
a partition and 2% at the top, with macro power of 1.5, 1.0 and 3.0 mW for
each 256x64, 256x32 and 2048x39 SRAM.

Budgets at the boundary
=======================

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Clock
     - Input and output delay
   * - ``pipeN_key_*``, ``pipeN_res_*``
     - half
     - 710 ps (the pipe logic is adjacent)
   * - ``axi_*``
     - half
     - 980 ps (the fabric is far away)
   * - ``upd_*``
     - update
     - 1,780 ps (the CPU complex is across the die)
   * - ``clk_phase``, ``scan_in``, ``scan_en``, ``scan_mode`` in the
       functional mode
     - core
     - 50% of the core period
   * - Resets
     - core
     - Asynchronous inputs, bounded to 50% of the core period from the pin
       to the first synchronizer stage
   * - ``scan_out`` in the functional mode
     - core
     - Not timed. The partition chains leave through lockup latches that
       open on the falling edge, and nothing reads the outputs in this mode.
   * - Every port in shift mode
     - scan
     - 40% of the scan period

Setup uncertainty is 25, 50 and 100 ps on the core, half and update clocks,
and hold uncertainty is 8 ps. Setup is checked at SS, 0.63 V, 100 C with 5%
OCV, and hold at SS and FF.

Partition ports
---------------

The partition's port budgets are derived from the top's. A pipe port passes
through the top without a register, so the partition gets the top's 710 ps
plus 40 ps for the top's port buffer and the channel wire to the north edge,
and 50 ps for the skew between the top's half clock and the partition's own.
A link between a partition and the top, and a ring hop, is registered at both
ends on the core clock. One core period less the 25 ps setup uncertainty
leaves 864 ps. Each end keeps 264 ps, and the 336 ps between them covers the
longest wire (the turning hop across the spine) and 100 ps of skew between
the partitions and the top. The external delay at a partition port is the
period share that lies outside the partition, 864 - 264 = 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Partition ports
     - Clock
     - Input and output delay
   * - ``pipe_key_*``, ``pipe_res_*``
     - half
     - 800 ps
   * - ``ring_in_*``, ``ring_out_*``, ``bid_*``, ``inj_*``, ``exit_*``,
       ``ret_*``, ``tbl_*``, ``epoch_empty``
     - core
     - 600 ps
   * - ``core_rst_n``, ``half_rst_n``, ``div_phase``
     - core
     - 600 ps input, because they leave registers of the top's equal-depth
       pipelines
   * - ``scan_in`` in the functional mode
     - core
     - 50% of the core period
   * - ``scan_out`` in the functional mode
     - core
     - Not timed, as at the top
   * - Every port in shift mode
     - scan
     - 40% of the scan period

Link hold budget
----------------

The hold check of every ring hop and top link is split between its two levels
as a pair of figures, each counted from its own level's mean clock arrival. The
sending level guarantees that a link output changes no earlier than Y after its
mean (a minimum output delay of -Y), and the receiving level takes its input as
changing X after its own mean (a minimum input delay of X). Both modes use the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Value
     - Derivation
   * - Fastest link output at FF
     - 40 ps
     - A scan flop, an inverter and the port buffer in SLVT into 4 fF, 5%
       early, from the flop's clock pin
   * - Y, every link output
     - 30 ps
     - 40 ps less the 8 ps hold uncertainty, rounded down
   * - Skew between two partitions' clock pins
     - 20 ps
     - The block's 100 ps less the partition's own 80 ps (1.5 ps measured)
   * - Shortest channel wire
     - 0 ps
     - One 12 um channel, well under 1 ps at FF
   * - The top's balance tolerance
     - 15 ps
     - Largest gap between the mean of the partitions' registers and the
       top's registers (1.8 ps early to 6.6 ps late measured)
   * - X, ring inputs
     - 10 ps
     - 30 + 0 - 20
   * - X, top link inputs, resets and ``div_phase``
     - 25 ps
     - 40 ps of the top's own link cells less the 15 ps tolerance

A ring hop crosses a channel that has no rows, so the top cannot repair it,
and its pair must close alone: X = Y + wire - pin skew. A top link starts or
ends at a register of the top in the spine. The top times these paths through
the partition's timing views and repairs them in the spine, so their inputs
take what the top's own cells give on the balanced tree, less the tolerance.

The clock report checks both figures at the top through the timing views and
flat, in both modes at SS and FF. On the release 1.6 layouts (release run at
``6cb97f0``, and the same in the first run at ``3807b24``) the eight clock pins lie within 1.5 ps at SS and 1.2 ps at FF, and
the partitions' registers are on average 0.3 ps later than the top's at SS
and 4.7 ps later at FF through the views, and 1.8 ps earlier and 5.9 ps later
flat. On the release 1.5 layouts (release run at ``e5b1e37``) the pins lay
within 3.6 ps at SS and 3.2 ps at FF, and the partitions' registers were on
average 8.9 ps earlier than the top's at SS and 1.9 ps later at FF through the
views, and 11.0 ps earlier and 3.2 ps later flat. The top's tree balances its registers against the partitions'
mean core register, which it takes from the partition's routed views as their
latest sink less the spread that the views' session measures. On the release
1.4 layouts (release run at ``a80d310``) the eight clock pins lay within 2.2 ps
at SS and 1.8 ps at FF. The
partitions' registers are on average 10.3 ps earlier than the top's at SS and
2.8 ps later at FF through the views, and 11.8 ps earlier and 5.0 ps later flat.
In shift mode both figures lie within 1.5 ps of these. The balance counts the mean over
the eight partitions, because the top's tree can move its registers against all
of them at once only, and the pin skew bounds each partition's departure from
that mean. The partition has no half clock pin, and the pairs assume nothing of
the half clock, since every ring hop and top link is on the core clock.

Status of the figures
=====================

The figures from the cycle model come from the report that
``python3 model/cycle_model.py`` writes. The model follows the RTL register
by register, with the sizes of this specification, and runs on the bench's
schedule: keys from 102 clocks after reset, 400 clocks of warm-up and
3,000 measured clocks a run, then a drain. It leaves out table writes and
read-back, fences, errors and resets after the first. On the bench workload
it accepts 81.9%, 87.0% and 87.7% at three, four and five lanes, so neither
four nor five lanes would reach the 90% that applies to them. It gives 25.0%
acceptance with all traffic through one bank and no lost lookup. In its case
where pipes 0 to 6 keep one bank busy and pipe 7 needs an idle bank of the
next stage, pipe 7 received 389 results with the starvation hold and 26
without it.

The stage unit testbench passes at three, four and five lanes. In its
saturated run, with every lookup bound east, random banks and every input
offered each clock, one stage carried the following:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Lanes
     - Seeds
     - Lookups per clock
   * - 3
     - 1, 2, 3
     - 2.50
   * - 4
     - 1, 2
     - 3.45 and 3.46
   * - 5
     - 1
     - 3.74

At three lanes this covers the 2.25 ring lookups per hop that six-level
lookups need at full load. The partition outline rests on synthesis at three
lanes, with SRAM timing from typical-only models, so its timing figures are
estimates.

All twelve runs of the top-level bench pass in the simulator at three lanes
with seed 1. The workload run accepts 9,830 of 12,000 offered keys
(``FIGURE accept_pct 81.9``) against the 67.5% target. Its mean key to
result under load is 64 core clocks and the worst 128, and the cycle model
gives the same 81.9%, a mean of 64.6 and a worst of 128. The run record
Acceptance under load at three lanes traces the loss to the stage's credit
rule (section Stage slots). A stage issues no injection credit in 65.3% of
its clocks, so the bid link waits for the crossbar, and a lookup spends about
7.5 clocks a level in a stage under load, against 4 unloaded. The in-flight
limit is not the bound. Of the changes that the model tries one at a time,
only a stage of 48 slots or more reaches 90% (90.7% at 48), and the design
keeps 24. The figure meets the 67.5% of three lanes, which is also the
sign-off limit. The latency run gives
``FIGURE key_to_result_cycles 42`` against 48. The divider phase simulation found the nine dividers in phase
over 702 comparisons through reset, scan shift and the reset after it. The
four-state simulation checked 2,528 core cycles after reset with no unknown
control output.

The routed levels of release 1.4 (runs part-10 and top-16, measured by
``make measure`` in the release run) meet every insertion and skew budget at
both corners: core clock insertion 530.7 ps flat at SS, divided clock insertion
560.1 ps, skew 69.8 ps within a partition, 72.0 ps across the block and 51.0 ps
at crossing registers. Flat timing passes in both modes at both corners, with
setup +10.9 ps at SS and hold +6.3 ps at FF as the worst. The partition is
built at 53.65% of its core and holds 379 hold cells.

The routed levels of release 1.3 (runs part-09 and top-15, measured by
``make measure`` in the release run) meet every insertion and skew budget of
this specification at both corners. Core clock insertion is 554.0 ps flat at
SS against 600, divided clock insertion 561.6 ps against 700, skew 65.7 ps
within a partition, 78.3 ps across the block and 46.3 ps at crossing
registers, against 515.4, 564.8, 21.7, 47.8 and 60.2 ps in release 1.0. The
insertion and the skew inside the partition and across the block grew with
the gates: the tree balances the registers behind a gate with the rest, a
memory behind its gate and buffer is the latest sink, and a partition's link
input registers are clocked a leaf early. Flat timing passes
in both modes at both corners: in functional mode setup has +20.7 ps and hold
+26.2 ps at SS, and +167.3 and +9.9 ps at FF, and in shift mode hold has
+26.2 and +9.9 ps. As at the top, the functional mode disables the
scan-input checks of the flops that the partitions' scan inputs reach, which
capture nothing while ``scan_en`` is 0; the flat script confirms that the case
analysis holds each of their scan enables at 0. Hold is repaired on the
extracted wires in the hold ECO stage at both levels, as the run records Hold
repair at the top and Hold cells of the partition by class describe.
