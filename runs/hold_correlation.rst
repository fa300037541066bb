Hold correlation of the ECO with sign-off
=========================================

The hold ECO (``flow/eco.tcl``) repairs hold on the layout tool's own extraction, in
one session at the fast corner with both modes loaded as scenes. Sign-off extracts the
layout again with its own extractor and times each mode and corner in a session of its
own. Where the two read the same end differently, the ECO's margin either spends cells
that sign-off does not need or leaves ends that sign-off reads short. In release 1.4 the
partition's worst hold at sign-off was +1.0 ps, at a pipe input in shift mode at FF
(``pipe_key_dst[29]``), where the ECO asked for 6 ps.

This record compares the two readings on release 1.4's final layouts (runs part-10 and
top-16, read in place from that release's build), finds the cause of the offset one
factor at a time, and sets the ECO's margins by class from it. The offset is always the
ECO's slack less sign-off's slack at the same end, so a positive offset means the ECO
reads the end better than sign-off does.

How the readings were taken
---------------------------

The ECO's reading is the hold ECO session rebuilt outside the flow: the release's final
database, the kit's libraries of the fast corner alone, the functional and shift
constraints read as two scenes before extraction, the platform's wire values, and the
layout tool's extraction with the kit's rules. Sign-off's reading is its own ``sta.tsv``
for each mode at FF, which lists every end with its worst path. The ends are the 50
worst of each level in each mode by sign-off's slack. Each factor was then swapped in
the ECO's session, one at a time, and the same ends were timed again.

The factors
-----------

Sign-off's session differs from the ECO's in these respects:

- Parasitics. Sign-off extracts in a session of its own with its own extractor and
  reads the SPEF (``parasitics/FF.spef``). The ECO hands the layout tool's extraction to
  the timer directly. Extracting in the layout tool with couplings, writing the SPEF and
  reading it back gave the same slacks to 0.01 ps as the direct hand-over, so the offset
  lies in the extractor, not in the hand-over.
- Libraries. Sign-off reads its own copies of the SEQ libraries. They differ from the
  kit's in one respect only: the ``when`` condition is removed from the clock gate's
  CLK to GCLK falling arc, 10 arcs in each library, for every threshold and corner.
- Cut resistances. Sign-off sets the resistance of every via layer before it extracts
  (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm). The platform's wire
  settings, which the ECO reads, already give the tool the same figures.
- Derates and analysis. Both sessions take their derates from the same lines of the
  constraints (5% early and late, 10% on the memories). Setting on-chip variation
  explicitly, as sign-off does, changed nothing.
- The ports' reference. The port budgets count from the register nearest the mean
  clock arrival, which ``at_mean_arrival`` picks while the constraints are read. The ECO
  reads its constraints before extraction and with both modes in the session. Sign-off
  reads them after the SPEF, one mode a session.
- The corner. The ECO's hold session loads the fast corner alone, as sign-off does.
  Loading both corners was tried as the contrast.

Median offset at the 50 worst ends, by class, with the range in brackets (ps):

=======================================  ====================  ===================  ===================
Partition session                        Pipe inputs, shift    Link inputs, func    Register ends, func
=======================================  ====================  ===================  ===================
ECO as built                             +6.9 [+6.4, +7.5]     -1.5 [-2.3, -1.4]    +1.2 [+0.2, +4.3]
Sign-off's SEQ libraries                 +6.9                  -1.5                 +1.2
Sign-off's cut resistances               +6.9                  -1.5                 +1.2
On-chip variation set explicitly         +6.9                  -1.5                 +1.2
Sign-off's SPEF                          +1.9 [+1.8, +2.0]     -2.2                 +0.0 [+0.0, +0.7]
Constraints after extraction, one mode   +4.4 [+3.9, +5.0]     +0.5                 +1.2
SPEF and reference together              -0.3 [-0.4, -0.3]     -0.2                 +0.0
Both corners loaded                      +5.8                  +5.6                 +1.2
=======================================  ====================  ===================  ===================

The register ends of the functional mode are 13 ends at D and memory pins, with 22 scan
hops beside them at +0.8 ps (range -0.2 to +2.1 ps). In shift mode all 50 worst ends are
pipe inputs.

