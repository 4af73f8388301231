Fourth pass
===========

This pass routed the slice again with global-route layer adjustments that move its wiring off M2 and M3, tried two fixes at the top against the central channel's overflow and the hold buffers on its scan paths, and kept one.

Slice run slice-r4
------------------

Run slice-r4 has the inputs of run slice-r3 up to its clock tree (the same synthesis, placement and tree databases, reused by their hashes), and routes with two changes (``flow/npm_slice/pre_route.tcl``, ``flow/flow.mk``):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Measured
   * - global-route layer adjustments 0.50 on M2, 0.40 on M3, 0.20 on M4 and 0.15 on M5 and M6, against the platform's 0.25 on every layer
     - global routing of run slice-r3 filled M2 and M3 (44 and 45% of their capacity) and left M5 and M6 nearly empty (12 and 5%); the first detailed-routing pass then took 1 h 10 min and left 26,879 markers, two thirds of them on M2 and M3 (end-of-line keep-out, shorts and spacing beside cell pins)
     - global route 580,431 um without overflow after 14 extra passes; demand on M2 171,297 (226,722 in run slice-r3), M3 286,280 (337,936), M4 176,041 (132,309), M5 122,076 (71,212), M6 28,907 (20,106). First detailed-routing pass 43 min 53 s, 22,131 markers
   * - detailed routing at 10 threads, other stages at 8 (13 from run slice-r5 on)
     - detailed routing is most of the slice's run; the count is fixed so that the run repeats
     - see the pass times above and below

