ECO of the error capture
========================

Release 1.2 changes how ``ERR_CAPTURE`` chooses the error that it holds (the Takahe-LPM
interface, register table and section Errors). The change was made as an ECO on release
1.1's routed top, run top-14 (``runs/runs.csv``), from the RTL patch ``eco/rtl.patch``.
The released RTL, layout scripts and databases stay as they are, and the same
``make signoff`` that runs the ECO rebuilt release 1.1's layouts byte for byte first. The
figures below come from that run, in a fresh clone of ``32011f5`` (``runs/release_1_2.rst``).

Steps
-----

``flow/eco.mk`` copies the RTL and the bench into ``build/eco/`` and applies
``eco/rtl.patch`` and ``eco/bench.patch`` to the copies. The ECO then runs as make stages:

#. Synthesis of the patched RTL, with the top's script and constraints (7 seconds).
#. ``flow/eco_cones.tcl`` reads that netlist and walks back from the D pin of each changed
   register to registers, memories, partitions and ports. The changed registers are named in
   ``flow/settings/takahe_lpm.eco.tcl``: the error capture (``u_control.capture_*``, 37
   registers of the start and the new ``capture_dropped``) and bit 30 of the read data
   register. Their cones hold 361 gates and 724 nets, 363 of them from registers and macros.
#. ``flow/eco_change.tcl`` reads release 1.1's final database, takes out the fill and locks
   every start cell. Each cone gate is created under a new name, and each net from a
   register, memory or partition is connected to the start's net of that pin. A start net
   that feeds two or more new gates feeds them through one new buffer at its driver pin,
   so that its driver keeps its size and its timing. Each changed register is moved from
   its old D net to its new cone, and every gate that then drives nothing is removed,
   back to the registers.
#. New cells start at the mean of the pins that they connect to and are legalized with
   every start cell locked. The new register hangs on the clock leaf of the nearest
   register of its clock (``clknet_leaf_234__12395_``, 0.8 um away).
#. The new logic is repaired on the placed wires and, after an incremental route, again on
   the extracted wires. Both times every start cell and every net that the change left
   alone is held, so that only new cells are sized and only changed nets are buffered. Slew
   and hold are repaired at the hold ECO's margins (5% of each slew limit, 5 ps of hold).
   The repair may spend area freely on these paths, because the ECO's cells are about
   0.1% of the top's cell area.
#. The touched nets are routed incrementally after each repair, the rows are filled again,
   and the router's check, the antenna check and the timing reports are written. The GDS
   is merged as for the released top. The stage took 61 seconds and the GDS 13.

Change
------

===========================  ======  ============================================================
Item                         Count   Of which
===========================  ======  ============================================================
Cells added                  576     360 cone gates, 152 buffers of start nets' new loads, 63
                                     repair cells, 1 register
Cells removed                229     203 gates of synthesis and 26 repair buffers of the old
                                     cones
Start cells resized, moved   0, 0    every start cell held during repair and locked in placement
Nets with changed pins       840     written to ``build/takahe_lpm/change_cells.txt``
Nets routed again            1,443  sign-off's count, which adds the neighbours that the
                                     router moved
===========================  ======  ============================================================

Of the 361 cone gates one was taken out by the repair. The picture shows the start's cells
in grey, the added cells in red and the removed cells in blue, 214 by 162 um around the
change (``make runs/takahe_lpm_change_cells.png``). The new logic stands beside the old
cones in the control block and along the nets to its sources.

.. image:: takahe_lpm_change_cells.png
   :width: 480px
   :alt: Cells added and removed by the ECO

The ECO's sign-off configuration sets goals on these figures from an estimate, which is in
its comments. It was written from the cone figures after the stage's first trial runs on
the released database, and not before them. Those trials added 591 to 724 cells, as the
placement of the new cells and the buffering of start nets were settled.

Timing
------

The layout's own extraction, before and after the ECO (worst slack in ps, from
``build/takahe_lpm/change_before.summary`` and ``change.summary``):

=============  ==============  ==============  ==============  ==============
Scene          Setup before    Setup after     Hold before     Hold after
=============  ==============  ==============  ==============  ==============
func SS        +40.7           +28.5           +31.2           +34.3
func FF        +199.5          +199.6          +11.9           +12.9
shift SS       +154.0          +154.0          +31.2           +34.3
shift FF       +364.6          +364.6          +11.9           +12.9
=============  ==============  ==============  ==============  ==============

The worst path after the ECO at SS runs from the AXI4-Lite slave's request registers
through the copied decode of ``CONTROL[8]`` into the capture (half clock to core clock,
one core period). The cones stop only at registers, so they hold a copy of that decode
beside the start's. Before any repair the placed estimate missed by 386 ps. The repair on
the placed wires took it to +36.5 ps after routing, and the repair on the extracted wires
and the second route left +28.5 ps.

