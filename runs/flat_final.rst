Flat timing and clock figures of the routed levels
==================================================

``make -k measure MEASURE_STAGE=final`` was run at commit ``f24cb00`` on the routed
partition (run part-05) and the routed top with its hold ECO (run top-07), with the
partition's netlist and extracted parasitics read for all eight instances, one corner a
session. The RTL was that of ``5f90840``. Every item of the run passed. The run before it,
at ``5965af3``, gave the same figures, but its clock report of the top alone read the
placed partition's timing views in place of the routed ones; flat timing and the flat
clock report read the partition's netlist and were not affected.

Clock insertion and skew
------------------------

Every item of the clock report passed at both corners and in both modes, on each level
and flat:

.. code-block:: text

   PASS  insertion_core_clk     latest sink 512.4 ps from the level's clock pin, at most 600 ps, 66331 sinks
   PASS  insertion_half_clk     latest sink 522.9 ps from the level's clock pin, at most 700 ps, 2186 sinks
   PASS  insertion_update_clk   latest sink 555.3 ps from the level's clock pin, at most 700 ps, 331 sinks
   PASS  partition_skew         worst 21.7 ps (core_clk in u_part2), at most 80 ps
   PASS  block_skew_core_clk    42.8 ps over 66331 sinks, at most 100 ps
   PASS  crossing_skew          worst 64.7 ps (core_clk and update_clk) over 10 divided clocks, at most 80 ps
   clock report: flat func SS, 0 failed

The SLVT share is 3.4% of the partition's 46,283 cells and 9.2% of the top's 67,562.

Flat timing
-----------

=====  ======  ============  ==========  ===========  =========
Mode   Corner  Setup WNS     Setup TNS   Hold WNS     Verdict
=====  ======  ============  ==========  ===========  =========
func   SS      +13.0 ps      0           +27.1 ps     pass
func   FF      +194.8 ps     0           +6.6 ps      pass
shift  SS      +140.8 ps     0           +27.1 ps     pass
shift  FF      +366.3 ps     0           +8.2 ps      pass
=====  ======  ============  ==========  ===========  =========

The worst functional setup path at SS lies inside a partition
(``u_part4/u_stage.inject_outstanding[2]`` to ``[4]``), 4.6 ps below the partition's
own sign-off figure of +17.6 ps.

Two changes since the run at commit ``c97c32b``, which read -436.0 ps of setup and
-0.1 ps of hold in functional mode at SS:

- **Partition scan inputs.** The top's functional constraints disable the checks from
  a partition's clock pin to its scan inputs at the partition views, since a scan input
  captures nothing while ``scan_en`` is held at 0. The flat constraints now disable the
  same checks at the 32 flops that the partitions' scan inputs reach through their
  buffers, and the flat script's ``scan_input_checks`` item fails unless each of those
  flops shows its ``SE`` pin held at 0 by the case analysis. With the ``scan_en`` case
  analysis left out of a scratch copy of the constraints, that item failed with all
  32 flops listed. The shift mode times these paths against the scan clock and
  disables none (``0 scan-input checks disabled in this mode``).
- **Hold ECO on the top.** The functional hold at SS from ``scan_in[35]`` to the scan
  input of the update reset synchronizer's first stage read -0.1 ps flat and +16.5 ps at
  the top alone: the port's budget counts from the core clock's mean arrival, which the
  partitions' registers set flat, and that stage is clocked about 120 ps after it. The
  top's hold ECO stage (``flow/eco.tcl``) put one buffer before the pin and routed four
  nets again with no router or antenna violation; the path now has 27 ps or more.

.. code-block:: text

   PASS  scan_input_checks      32 flops with the scan-input check disabled for 32 partition scan inputs, scan enable not held at 0: 0
   PASS  port_budgets           39 port constraint lines of the top, missing here: none, added here: none
   PASS  setup                  worst slack 13.0 ps, TNS 0.0 ps, failing endpoints 0
   PASS  hold                   worst slack 27.1 ps, TNS 0.0 ps, failing endpoints 0
   flat timing: func SS setup worst 13.0 TNS 0.0, hold worst 27.1 TNS 0.0, 0 failed

Every crossing among the functional clocks is timed: check_setup is clean and no clock
group or false path stands between functional clocks (38 clock pairs with timed paths in
``crossings.rpt``). The top's multicycle paths at the partition pipe pins are reached
flat, with a setup window of 1777.8 ps:

.. code-block:: text

   PASS  multicycle_partition_pipe_inputs 392 pins, setup window 1777.8 ps and hold window 0.0 ps as in the top's constraints, worst slack 275.45 and 139.90 ps
   PASS  multicycle_partition_pipe_outputs 416 pins, setup window 1777.8 ps and hold window 0.0 ps as in the top's constraints, worst slack 684.56 and 148.60 ps
