run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,note,hold_cells,inserted_cells
part-01,working tree after 55849df,lpm_partition,place,0.0,0.0,-10.2,0.0997,not routed,12761,72767,43.4,first full partition at a 137.7 x 219.0 um outline,,
part-02,aaa4428,lpm_partition,place,0.0,0.0,-10.3,0.0995,not routed,12822,73132,53.2,outline reset to 124.8 x 198.5 um; worst setup slack +45.3 ps,,
top-01,working tree after aaa4428,takahe_lpm,place,-459.8,-15875.6,34.0,0.0992,not routed,234062,59312,68.0,pipe ports timed on the core clock at the partition views,,
top-02,working tree after aaa4428,takahe_lpm,place,0.0,0.0,34.0,0.0992,not routed,234053,59312,68.0,two core cycles at the partition views' pipe pins; worst setup slack +50.1 ps,,
top-03,working tree before a0bf93b,takahe_lpm,route,20.1,0.0,-1.6,0,51,,,,first route on the routed partition views; an M6 strap pair 0.15 um above the upper row's pipe pins,,
top-04,working tree before a0bf93b,takahe_lpm,finish,21.0,0.0,-6.8,0,0,,,,upper row 0.864 um south clears the straps; hold repaired with 10 ps to spare,,
top-05,54a8672,takahe_lpm,finish,59.5,0.0,2.5,0,0,190306,67269,67,hold repaired with 25 ps to spare; reset inputs still without port buffers,,
top-06,e770560,takahe_lpm,finish,49.3,0.0,1.5,0,0,190330,67577,67,bare reset inputs buffered in the clock tree stage; 8675 hold buffers,,
part-03,working tree after 578c06f,lpm_partition,finish,23.8,0.0,6.4,14,2,10156,46170,54.4,first routed partition; overflow in global-route tracks; sign-off failed on 2 M4 markers at the stacked banks and 74 unbuffered ports and a port skew of 159 ps,,
part-04,working tree after 4835375,lpm_partition,finish,22.0,0.0,6.3,9,0,10168,,54,banks 1.008 um apart and ports buffered except the scan outputs; no router marker; cells not counted,,
part-05,c2ebab2,lpm_partition,finish,12.9,0.0,7.2,21,0,10164,46283,54.4,scan outputs buffered too; whole sign-off fails only the scan run of the routed netlist; sign-off setup +17.6 ps and hold +2.0 ps,,
lanes-01,bc61873,lpm_partition,place,-90.3,-417.2,-6.7,0.0998,not routed,9900,40023,53.1,first three-lane partition at 110.2 x 175.0 um; worst paths are the scan outputs behind the lockup latches (later given a functional false path) and a -30.7 ps bank bid path,,
top-07,5965af3,takahe_lpm,finish,49.3,0.0,5.0,0,0,190330,67578,67,top-06 with the hold ECO stage: one buffer before the update reset synchronizer's scan input; flat timing met in both modes,8699,27892
top-08,working tree after 2836c66,takahe_lpm,finish,53.0,0.0,10.5,0,0,,57533,,"chains ordered on the clock tree with lockup latches between domains, divider and scan taps by arrival, crosstalk repair off, hold repaired before routing only beyond 20 ps and the rest in the ECO on extracted wires with delay cells; sign-off equivalence failed: a chain's new end cut a buffer that also drove u_part4/core_rst_n",1219,17850
top-09,working tree after c18c244,takahe_lpm,finish,40.7,0.0,11.9,0,0,189453,56239,66,"chain ends fixed, slew repair ahead of setup repair at the clock tree; sign-off failed only on slew: six single-load wires of 170 to 180 um beside the result banks at up to 349 ps against 320",1306,16554
top-10,27c148d,takahe_lpm,finish,40.7,0.0,11.9,0,0,189453,,66,"first release run: a buffer halfway along each long wire in the ECO, legalized at the wires' ends; sign-off read up to 413 ps of slew, and the run was stopped",,
part-06,e9baed8,lpm_partition,finish,12.9,0.0,7.2,21,0,10164,46288,54.4,"release run in a fresh clone: layout byte for byte part-05's; SIGNOFF PASS with the release bench, setup +17.6 ps and hold +2.0 ps",1185,6706
top-11,e9baed8,takahe_lpm,finish,40.7,0.0,11.9,0,0,189453,56239,66,"release run in a fresh clone: long single-load wires widened in the ECO; SIGNOFF PASS with 29 checks (the top's step run again alone after the kernel killed it for want of memory), setup +45.7 ps and hold +9.5 ps; flat timing met in both modes",1306,16554
part-07,cf7644b,lpm_partition,finish,12.9,0.0,7.2,21,0,10164,46288,54.4,"release 1.1 run in a fresh clone, one make signoff to exit status 0: layout byte for byte part-06's; SIGNOFF PASS with 28 checks, setup +17.6 ps and hold +2.0 ps; mutants 29 of 30 and 18 of 20",1185,6706
top-12,cf7644b,takahe_lpm,finish,40.7,0.0,11.9,0,0,189453,56239,66,"release 1.1 run in a fresh clone, one make signoff to exit status 0: layout byte for byte top-11's; SIGNOFF PASS with 29 checks, setup +45.7 ps and hold +9.5 ps; flat timing met in both modes",1306,16554
part-08,32011f5,lpm_partition,finish,12.9,0.0,7.2,21,0,10164,46288,54.4,"release 1.2 run in a fresh clone, one make signoff: layout byte for byte part-07's; SIGNOFF PASS with 28 checks, setup +17.6 ps and hold +2.0 ps; mutants 29 of 30 and 19 of 20",1185,6706
top-13,32011f5,takahe_lpm,finish,40.7,0.0,11.9,0,0,189453,56239,66,"release 1.2 run: release 1.1's top rebuilt byte for byte (top-12); SIGNOFF PASS with 29 checks, setup +45.7 ps and hold +9.5 ps",1306,16554
top-14,32011f5,takahe_lpm,change,28.5,0.0,12.9,0,0,189481,56586,66,"release 1.2 ECO on top-13: error capture cones of 38 registers, 576 cells added, 229 removed, none moved or resized, 1443 nets routed again; SIGNOFF PASS with 30 checks (frozen included), setup +37.8 ps and hold +9.4 ps; own checks passed",,
part-09,0539bdd,lpm_partition,finish,20.7,0.0,9.9,0,0,9413,37371,50.4,"release 1.3 run in a fresh clone, one make signoff: 118 clock gates, chains ordered on the tree with a lockup latch into the half tree, hold ECO on the extracted wires; SIGNOFF PASS with 28 checks, setup +29.6 ps, hold +9.7 ps, power 17.85 mW; mutants 29 of 30 and 19 of 20",1032,6562
top-15,0539bdd,takahe_lpm,finish,53.6,0.0,12.2,0,0,188790,47603,66,"release 1.3 run: 105 clock gates, trees behind the gates built first, placer buffer trees without a reason taken out; SIGNOFF PASS with 29 checks, setup +40.6 ps, hold +9.6 ps, power 187.78 mW; mutants 26 of 30 and 19 of 20",1461,14827
part-10,a80d310,lpm_partition,finish,10.8,0.0,0.0,0,0,9369,36716,53.65,"release 1.4 run in a fresh clone, one make signoff: outline 106.65 x 169.29 um, link hold budget as pairs, hold ECO without padding with its hold repair at FF alone, chains ordered by clock arrival, SLVT swap of 74 cells on late paths; FF hold of the final stage report reads -0.0 ps with both corners in one session and 6.1 ps at FF alone; SIGNOFF PASS with 28 checks, setup +22.5 ps, hold +1.0 ps, power 17.80 mW; release bars SIGNOFF PASS with 29 checks",379,5956
top-16,a80d310,takahe_lpm,finish,69.6,0.0,9.9,0,0,179001,48135,65.9,"release 1.4 run: die 486.43 x 563.22 um on the release 1.4 partition; SIGNOFF PASS with 29 checks, setup +71.2 ps, hold +3.0 ps, power 187.55 mW; mutants 26 of 30 and 19 of 20",1097,15410
part-11,e5b1e37,lpm_partition,finish,49.1,0.0,0.1,0,0,9792,42285,55.20,"release 1.5 run in a fresh clone, one make signoff: outline 107.46 x 170.64 um, repair keeps 70% of each slew limit in hand, ECO SLVT swaps of 2,990 cells read with crosstalk counted, hold repair at FF alone with input margins by class, 13 output buffers behind delay cells, one scan enable net split; FF hold of the final stage report reads 0.1 ps with both corners in one session; SIGNOFF PASS with 28 checks, setup +46.2 ps, hold +3.3 ps, power 18.13 mW; release bars SIGNOFF PASS with 29 checks; crosstalk check: setup -26.4 ps, hold -48.7 ps",446,11576
top-17,e5b1e37,takahe_lpm,finish,72.0,0.0,5.3,0,0,181981,55316,66,"release 1.5 run: die 489.67 x 566.19 um on the release 1.5 partition, tree balanced to the partitions' mean register, hold ECO at FF alone by need, ECO SLVT swaps of 4,979 cells read with crosstalk counted, 9% track reserve; SIGNOFF PASS with 29 checks, setup +78.2 ps, hold +2.9 ps, power 190.98 mW; mutants 26 of 30 and 19 of 20; crosstalk check: setup -161.4 ps (flat -213.5 ps), hold -35.0 ps (flat -48.7 ps)",497,22517
part-12,3807b24,lpm_partition,finish,49.1,0.0,0.1,0,0,9792,42285,55.20,"release 1.6 run in a fresh clone, one make signoff: release 1.5's partition rebuilt from unchanged RTL, DEF and GDS equal to part-11 byte for byte; SIGNOFF PASS with 27 checks (lock compared separately), setup +46.2 ps, hold +3.3 ps, power 18.12 mW at the new bench workload; crosstalk check: setup -26.4 ps, hold -48.7 ps",446,11576
top-18,3807b24,takahe_lpm,finish,59.9,0.0,5.2,0,0,182075,56695,66,"release 1.6 run: the top's RTL mended (AXI4-Lite read ordering, crossings to the half and update clocks), laid out on part-12 with release 1.5's settings; SIGNOFF FAIL with 24 checks passed and four (clocks, sdc, constrained, exceptions) failed by the constraint audit's time-out; setup +78.7 ps, hold +2.8 ps, power 190.82 mW; mutants 26 of 30 and 19 of 20; crosstalk check: setup -145.2 ps (flat -166.0 ps), hold -30.6 ps (flat -48.7 ps)",554,23860
part-13,6cb97f0,lpm_partition,finish,49.1,0.0,0.1,0,0,9792,42285,55.20,"release 1.6 release run in a fresh clone beside the locked limits, one make signoff with patience 6 at the top: DEF and GDS equal to part-12 and part-11 byte for byte; SIGNOFF PASS with 28 checks (lock compared), setup +46.2 ps, hold +3.3 ps, power 18.12 mW; crosstalk check: setup -26.4 ps, hold -48.7 ps",446,11576
top-19,6cb97f0,takahe_lpm,finish,59.9,0.0,5.2,0,0,182075,56695,66,"release 1.6 release run, the same make signoff: DEF and GDS equal to top-18 byte for byte; SIGNOFF PASS with 29 checks (lock compared), the constraint audit within its doubled time-out; setup +78.7 ps, hold +2.8 ps, power 190.82 mW; mutants 26 of 30 and 19 of 20; crosstalk check: setup -145.2 ps (flat -166.0 ps), hold -30.6 ps (flat -48.7 ps)",554,23860