Sign-off of the released top (``takahe_lpm``) and of the changed top (``takahe_lpm_eco``)
in the same run (worst slack in ps):

=============  ==============  ==============  ==============  ==============
Scene          Setup, top-13   Setup, top-14   Hold, top-13    Hold, top-14
=============  ==============  ==============  ==============  ==============
func SS        +45.7           +37.8           +30.5           +33.6
func TT        +155.7          +156.3          +20.0           +21.8
func FF        +186.3          +186.8          +11.4           +12.7
shift SS       +223.2          +222.8          +30.5           +33.6
shift TT       +342.1          +342.1          +20.0           +21.8
shift FF       +360.6          +360.6          +9.5            +9.4
=============  ==============  ==============  ==============  ==============

The worst setup path of the changed top at SS is the ECO's path above, from
``u_control.u_slave.read_address[7]`` to ``u_control.capture_tag[6]``, at +37.8 ps. On
the released top the worst was +45.7 ps, between partitions 7 and 0. Hold is at least
+9.4 ps in every scene. Both sign-offs passed, with 29 checks at the released top and 30
at the changed top, whose frozen check compares it with the released one (record Whole
sign-off of takahe_lpm_eco).

Scan
----

The new register is a scan flop on chain 34, ahead of ``u_engine.read_pending``, the
nearest scan flop of its clock leaf. That flop's scan input came straight from another
scan flop of the core clock (``u_control.capture_tag[8]``), and its scan enable net drove
17 loads, so the chain keeps its clock domain and the enable tree stays within its fanout
of 32. Chain 34 now holds 2,211 flops
(``build/takahe_lpm/change_scan_chains.txt``), and a full load takes one more scan clock.
The floorplan and scan check and the scan shift simulation of all 36 chains pass on the
changed top.

Left off the chains, the register would have cost little: its output could not be set by
a shift and its input could not be observed, so the faults of its own six gates and of
its pins would go untested. It would also have been the only plain flop outside the
dividers, which the floorplan and scan check fails. Joining the chain costs three net
changes and one scan clock.

Tests
-----

``eco/bench.patch`` adds the port-level tests of the new rule to the bench's errors run,
using the error injection of ``CONTROL`` and AXI4-Lite reads of ``ERR_CAPTURE``,
``ERR_CAPTURE_PTR`` and the counters: each severe kind after a corrected error and a
corrected error after each severe kind, errors of different kinds on several pipes on one
clock, bit 30 after one error and after a dropped one, and ``CONTROL[8]`` and the half
reset swept across an error with a read at the first clock that can serve one. On release
1.1's RTL the errors run fails at its limit of 25 misses (simulator, ``+test=errors``):

.. code-block:: text

   MISS core clock 2961: ERR_CAPTURE reads 8300558c and ERR_CAPTURE_PTR 00000000 after 70 errors, expected c300558c
   MISS core clock 7725: ERR_CAPTURE after step 1 of corrected, uncorrectable, root parity (0020) reads a100eea8, expected f40091ba
   MISS core clock 7735: ERR_CAPTURE_PTR after step 1 of corrected, uncorrectable, root parity (0024) reads 000007fe, expected 00000fff
   MISS core clock 9369: ERR_CAPTURE after two corrected (0020) reads a30012ec, expected e30012ec
   bench: stopping after 25 misses
   BENCH FAIL

The misses show a held corrected error that is not replaced, bit 30 at 0, a pointer that
does not follow the held error, and the wrong pipe taken on one clock. The run reached
the ``CONTROL[8]`` sweep, whose first steps missed bit 30, and stopped there at its limit,
before the half reset sweep. That sweep checks only the clear, which the change leaves as
it was, so it is not expected to fail on release 1.1; that was not run.

The sign-off's mutant check of the ECO's configuration drew one mutant in the changed
logic (``lpm_control.sv:346``, a constant in the clear of the capture), and the bench
catches it. Its survivors are the top's 11, 18 and 98, as at the released top, which the
unit testbenches catch. Before the draw, 17 one-line changes to the capture logic, made by
hand in scratch copies that are not kept, each failed the errors run.

Not checked
-----------

- The bench cannot see at its ports that two errors or an error and a clear fall on one
  clock. The sweeps cross the clear over the errors and require both outcomes; a probe
  inside the design, not kept, showed that they meet. If the latencies change, the
  sweeps could pass without meeting.
- Crosstalk, as for the released top.
- The estimate behind the goals on the change's size was written after trial runs.
