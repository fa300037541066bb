Acceptance under load at three lanes
====================================

The workload run of the top-level bench (``+test=workload``, seed 1) accepts
9,830 of 12,000 offered keys, 81.9%, with a mean key-to-result time of 64 core
clocks and a worst of 128. The specification's figure at three lanes is 67.5%
(90% scaled by three lanes over four), and the sign-off limit of 90% is the
four-lane figure. The cycle model, once brought to the RTL's behaviour, gives
the same figures and traces the loss to the stage's credit rule.

Measured in the simulator
-------------------------

The run was repeated in the simulator with a probe that followed every tag
across the links (partition key port, bid, injection, exit, return) and with
sizes changed in a scratch copy of the RTL. The committed RTL was at
``fc59187`` plus the divider change of ``aaa2a3c``.

.. code-block:: text

   PROBE accept->bid 20.3   PROBE bid->inj 5.0   PROBE inj->exit 30.6
   PROBE exit->ret 7.8      PROBE ret->res 8.2   (core clocks, means)
   PROBE3 node bank use 0.37 to 0.49 per clock in every stage and bank
   PROBE4 crossbar starvation hold never set; stage injection credits at zero 12-27% of clocks

The node banks are evenly loaded at about 0.41 reads a clock, and the
crossbar's starvation hold never acts. A key waits about 20 clocks between the
pipe port and the bid link, against 6 unloaded, because the bid link waits for
injection credits, and a lookup spends about 7.5 clocks a level in a stage
against 4 unloaded.

=================================================  ===========  ================  ===========
Change (scratch copy, workload run, seed 1)        Accepted     Mean latency      Cycle model
=================================================  ===========  ================  ===========
None (three lanes, 24 slots, ring window 9)        81.9%        64                81.9%, 64.6
In-flight limit 64 per pipe                        83.0%        64                83.0%, 64.0
Crossbar bid queue 6 entries                       83.0%        69                83.0%, 69.8
Injection credit window 12                         82.2%        63                82.2%, 63.9
Ring credit window 2 a lane                        58.8%        85                58.8%, 85.4
Ring credit window 4 a lane                        80.6%        59                80.6%, 60.0
30 stage slots, ring window 4 a lane               86.0%        62                86.0%, 62.5
36 stage slots, ring window 5 a lane               87.5%        62                87.5%, 62.3
36 stage slots, ring window 3 a lane               88.5%        68                88.5%, 68.2
Four lanes, 32 slots                               87.0%        63                87.0%, 63.5
=================================================  ===========  ================  ===========

The bench prints the integer part of the mean latency. The model column comes
from the table "One change at a time" of ``model/cycle_report.txt``, which
``python3 model/cycle_model.py`` writes. The model was not fitted to any of
these runs.

Cycle model against the bench
-----------------------------

Before this change the cycle model gave 100% acceptance at a mean of 53 clocks
on the same route set and key mix. It took fixed delays for the key input, the
root, the bid link, the exit and the return, a credit loop of two clocks, an
oldest-first bank bid over every waiting lookup, and a crossbar with four
entries, four injection credits and a hold after 32 clocks. The model now
keeps the registers of each unit on the lookup path and follows the RTL's
rules, which ``model/README.rst`` lists with each delay.

=======================================  ===========  ============  ============
Figure                                   Bench        Model before  Model after
=======================================  ===========  ============  ============
Keys accepted of those offered           9,830 of     39,998 of     9,830 of
                                         12,000       40,000        12,000
Acceptance                               81.9%        100%          81.9%
Results in the run                       11,287       39,781        11,287
Mean key to result (core clocks)         64 (64.6)    53.1          64.6
Worst key to result                      128          76            128
Unloaded, 64 six-level keys, worst       42           46            42
Key accepted to bid link                 20.30        not recorded  20.30
Bid link to injection link               5.03         not recorded  5.03
Injection link to exit link              30.63        not recorded  30.63
Exit link to return link                 7.80         not recorded  7.80
Return link to result                    5.64         not recorded  5.64
=======================================  ===========  ============  ============

The figures were made by these commands, from the top of the repository:

* Bench: ``make bench/workload`` and ``make bench/latency``, whose logs in
  ``build/simulation/`` hold the lines ``bench: 9830 keys accepted of 12000
  offered, mean key to result 64 core clocks, worst 128``, ``FIGURE
  accept_pct 81.9`` and ``FIGURE key_to_result_cycles 42``. The simulator's
  own command is in ``tools/README.rst``.