==========================================  ====================  ===================  ====================
Top session                                 Pipe and scan inputs  AXI inputs, shift    Scan hops, func
                                            of the partitions,
                                            shift
==========================================  ====================  ===================  ====================
ECO as built, at FF alone                   +11.5 [+9.0, +12.9]   +7.4 [+6.0, +7.7]    +0.7 [-0.4, +2.0]
Sign-off's SEQ libraries                    +11.5                 +7.4                 +0.7
Sign-off's SPEF                             +0.5 [+0.5, +0.5]     +0.8                 +0.0 [-0.1, +0.0]
Constraints after extraction, one mode      +10.6                 +6.5                 +0.7
SPEF and reference together                 +0.7                  +0.9                 +0.0
Both corners loaded                         +11.5                 +7.4                 +0.7
==========================================  ====================  ===================  ====================

The cause is the extractor. With sign-off's SPEF the ECO's session reads every
register end within 0.7 ps of sign-off and every input within 2.3 ps. The input ends
move most because their slack is the difference of two clock arrivals (the reference
register's and the capturing register's), each through a different branch of the tree,
and the two extractors read the tree's wide wires differently. At the partition the
reference adds the rest. Read before extraction, ``at_mean_arrival`` picks another
register, 2.2 ps off at the pipe inputs. One mode a session with the constraints read
before extraction reads exactly as the ECO does. With both swapped the partition's pipe
inputs agree within 0.4 ps, its link inputs within 0.3 ps and its register ends within
0.7 ps. The libraries, the cut resistances, the derates and the analysis type explain none of
it. At the top the reference moves the offset by under 1 ps.

What the ECO can read and what it cannot
----------------------------------------

The layout tool has one extractor, and no option of it came closer to sign-off's: the
direct hand-over and the SPEF written with couplings read alike, and the cut
resistances are already the same. Reading the constraints again after extraction in
the ECO's two-mode session made the partition's pipe inputs worse, +15.4 ps, because the
reference is then picked with both modes' scenes in view. Neither cause can be removed
inside the ECO's session with the installed layout tool, so the remaining offset is
taken into the margin by class.

Margins
-------