Repair at global routing took 32.6 minutes, left setup at 0.0 ps against the slow corner (with the flow's margin of 0) and met hold with its 10 ps margin after 797 hold buffers; the whole global-routing stage took 51 min 24 s.

Top: slice port registers beside their pins (run top-r12), taken out
--------------------------------------------------------------------

In the placement of run top-r10, each slice's record and command bits reached the three entry registers of their port (``npm_slice_port``) on average 55.4 um east or west of the slice pin that feeds them (4,801 loads; 370 of them within 10 um). The central channel's overflow in run top-r10 sat mostly on these nets and on the select logic beside them. Run top-r12 set each slice's 792 port registers, after global placement, in the half of the channel next to that slice, in pin order, in 17 rows over 107 um centred under the slice's data pins, and then pulled each cell of the ports' read selects and of the select points to the mean place of the moved cells that drive it. Detailed placement legalized them. Run top-r11, the same at 60% fill, failed detailed placement on three cells beside slice 7 after design repair (DPL-0036); run top-r12 used 50%.

In a scratch trial of the same step on run top-r10's global placement (at 60% fill, before design repair), the registers sat 12.9 um from their pins on average after legalization, and the slices' record and command nets shrank from 124,253 to 55,013 um of half-perimeter. But the select points, now a column pitch apart under each column's pins, drew the lanes and their select nets out instead:

.. list-table::
   :header-rows: 1

   * - Placed database, five extra global-routing passes
     - Overflow (tracks)
     - Wire (um)
     - Setup after placement repair (SS)
   * - run top-r10 (GPL's placement)
     - 159,246 (M6 120,970)
     - 1,724,406
     - -126.2 ps, TNS -3,640 ps (slice scan inputs)
   * - run top-r12 (port registers beside their pins)
     - 226,615 (M6 173,748)
     - 1,788,077
     - -262.2 ps, TNS -10,759 ps (``u_merge/cmd_data[28]``, the command lane's last segment)

The global-routing figures come from the same script on both databases (``global_route -congestion_iterations 5`` after the top's own slice obstructions and layer adjustments, 2 threads), not from the flow's routing stage. The step was taken out again. The cause stands: the channel section under each column holds the two slices' ports (1,584 entry registers, about 577 um2), their read selects, the select point and the lane registers, about 57% of the rows in the section before hold buffers by an estimate from the cells' areas, where the architecture planned the select cells at about 15%.

Top: clock gate balance
-----------------------

The tree builder leaves the top's gated branches well ahead of its free ones. On the tree database of run top-r10, read at SS alone, 114 clock gates drive only ``clk`` registers of the top; the mean arrival at the registers under one of them was up to 60.9 ps ahead of the mean of all the top's ``clk`` registers after the flow's other balancing. On the tree as built in run top-r14, before any balancing, 106 gates qualify (eight more sit over control-clock registers) and the greatest gap is 54.7 ps. Of the 20,529 cells named as hold buffers in run top-r10's tree database, followed forward to the first pin that is not another hold buffer, 10,415 end at scan inputs: 3,790 at those of the egress's deposit engine and 3,677 at those of the eight record ports. Shift paths are short, so these misses come from clock skew between the registers of a chain, which runs through gated and free branches alike.

``npm_balance_gates`` (``flow/npm/clock_arrivals.tcl``) now runs after the slices' branch is split off and before the balance of the top against the slices: in rounds, it puts delay cells in front of each such gate's clock pin until its registers are within half a delay cell of the mean, learning the delay of one cell from the round before. In its first form, on run top-r10's finished tree (scratch, outside the flow), it took three rounds and 104 delay cells, and left the greatest gap at 10.5 ps.

Run top-r13 ran it in a scratch copy of the flow (the flow's placement, whose global route came out identical to run top-r10's, then the tree stage with the new step). The gates it delayed then included some over control-clock registers, which are timed on ``clk`` through the bypass multiplexer as well: the control registers' arrivals spread from 414.6 to 749.0 ps, the control clock's balance then added its own delay, and after the tree the flow found 18,972 hold misses, the worst -313.7 ps in the control unit. Its greatest gap before balancing, 316.4 ps, was such a gate's: control registers under it are clocked some 315 ps before the ``clk`` registers until the control clock's own balance runs. The run was stopped, and gates over any control-clock register are now left to the control clock's own balance.

Slice run slice-r4, stopped
---------------------------

Run slice-r4's first two detailed-routing passes left 22,131 and 4,259 markers (44 and 61 minutes at 10 threads, with the top's runs beside it), and its third had counted 3,622 at the end of its sweep when the run was stopped. Of the 4,259 after the second pass, 1,137 were M5 spacing markers, as many as after the second pass of run slice-r3 (1,135) although global routing had put 71% more wire on M5: a count that did not follow the routing. Routing 40 of the slice's edge-pin nets alone on run slice-r4's global-route database (``detailed_route -droute_end_iter 3``, every other net and cell removed) left 80 M5 spacing markers, two for each pin, each between the pin's wire and the edge band's M5 obstruction beside it, 48 nm apart over the band's full depth. The obstructions are wider than M5's minimum width, and M5's spacing table asks 72 nm of wide metal. The detailed router cannot move a pin, so the pass count would have run to its limit of 64. Marking the obstructions with M5's minimum design-rule width left the same 80 markers; standing them off at 72 nm left none. Run slice-r4 was stopped, and ``edge_band.tcl`` now takes the gap from M5's spacing table for wide metal. The tracks beside each pin stay closed to the router, since a wire there would come within 72 nm of the obstruction.

Run top-r14 is the flow with the step, from the RTL and floorplan of run top-r10 and the same slice views; its placement came out as run top-r10's. The step found 106 gates, put 70 delay cells in front of them in the first round and 4 in the second, and left the greatest gap at 12.1 ps. Against run top-r10, each read at one corner alone on the database after the tree and its repair (the project's scratch script, functional mode, placement parasitics):

.. list-table::
   :header-rows: 1

   * - After the tree
     - run top-r10
     - run top-r14
   * - setup at SS
     - -229.6 ps, TNS -158.3 ns
     - -199.3 ps, TNS -130.2 ns (``u_merge/g_port[6].u_cmd_port/read_select[0]``, and the slices' scan inputs at -197.5)
   * - hold at SS
     - -168.6 ps
     - -158.0 ps, TNS -56.8 ns (scan input of ``u_ingress/launch_data[105]``)
   * - hold at FF
     - -158.4 ps
     - -149.5 ps, TNS -113.7 ns (scan inputs of the deposit port)
   * - hold buffers inserted by the tree stage's repair
     - 14,466
     - 13,901, with 18,933 hold misses before repair; repair reported that it could not mend them all (RSZ-0064)

The step gained 30 ps of setup and 565 hold buffers, not more. At SS the top's 20,630 ``clk`` register clock pins are reached at 676.0 ps or later but for the divider flop (1st percentile), 739.0 ps at the median, 795.6 ps at the 95th percentile and 885.0 ps at the latest: 210 ps between the 1st percentile and the latest within the tree builder's own tree, against the 100 ps skew limit. Scan paths between neighbouring registers on different leaves carry that spread, and the gated branches were only a small part of it.

The same global-routing script on the databases after the tree (five extra passes, 2 threads, about 1.5 hours each) gave 208,942 tracks of overflow and 1,923,611 um of wire for run top-r10, and 207,065 tracks and 1,921,088 um for run top-r14: the gate balance leaves the channel's overflow as it was.

Slice run slice-r5
------------------

Run slice-r5 routes with the edge band's new gap, at 13 threads, from the same clock tree database. Its global route: 580,937 um without overflow; repair at global routing left setup at 0.0 ps and met hold with its 10 ps margin after 838 hold buffers (45 min 45 s for the stage). Its detailed routing at 13 threads, with the top's trial runs and CI beside it for the first two passes: 21,277 markers after the first pass (39 min 20 s; 200 of them M5 spacing, against 1,320 in run slice-r4), 3,037 after the second (1 h 2 min), 1,948 after the third, then 39, 5 and 5 after passes four to six (a few minutes each), and 2 from the eighth pass to the last, the 60th; detailed routing took 3 h 23 min in all, with 454,869 um of wire. The two markers are M4 spacing at the read-data pins of match memories 1 and 3 (``way_rdata[102]`` and ``[34]``), the same two that run slice-r1 left. The slice's GDS, views and sign-off run of this pass were still to come when this record was written.

Next steps
----------

* The slice: from run slice-r5's routed database, its GDS, its views, one corner to a session, and its full sign-off run, whose figures replace run slice-r1's in the pending list. Global routing and detailed routing are one hashed stage of the slice's flow, so a stopped detailed route repeats the 46 minutes of global routing and its repair: they should be two stages.
* The central channel: the channel cannot hold eight three-entry ports as well as the lane. In run top-r14's placement each slice's two ports are about 370 um2 of cells (244 for the record port, 125 for the command port), 2,958 um2 for the eight, and the select points 373 um2, against about 6,400 um2 of rows in the channel between the ends; a port is 1.5% of the slice's outline. Either each slice's port (``npm_slice_port``) moves into the slice behind its record and command pins, which leaves the channel the select points and lane registers that the architecture planned at about 15%, or the port's depth comes down; both change the RTL of both levels and the handshake across the slice edge, whose budgets then need a new look, and so need the report of runs top-r10 and top-r12 as their reason.
* The top's tree: 210 ps between the 1st percentile and the latest register at SS. The tree builder's own tree is not balanced to the skew limit over a die of this size; an own trunk to the strips, the ends and the channel, with the builder's tree below each tap, is the next thing to try, before hold repair.
* The scan hops into the slices, as in the third pass.