* Model before: ``python3 model/cycle_model.py`` at commit ``022b872``, its
  bench run at three lanes and its unloaded run. It offered keys for 10,000
  clocks and counted every clock, where the bench counts 3,000 after 400 of
  warm-up.
* Model after: ``python3 model/cycle_model.py``, which writes
  ``model/cycle_report.txt``. The unit tests
  (``python3 -m unittest discover -s model``) check the first six rows
  exactly.

The bench's mean of 64.6 and its five intervals came from a probe bound into
the partitions of a scratch copy of the testbench, which wrote the clock at
which each lookup passed seven points: the half-clock edge that accepted its
key, the root read, bid valid, injection valid, exit valid, return valid, and
the half-clock edge that drove its result. The probe is not part of the
project. The model keeps the same seven points for every lookup. In the
workload run all 11,287 lookups, and in the saturate run (``+test=saturate``:
six-level keys on every pipe, then seven pipes on one /8 block, then every
exit link in turn) all 15,582 lookups, passed every point in the same clock in
the model as in the simulator.

The first table's return-to-result mean of 8.2 is not reproduced. Counted to
the half-clock edge that drives the result, as the bench's latency counts it,
both the model and the simulator give 5.64. The end point of that earlier
interval was not recorded. The other four intervals agree.

What bounds acceptance at three lanes
-------------------------------------

The model's report follows the loss back from the key port. In the measured
window a partition's key port is held in 17.9% of half clocks by a full key
FIFO and in 0.2% by the in-flight limit. The FIFO fills because the root
lookup is held back in 44.7% of half clocks by a bid queue near full, and the
bid queue waits for a crossbar credit in 62.0%. The crossbar's input queue of
three bids stays full because its heads wait for injection credits, and a
stage issues no injection credit in 65.3% of its clocks.

A stage issues an injection credit only while ``RING_LANES`` + 1 slots stay
unassigned after its ring credits, and it counts each credit as a taken slot
from its issue until its lookup arrives. Most of the 24 slots are therefore
held by credits and not by lookups (mean per stage and clock over the
measured window):

==============================================  ======
Slots                                           Mean
==============================================  ======
Lookups waiting for a bank                      0.40
Lookups in a bank pipeline                      3.35
Lookups in the east queue                       2.99
Lookups leaving for the exit queue              0.61
Ring credits in the loop                        5.24
Ring credits held unused by the west stage      2.45
Injection credits in the loop                   1.47
Injection credits held unused in the crossbar   3.20
Unassigned                                      4.29
==============================================  ======

Acceptance at three lanes is therefore bound by the stage's credit rule (ring
credits first, and an injection credit only above a reserve of ``RING_LANES``
unassigned slots) together with the five-clock ring credit loop, which keeps
about five ring credits a hop in flight. The one-change table of the report
shows the same. More slots give the most: 88.5% at 36 and 90.7% at 48. A ring
credit loop of four clocks gives 84.8% and dropping the reserve 84.0%. The
in-flight limit, the crossbar input, the injection window, the key FIFO and
the bid queue each move acceptance by 1.1 points or less. At 96 slots the bound
moves to the in-flight limit (90.1%, and 92.3% with a limit of 64 at a mean of
118 clocks). Four and five lanes give 87.0% and 87.7%, because the reserve and
the ring window grow with the lanes.

The design stays at three lanes, 24 slots and a ring window of three a lane.
It meets the specification's 67.5% at three lanes, which is also the sign-off
limit at three lanes.

What still differs
------------------

The model leaves out table writes and read-back, which take a node bank or a
result bank for a clock ahead of lookups, the epoch counts and fences, root
and node parity errors and ECC errors (a lane planned for a lookup that fails
parity stays empty), and resets after the first. None of them occurs in the
measured window of the workload run. It was compared with the simulator at
three lanes only, and at the sizes of the scratch copies above. Five lanes and
the other rows of the report were not run in the simulator.

The model starts keys 102 clocks after its reset, so that the result table's
rotating priority has the phase that the bench has after its table load. With
the other seven phases it gives 81.6% to 82.4%, a mean of 64.5 to 64.9 clocks
and a worst of 120 to 130.