Each level keeps its margin for the ends between registers, which already covers their
offset (the partition's 6 ps against a median of 1.2 ps there, the top's 5 ps against at
most 2.0 ps). A few of the partition's ends at memory pins and in the half clock's reset
logic read 2 to 4.3 ps apart, which the 6 ps still covers. The inputs whose ends sign-off reads worse take the difference as a margin
of their own (``eco_hold_port_margins`` in each level's back-end settings), added to the
paths from those inputs in both modes before the repair:

===========  ==================================  =============  ======================  ========
Level        Inputs                              Worst offset   Extra margin            ECO's
                                                                                        margin
===========  ==================================  =============  ======================  ========
Partition    ``pipe_key_*``                      7.5 ps         7.5 - 1.2 = 6.3, 6.5    12.5 ps
Top          ``pipe*_key_*``, ``scan_in*``       12.9 ps        12.9 - 2.0 = 10.9, 11   16 ps
Top          ``axi_*``, ``upd_*``                7.7 ps         7.7 - 2.0 = 5.7, 6      11 ps
===========  ==================================  =============  ======================  ========

The partition's link inputs, which the ECO reads 1.4 to 2.3 ps worse than sign-off, keep
the level's 6 ps. The update inputs were not among the worst ends and take the AXI
figure, since their registers are the top's own as well.

Result
------

Both levels were built again with the margins, and the top with its hold repair at FF
alone and without padding (Hold cells of the partition by class, section Release 1.5), in
this worktree's build with 4 threads. The partition's sign-off ``slack`` and
``electrical`` checks were run on its new layout (``signoff run -j 4
signoff/lpm_partition.toml --only slack,electrical``), and both passed::

   PASS  electrical   13 of 13 items passed, 314 s
   PASS  slack        36 of 36 items passed, 314 s
   figures: period_ns=0.8889 setup_slack_ns=0.022539 hold_slack_ns=0.004754

======================================  ===========  ===========
Partition, sign-off at FF               Release 1.4  Release 1.5
======================================  ===========  ===========
Worst hold, shift (``pipe_key_dst``)    +1.0 ps      +4.8 ps
Worst hold, func (scan hop)             +4.8 ps      +4.8 ps
Worst setup at SS, func                 +22.5 ps     +22.5 ps
Hold cells                              379          399
Pipe input hold cells                   58           78
======================================  ===========  ===========

The pipe inputs now end at the same sign-off slack as the scan hops. On the new layout
the offset at the 50 worst shift ends came out at +6.6 to +8.3 ps at the pipe inputs, a
little above the 7.5 ps that the margin was set from, so these ends keep about 4 ps at
sign-off rather than 4.8 ps where an end lies at the margin.

The project's own timing of the new layouts (``make measure`` and ``make link_timing``)
passed at every level, mode and corner. The top's final stage report, which loads both
corners in one session, and flat timing, setup and hold in ps:

=========  =================  =================  =================  =================
Scene      Top, release 1.4   Top, release 1.5   Flat, release 1.4  Flat, release 1.5
=========  =================  =================  =================  =================
SS, func   69.6, 34.6         82.2, 27.7         10.9, 15.5         10.9, 15.5
FF, func   204.9, 9.9         188.0, 5.2         204.9, 6.3         188.0, 5.2
SS, shift  163.5, 34.6        188.8, 27.7        169.6, 15.5        188.4, 15.5
FF, shift  369.8, 13.8        363.9, 5.2         369.8, 6.3         363.9, 5.2
=========  =================  =================  =================  =================

The clock report passed at every level, mode and corner, and the link groups hold by
35.9 ps or more at FF, flat and through the views. The worst hold of the top and of flat
timing at FF is now the top's own margin of 5 ps on paths between its registers, where
the padding ECO had left 9.9 ps.

The top's sign-off was not run here. At FF alone the ECO's session reads the new top's
ends behind the pipe and scan inputs at 17 ps or more, behind the AXI and update inputs
at 11.1 ps or more, and between registers at 5.2 ps or more. With the offsets above,
sign-off should read about 4, 3.4 and 3.2 ps there. Release 1.4's top signed off at
+3.0 ps.

The ends
--------

Release 1.4's 50 worst hold ends of each level and mode at FF, by sign-off's slack,
with the ECO's reading of the same end (ps). "Scan hop" is a path into a scan input
between two registers, and "register" one into a D pin.

Partition
~~~~~~~~~

Functional mode:

================================================================  ============  ======  ========  ======
End                                                               Class         ECO     Sign-off  Offset
================================================================  ============  ======  ========  ======
``u_return.g_entry[9].entry[28]/SI``                              scan hop      6.5     4.8       +1.7
``u_return.g_entry[16].entry[27]/SI``                             scan hop      6.7     4.8       +1.9
``u_return.g_entry[17].entry[21]/SI``                             scan hop      6.7     5.0       +1.7
``u_return.g_entry[3].entry[34]/SI``                              scan hop      6.8     5.3       +1.5
``u_stage.access_wdata[59]/D``                                    register      6.5     5.7       +0.9
``u_return.g_entry[10].entry[28]/SI``                             scan hop      7.3     5.7       +1.6
``u_stage.g_bank[2].u_eval.eval_best_ptr[1]/SI``                  scan hop      6.8     6.0       +0.8
``u_stage.ring_out_data[172]/SI``                                 scan hop      6.5     6.1       +0.3
``u_root_lookup.u_root.u_ram/wd_in[5]``                           memory pin    8.1     6.1       +2.0
``u_exit_queue.exit_data[32]/SI``                                 scan hop      6.8     6.3       +0.5
``u_stage.g_bank[2].u_eval.eval_external_below[14]/SI``           scan hop      6.3     6.5       -0.2
``u_exit_queue.u_leave_queue.g_entry[2].entry[14]/SI``            scan hop      6.7     6.5       +0.2
``u_stage.access_wdata[54]/D``                                    register      7.5     6.5       +1.0
``u_stage.access_wdata[50]/D``                                    register      6.9     6.8       +0.2
``u_clocks.fifo_reset_half/D``                                    register      11.2    6.9       +4.3
``u_stage.slot_nibble[39]/SI``                                    scan hop      9.0     7.0       +2.1
``u_stage.slot_key[400]/SI``                                      scan hop      7.1     7.0       +0.1
``u_stage.node_access_rdata[50]/SI``                              scan hop      7.3     7.1       +0.2
``u_root_lookup.u_root.u_ram/wd_in[6]``                           memory pin    8.5     7.2       +1.4
``u_return.g_entry[6].entry[6]/SI``                               scan hop      8.5     7.3       +1.2
``u_stage.u_bank[1].u_ram.u_ram/addr_in[1]``                      memory pin    11.0    7.3       +3.7
``u_stage.arrival[176]/D``                                        link input    6.1     7.5       -1.4
``u_stage.ring_out_data[168]/SI``                                 scan hop      8.4     7.6       +0.8
``u_stage.arrival[29]/D``                                         link input    6.1     7.6       -1.5
``u_stage.arrival[110]/D``                                        link input    6.2     7.6       -1.4
``u_stage.arrival[101]/D``                                        link input    6.2     7.6       -1.5
``u_stage.arrival[104]/D``                                        link input    6.1     7.6       -1.5
``u_stage.slot_walk[387]/SI``                                     scan hop      7.8     7.7       +0.1
``u_stage.arrival[39]/D``                                         link input    6.2     7.7       -1.5
``u_stage.arrival[102]/D``                                        link input    6.3     7.8       -1.4
``u_stage.slot_walk[556]/SI``                                     scan hop      7.8     7.9       -0.1
``u_stage.arrival[120]/D``                                        link input    6.5     8.0       -1.5
``u_stage.arrival[192]/D``                                        link input    6.2     8.0       -1.8
``u_stage.access_wdata[53]/D``                                    register      8.5     8.0       +0.5
``u_stage.arrival[173]/D``                                        link input    6.8     8.2       -1.3
``u_stage.arrival[293]/D``                                        link input    6.2     8.2       -2.0
``u_stage.slot_nibble[85]/SI``                                    scan hop      9.7     8.2       +1.5
``u_stage.access_wdata[52]/D``                                    register      9.4     8.2       +1.2
``u_stage.g_bank[2].u_eval.eval_result_base[13]/SI``              scan hop      9.4     8.2       +1.1
``u_exit_queue.u_root_queue.g_entry[5].entry[26]/SI``             scan hop      9.2     8.3       +0.9
``u_stage.arrival[221]/D``                                        link input    6.1     8.4       -2.3
``u_stage.access_wdata[63]/D``                                    register      8.9     8.4       +0.5
``u_stage.arrival[289]/D``                                        link input    6.1     8.4       -2.3
``u_root_lookup.u_root.u_ram/wd_in[13]``                          memory pin    10.7    8.4       +2.2
``u_stage.arrival[239]/D``                                        link input    6.2     8.4       -2.3
``u_stage.leave_data[23]/SI``                                     scan hop      8.7     8.5       +0.2
``u_stage.arrival[236]/D``                                        link input    6.2     8.5       -2.3
``u_root_lookup.u_root.u_ram/we_in``                              memory pin    10.9    8.5       +2.3
``u_stage.access_wdata[48]/D``                                    register      9.3     8.6       +0.7
``u_stage.g_bank[1].u_eval.eval_best_valid/SI``                   scan hop      9.0     8.6       +0.4
================================================================  ============  ======  ========  ======

Shift mode:

================================================================  ============  ======  ========  ======
End                                                               Class         ECO     Sign-off  Offset
================================================================  ============  ======  ========  ======
``u_key_input.entry_dst[0][29]/D``                                pipe input    8.2     1.0       +7.1
``u_key_input.entry_dst[2][19]/D``                                pipe input    8.6     1.5       +7.1
``u_key_input.entry_dst[1][19]/D``                                pipe input    8.7     1.7       +7.0
``u_key_input.entry_dst[3][19]/D``                                pipe input    8.8     1.7       +7.1
``u_key_input.entry_dst[1][22]/D``                                pipe input    8.2     1.7       +6.5
``u_key_input.entry_dst[0][19]/D``                                pipe input    8.8     1.8       +7.0
``u_key_input.entry_tag[3][14]/D``                                pipe input    8.8     2.1       +6.6
``u_key_input.entry_dst[2][22]/D``                                pipe input    8.6     2.2       +6.4
``u_key_input.entry_tag[0][1]/D``                                 pipe input    9.2     2.4       +6.9
``u_key_input.entry_tag[2][1]/D``                                 pipe input    9.3     2.4       +6.9
``u_key_input.entry_dst[3][22]/D``                                pipe input    9.3     2.4       +6.8
``u_key_input.entry_tag[1][1]/D``                                 pipe input    9.3     2.4       +6.9
``u_key_input.entry_tag[3][4]/D``                                 pipe input    9.3     2.4       +6.8
``u_key_input.entry_dst[0][6]/D``                                 pipe input    9.3     2.5       +6.8
``u_key_input.entry_tag[2][14]/D``                                pipe input    9.5     2.6       +6.8
``u_key_input.entry_dst[2][6]/D``                                 pipe input    9.6     2.6       +6.9
``u_key_input.entry_dst[2][10]/D``                                pipe input    9.7     2.7       +7.1
``u_key_input.entry_dst[1][6]/D``                                 pipe input    9.6     2.7       +6.8
``u_key_input.entry_dst[0][15]/D``                                pipe input    9.7     2.7       +7.0
``u_key_input.entry_dst[0][7]/D``                                 pipe input    9.6     2.8       +6.8
``u_key_input.entry_dst[3][6]/D``                                 pipe input    9.7     2.8       +6.9
``u_key_input.entry_tag[1][4]/D``                                 pipe input    9.6     2.8       +6.8
``u_key_input.entry_tag[3][1]/D``                                 pipe input    9.7     2.8       +6.9
``u_key_input.entry_tag[2][4]/D``                                 pipe input    9.7     2.8       +6.8
``u_key_input.entry_dst[2][7]/D``                                 pipe input    9.7     2.8       +6.9
``u_key_input.entry_tag[2][13]/D``                                pipe input    10.0    3.0       +7.0
``u_key_input.entry_dst[1][15]/D``                                pipe input    10.0    3.0       +7.0
``u_key_input.entry_tag[1][14]/D``                                pipe input    9.7     3.0       +6.7
``u_key_input.entry_dst[2][15]/D``                                pipe input    10.1    3.1       +7.0
``u_key_input.entry_dst[0][10]/D``                                pipe input    10.1    3.1       +7.0
``u_key_input.entry_tag[0][14]/D``                                pipe input    9.8     3.1       +6.7
``u_key_input.entry_dst[1][10]/D``                                pipe input    10.2    3.1       +7.0
``u_key_input.entry_tag[3][13]/D``                                pipe input    10.7    3.2       +7.5
``u_key_input.entry_tag[0][4]/D``                                 pipe input    10.0    3.2       +6.8
``u_key_input.entry_tag[1][13]/D``                                pipe input    10.2    3.2       +7.0
``u_key_input.entry_dst[0][3]/D``                                 pipe input    10.1    3.3       +6.8
``u_key_input.entry_dst[3][3]/D``                                 pipe input    10.1    3.3       +6.8
``u_key_input.entry_dst[0][16]/D``                                pipe input    10.2    3.3       +6.9
``u_key_input.entry_dst[1][3]/D``                                 pipe input    10.2    3.4       +6.8
``u_key_input.entry_tag[1][9]/D``                                 pipe input    9.9     3.4       +6.5
``u_key_input.entry_tag[0][9]/D``                                 pipe input    9.9     3.4       +6.5
``u_key_input.entry_tag[3][15]/D``                                pipe input    10.3    3.4       +6.8
``u_key_input.entry_tag[0][15]/D``                                pipe input    10.2    3.5       +6.7
``u_key_input.entry_dst[3][30]/D``                                pipe input    10.7    3.5       +7.2
``u_key_input.entry_dst[1][30]/D``                                pipe input    10.7    3.5       +7.1
``u_key_input.entry_tag[2][15]/D``                                pipe input    10.2    3.6       +6.6
``u_key_input.entry_tag[3][3]/D``                                 pipe input    10.4    3.6       +6.8
``u_key_input.entry_tag[0][13]/D``                                pipe input    10.7    3.6       +7.1
``u_key_input.entry_dst[3][7]/D``                                 pipe input    10.5    3.6       +6.8
``u_key_input.entry_dst[0][0]/D``                                 pipe input    10.2    3.6       +6.6
================================================================  ============  ======  ========  ======

Top
~~~

Functional mode:

================================================================  ============  ======  ========  ======
End                                                               Class         ECO     Sign-off  Offset
================================================================  ============  ======  ========  ======
``u_results.data_bank[4][4]/SI``                                  scan hop      14.7    12.9      +1.8
``u_crossbar.g_buffer[1].u_queue.g_entry[1].entry[16]/SI``        scan hop      14.6    13.0      +1.6
``u_crossbar.g_buffer[1].u_queue.g_entry[1].entry[40]/SI``        scan hop      14.5    13.0      +1.5
``u_results.g_input[2].u_queue.g_entry[3].entry[23]/SI``          scan hop      14.0    13.0      +0.9
``u_results.ret_data[113]/SI``                                    scan hop      13.8    13.4      +0.4
``u_crossbar.g_buffer[0].u_queue.g_entry[0].entry[15]/SI``        scan hop      14.9    13.5      +1.4
``u_results.g_input[6].u_queue.g_entry[5].entry[19]/SI``          scan hop      14.1    13.6      +0.5
``u_crossbar.g_buffer[3].u_queue.g_entry[1].entry[40]/SI``        scan hop      14.5    13.6      +0.9
``u_results.g_input[2].u_queue.g_entry[0].entry[8]/SI``           scan hop      14.2    13.7      +0.5
``u_results.g_input[2].u_queue.g_entry[0].entry[31]/SI``          scan hop      13.8    13.7      +0.1
``u_results.g_input[4].u_queue.g_entry[1].entry[32]/SI``          scan hop      14.6    13.8      +0.8
``u_crossbar.g_buffer[5].u_queue.g_entry[2].entry[66]/SI``        scan hop      14.0    13.9      +0.1
``u_crossbar.g_buffer[4].u_queue.g_entry[1].entry[30]/SI``        scan hop      15.3    13.9      +1.4
``u_crossbar.g_buffer[0].u_queue.g_entry[0].entry[21]/SI``        scan hop      15.5    13.9      +1.6
``u_crossbar.g_buffer[6].u_queue.g_entry[1].entry[42]/SI``        scan hop      14.5    14.0      +0.5
``u_crossbar.g_buffer[4].u_queue.g_entry[0].entry[71]/SI``        scan hop      15.1    14.0      +1.1
``u_crossbar.g_buffer[1].u_queue.g_entry[1].entry[11]/SI``        scan hop      14.9    14.1      +0.9
``u_control.capture_ptr[1]/SI``                                   scan hop      16.1    14.1      +2.0
``u_crossbar.g_buffer[2].u_queue.g_entry[1].entry[50]/SI``        scan hop      14.6    14.1      +0.5
``u_crossbar.g_buffer[3].u_queue.head_fast[0]/SI``                scan hop      14.6    14.1      +0.5
``u_crossbar.inj_data[628]/SI``                                   scan hop      15.3    14.1      +1.2
``u_results.g_input[5].u_queue.g_entry[0].entry[0]/SI``           scan hop      14.8    14.2      +0.7
``u_results.g_input[3].u_queue.g_entry[5].entry[15]/SI``          scan hop      14.8    14.2      +0.6
``u_crossbar.credits[5][2]/SI``                                   scan hop      14.7    14.2      +0.5
``u_crossbar.g_buffer[0].u_queue.g_entry[2].entry[6]/SI``         scan hop      14.9    14.2      +0.7
``u_crossbar.g_buffer[2].u_queue.g_entry[1].entry[7]/SI``         scan hop      14.6    14.3      +0.3
``u_crossbar.g_buffer[0].u_queue.g_entry[0].entry[33]/SI``        scan hop      15.7    14.4      +1.4
``u_crossbar.g_buffer[1].u_queue.g_entry[0].entry[54]/SI``        scan hop      14.7    14.4      +0.4
``u_results.read_entry[5][5]/SI``                                 scan hop      14.6    14.4      +0.2
``u_crossbar.g_buffer[1].u_queue.g_entry[1].entry[53]/SI``        scan hop      16.1    14.4      +1.8
``u_crossbar.g_buffer[3].u_queue.g_entry[1].entry[46]/SI``        scan hop      15.4    14.4      +0.9
``u_results.g_input[0].u_queue.g_entry[2].entry[1]/SI``           scan hop      14.9    14.5      +0.4
``u_crossbar.g_buffer[5].u_queue.g_entry[0].entry[19]/SI``        scan hop      15.4    14.5      +0.9
``u_crossbar.g_buffer[0].u_queue.g_entry[2].entry[72]/SI``        scan hop      15.7    14.5      +1.2
``u_results.g_input[3].u_queue.g_entry[4].entry[25]/SI``          scan hop      14.8    14.6      +0.3
``u_results.g_input[6].u_queue.g_entry[0].entry[0]/SI``           scan hop      15.1    14.6      +0.6
``u_crossbar.g_buffer[4].u_queue.g_entry[0].entry[9]/SI``         scan hop      15.2    14.6      +0.6
``u_crossbar.g_buffer[2].u_queue.g_entry[1].entry[28]/SI``        scan hop      15.3    14.6      +0.7
``u_results.g_input[3].u_queue.g_entry[5].entry[24]/SI``          scan hop      15.6    14.7      +0.9
``u_crossbar.g_buffer[1].u_queue.g_entry[1].entry[56]/SI``        scan hop      16.1    14.7      +1.4
``u_crossbar.g_buffer[0].u_queue.g_entry[2].entry[28]/SI``        scan hop      15.9    14.7      +1.2
``u_crossbar.g_buffer[0].u_queue.g_entry[0].entry[51]/SI``        scan hop      16.2    14.7      +1.5
``u_results.g_input[4].u_queue.g_entry[5].entry[22]/SI``          scan hop      14.8    14.7      +0.0
``u_crossbar.g_buffer[6].u_queue.g_entry[1].entry[64]/SI``        scan hop      15.1    14.7      +0.3
``u_crossbar.g_buffer[0].u_queue.g_entry[2].entry[47]/SI``        scan hop      15.9    14.8      +1.1
``u_crossbar.inj_data[65]/SI``                                    scan hop      15.4    14.8      +0.6
``u_crossbar.g_buffer[3].u_queue.g_entry[0].entry[69]/SI``        scan hop      16.6    14.9      +1.7
``u_crossbar.g_buffer[1].u_queue.g_entry[2].entry[35]/SI``        scan hop      14.9    14.9      -0.0
``u_crossbar.g_buffer[1].u_queue.g_entry[0].entry[0]/SI``         scan hop      14.5    14.9      -0.4
``u_crossbar.g_buffer[6].u_queue.g_entry[0].entry[73]/SI``        scan hop      15.5    14.9      +0.6
================================================================  ============  ======  ========  ======

Shift mode:

================================================================  ============  ======  ========  ======
End                                                               Class         ECO     Sign-off  Offset
================================================================  ============  ======  ========  ======
``u_part7/scan_in[1]``                                            scan input    15.6    3.0       +12.6
``u_part7/scan_in[3]``                                            scan input    20.2    7.3       +12.8
``u_part7/pipe_key_tag[0]``                                       pipe input    21.3    8.6       +12.7
``u_part7/pipe_key_dst[23]``                                      pipe input    21.4    8.6       +12.8
``u_part7/pipe_key_dst[13]``                                      pipe input    21.1    8.7       +12.4
``u_part7/pipe_key_dst[3]``                                       pipe input    21.2    8.8       +12.4
``u_part7/pipe_key_dst[28]``                                      pipe input    21.2    9.0       +12.3
``u_part7/pipe_key_dst[18]``                                      pipe input    21.4    9.0       +12.4
``u_part7/pipe_key_tag[11]``                                      pipe input    21.9    9.2       +12.7
``u_part7/pipe_key_dst[1]``                                       pipe input    21.5    9.3       +12.2
``u_part7/pipe_key_dst[31]``                                      pipe input    22.0    9.3       +12.7
``u_part6/pipe_key_tag[0]``                                       pipe input    21.3    9.5       +11.8
``u_part7/pipe_key_dst[20]``                                      pipe input    22.0    9.5       +12.5
``u_part6/pipe_key_dst[23]``                                      pipe input    21.1    9.6       +11.4
``u_part7/pipe_key_dst[17]``                                      pipe input    22.0    9.7       +12.4
``u_part6/pipe_key_tag[6]``                                       pipe input    21.4    10.0      +11.5
``u_part6/pipe_key_tag[11]``                                      pipe input    21.7    10.0      +11.7
``u_part6/pipe_key_dst[3]``                                       pipe input    21.5    10.1      +11.4
``u_part6/pipe_key_dst[28]``                                      pipe input    21.4    10.1      +11.3
``u_part6/pipe_key_dst[13]``                                      pipe input    21.6    10.2      +11.4
``u_part6/pipe_key_dst[1]``                                       pipe input    21.5    10.3      +11.2
``u_part6/pipe_key_dst[31]``                                      pipe input    21.8    10.3      +11.4
``u_part7/pipe_key_dst[12]``                                      pipe input    22.9    10.4      +12.5
``u_control.u_slave.write_address[7]/D``                          AXI input     17.8    10.5      +7.4
``u_part6/pipe_key_dst[20]``                                      pipe input    22.0    10.6      +11.5
``u_part7/pipe_key_dst[25]``                                      pipe input    23.0    10.6      +12.4
``u_part7/pipe_key_dst[5]``                                       pipe input    23.1    10.7      +12.5
``u_part6/pipe_key_dst[17]``                                      pipe input    22.3    10.8      +11.5
``u_control.u_slave.write_data[6]/D``                             AXI input     18.5    10.8      +7.7
``u_part0/pipe_key_dst[11]``                                      pipe input    21.0    10.9      +10.1
``u_part7/pipe_key_tag[12]``                                      pipe input    23.4    10.9      +12.5
``u_part7/pipe_key_dst[21]``                                      pipe input    23.5    11.2      +12.4
``u_part0/pipe_key_dst[28]``                                      pipe input    21.1    11.2      +9.9
``u_part0/pipe_key_dst[23]``                                      pipe input    21.2    11.2      +9.9
``u_part0/pipe_key_dst[3]``                                       pipe input    21.1    11.2      +9.9
``u_part0/pipe_key_tag[11]``                                      pipe input    21.1    11.2      +9.9
``u_part7/pipe_key_dst[4]``                                       pipe input    23.7    11.3      +12.4
``u_part6/pipe_key_dst[12]``                                      pipe input    22.8    11.3      +11.4
``u_part0/pipe_key_dst[1]``                                       pipe input    21.2    11.3      +9.9
``u_control.u_slave.read_address[3]/D``                           AXI input     18.8    11.4      +7.5
``u_part1/pipe_key_dst[15]``                                      pipe input    20.4    11.4      +9.0
``u_control.u_slave.write_address[0]/D``                          AXI input     17.4    11.4      +6.0
``u_part5/pipe_key_tag[11]``                                      pipe input    20.8    11.4      +9.3
``u_part7/pipe_key_dst[2]``                                       pipe input    24.0    11.5      +12.5
``u_part7/pipe_key_dst[26]``                                      pipe input    24.4    11.5      +12.9
``u_part0/pipe_key_dst[13]``                                      pipe input    21.4    11.5      +9.9
``u_part5/pipe_key_tag[6]``                                       pipe input    20.9    11.5      +9.3
``u_part4/pipe_key_dst[0]``                                       pipe input    21.0    11.5      +9.4
``u_part5/pipe_key_dst[28]``                                      pipe input    20.9    11.6      +9.4
``u_part0/pipe_key_dst[20]``                                      pipe input    21.5    11.7      +9.8
================================================================  ============  ======  ========  ======

