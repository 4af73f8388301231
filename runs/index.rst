Runs
====

Each row is one flow run that reached the stage shown. Slack and hold are at the slow and fast corners with ideal clocks until the clock tree is built, in ps. Overflow is from global routing where it was run. Area is standard-cell area. The records below the table give cause and fix for the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage
     - WNS func
     - TNS func
     - WNS bist
     - Hold (FF)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice-p1
     - ``npm_slice``
     - STREAMS 64, 77,336 cells
     - placed
     - -228.5
     - -460,882
     - -228.5
     - -20.5
     - not run
     - not run
     - not measured
   * - slice-p2
     - ``npm_slice``
     - 57,003 cells
     - placed, setup repair
     - +1.1
     - 0
     - +1.1
     - -16.9
     - not run
     - not run
     - not measured
   * - slice-p3
     - ``npm_slice``
     - 61,796 cells
     - placed, setup repair
     - -1.2
     - -3.8
     - -1.2
     - -16.8
     - not run
     - not run
     - not measured
   * - slice-p4
     - ``npm_slice``
     - STREAMS 32, 61,368 cells
     - placed, setup repair
     - +0.4
     - 0
     - +0.4
     - -16.8
     - not run
     - not run
     - not measured
   * - slice-p5
     - ``npm_slice``
     - STREAMS 32, 61,368 cells
     - placed, setup repair
     - +2.1
     - 0
     - +2.1
     - -16.8
     - not run
     - not run
     - 9,462
   * - slice-p6
     - ``npm_slice``
     - commit 47c9f57, chains stitched after global placement
     - placed, setup repair
     - -85.4
     - -2,374
     - -85.4
     - -17.1
     - not run
     - not run
     - not measured
   * - slice-p7
     - ``npm_slice``
     - commit 47c9f57, 58,042 cells
     - placed, setup repair
     - +0.4
     - 0
     - +0.4
     - -16.8
     - not run
     - not run
     - 11,849 with memories
   * - slice-c1
     - ``npm_slice``
     - as slice-p7
     - clock tree, setup and hold repair
     - not reported
     - not reported
     - not reported
     - 4,212 hold buffers inserted
     - not run
     - not run
     - not measured
   * - slice-g1
     - ``npm_slice``
     - as slice-p7, after slice-c1
     - global route, setup and hold repair
     - +0.1
     - 0
     - not reported
     - +10.0 (with a 10 ps margin)
     - 0
     - not run
     - not measured
   * - top-p1
     - ``npm``
     - 76,037 cells, trial slice abstract
     - placed
     - -862.4
     - -556,694
     - not run
     - -194.7
     - not run
     - not run
     - 13,174
   * - top-p2
     - ``npm``
     - as top-p1
     - placed
     - -251.0
     - -86,157
     - -251.0
     - -186.8
     - not run
     - not run
     - 13,045
   * - top-p3
     - ``npm``
     - as top-p1
     - placed, setup repair
     - -73.8
     - -2,649
     - -73.8
     - -186.7
     - 0
     - not run
     - 12,719
   * - top-p4
     - ``npm``
     - commit 00782b0, 55,051 cells, slice views from slice-c1
     - placed, setup repair
     - -37.8
     - -133.1
     - -37.8
     - -75.7
     - not run
     - not run
     - 9,954
   * - slice-r1
     - ``npm_slice``
     - RTL of 74ba04e, flow of 1aab13b, 58,049 cells, chains stitched after global placement
     - placed, setup repair
     - 0.0
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r1
     - ``npm_slice``
     - as above
     - clock tree, memory tap, setup and hold repair
     - 0.0
     - 0
     - not reported
     - -89.4 (9,378 hold buffers)
     - not run
     - not run
     - not measured
   * - slice-r1
     - ``npm_slice``
     - as above
     - global route, setup and hold repair
     - 0.0
     - 0
     - not reported
     - -103.4
     - 0
     - not run
     - not measured
   * - slice-r1
     - ``npm_slice``
     - as above
     - routed, sign-off run
     - -22.7
     - -129.7
     - -22.7
     - -91.5 (16 endpoints)
     - 0
     - 2 router markers, 266 M5.W.3
     - 11,542
   * - slice-r1
     - ``npm_slice``
     - as above, sign-off again under the top RTL and testbench of 4893e38
     - routed, sign-off run (SIGNOFF OPEN, 21 checks passing, netlist simulation 24 of 24)
     - -22.7
     - -129.7
     - -22.7
     - -91.5 (16 endpoints)
     - 0
     - 2 router markers, 266 M5.W.3
     - 11,542
   * - top-r1
     - ``npm``
     - RTL of 74ba04e, flow of 1aab13b, slice views from the clock tree of slice-r1
     - placed, setup repair
     - -676.6
     - -11,641.6
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r1
     - ``npm``
     - as above
     - clock tree, slice branch, no repair
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r1
     - ``npm``
     - as above
     - global route
     - not reported
     - not reported
     - not reported
     - not reported
     - not converged after 30 passes
     - not run
     - not measured
   * - top-r2
     - ``npm``
     - RTL of 38936c2, slice views of slice-r1, floorplan with 30 um strips and 12 um column channels
     - placed, setup repair
     - -759.9
     - -5,434.5
     - not reported
     - not reported
     - not run
     - not run
     - 11,536 at the floorplan
   * - top-r2
     - ``npm``
     - as above
     - clock tree, stopped in repair
     - -825.7
     - -47,264.3
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r3
     - ``npm``
     - as above, 320 ps design slew limit
     - placed, setup repair
     - -75.6
     - -3,012.9
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r4
     - ``npm``
     - as above, scan outputs under slice 4, divider tap and balance
     - clock tree, setup repair, stopped in hold repair
     - -113.9
     - -7,441.3
     - not reported
     - 19,589 endpoints, -444.6
     - not run
     - not run
     - not measured
   * - top-r5
     - ``npm``
     - as above, divider and phase flops unscanned
     - clock tree, setup and hold repair (12,845 hold buffers)
     - -131.1
     - -7,455.6
     - not reported
     - -403.6 (``u_clock/ctl_phase``)
     - stopped: no access point for ``bist_addr[0]`` of slices 0 and 4
     - not run
     - not measured
   * - top-r6
     - ``npm``
     - RTL of 38936c2, slice views of slice-r1, columns on a 0.192 um step, phase flop delayed
     - placed, setup repair
     - 5.8
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r6
     - ``npm``
     - as above
     - clock tree, setup and hold repair (21,008 hold buffers, 40% allowance)
     - -190.5
     - -25,475.1
     - not reported
     - -274.1 (TNS -98.2 ns)
     - stopped: no access point for ``bist_addr[0]`` of slices 0 and 4
     - not run
     - 14,396
   * - slice-r2
     - ``npm_slice``
     - RTL of 38936c2, flow of f87eaae, edge band, placement density 0.56
     - placed, setup repair
     - 0.0
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r2
     - ``npm_slice``
     - as above
     - clock tree, memory tap, setup and hold repair (1,273 hold buffers)
     - 0.0
     - 0
     - not reported
     - -72.4 in the FF clock tree view
     - not run
     - not run
     - not measured
   * - slice-r2
     - ``npm_slice``
     - as above
     - global route, setup and hold repair
     - 0.0
     - 0
     - not reported
     - not reported
     - 0 after 14 extra passes
     - not run
     - not measured
   * - slice-r2
     - ``npm_slice``
     - as above
     - detailed route, cut off in its second pass when the machine was replaced
     - not reported
     - not reported
     - not reported
     - not reported
     - 0
     - 26,879 router markers after the first pass
     - not measured
   * - top-r7
     - ``npm``
     - RTL of 38936c2, flow of f87eaae, slice views from the clock tree of slice-r2
     - placed, setup repair
     - -116.3 (slice scan inputs)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r7
     - ``npm``
     - as above
     - clock tree, setup and hold repair (21,812 hold buffers)
     - -204.7 (slice scan inputs)
     - not reported
     - not reported
     - -176.7 read one corner at a time
     - not run
     - not run
     - not measured
   * - top-r7
     - ``npm``
     - as above
     - global route, stopped after 18 extra passes
     - not reported
     - not reported
     - not reported
     - not reported
     - 10,869 after 15 extra passes
     - not run
     - not measured
   * - top-r8
     - ``npm``
     - as top-r7, hard blockages in the column channels
     - cut off in placement when the machine was replaced
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r3
     - ``npm_slice``
     - as slice-r2, on the new machine
     - clock tree, memory tap, setup and hold repair
     - 0.0
     - 0
     - not reported
     - -66.0 in the TT clock tree view, as slice-r2
     - not run
     - not run
     - not measured
   * - slice-r3
     - ``npm_slice``
     - as above
     - detailed route, still running when recorded
     - not reported
     - not reported
     - not reported
     - not reported
     - 0
     - 5,386 router markers after the second pass
     - not measured
   * - top-r9
     - ``npm``
     - flow of 95104a9, slice views from the clock tree of slice-r3
     - placement, stopped in detailed placement (22 cells not legalized)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r10
     - ``npm``
     - flow of 398e1aa, slice views from the clock tree of slice-r3, soft blockages in the column channels
     - placed, setup repair
     - -126.2 (slice scan inputs)
     - -3,640
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r10
     - ``npm``
     - as above
     - clock tree, setup and hold repair (14,466 hold buffers)
     - -229.6 read at SS alone (-204.5 in the flow)
     - -158,321 read at SS alone
     - not reported
     - -158.4 read at FF alone
     - not run
     - not run
     - not measured
   * - top-r10
     - ``npm``
     - as above
     - global route
     - not reported
     - not reported
     - not reported
     - not reported
     - 54,164, 27,831 and 26,652 in the 20,000 gcells listed after 5, 10 and 15 extra passes; stopped
     - not run
     - not measured
   * - slice-r4
     - ``npm_slice``
     - inputs of slice-r3 to its clock tree; flow of 675f616 (route layer adjustments, routing at 10 threads)
     - global route, setup and hold repair (797 hold buffers)
     - 0.0
     - 0
     - not reported
     - met with the 10 ps margin
     - 0 (580,431 um)
     - not run
     - not measured
   * - slice-r4
     - ``npm_slice``
     - as above
     - detailed route, stopped in its third pass: 1,137 M5 spacing markers against its own edge band, which no pass could clear
     - not reported
     - not reported
     - not reported
     - not reported
     - 0
     - 22,131 and 4,259 router markers after the first two passes
     - not measured
   * - slice-r5
     - ``npm_slice``
     - inputs of slice-r3 to its clock tree; flow of e2c72e5 (edge band gap 72 nm, routing at 13 threads)
     - global and detailed route, setup and hold repair (838 hold buffers)
     - 0.0
     - 0
     - not reported
     - met with the 10 ps margin
     - 0 (580,937 um)
     - routed: 2 router markers after 60 passes (M4 spacing at two match memory pins), 3 h 23 min
     - not measured
   * - top-r11
     - ``npm``
     - flow of 23d4845 at 60% port fill, slice views from the clock tree of slice-r3
     - placement: detailed placement failed (DPL-0036, 3 cells beside slice 7)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r12
     - ``npm``
     - flow of 23d4845, port registers beside their pins at 50% fill
     - placed, setup repair
     - -262.2 (command lane)
     - -10,759
     - not reported
     - not reported
     - 226,615 after 5 extra passes (scratch global route; 159,246 for top-r10's placement)
     - not run
     - not measured
   * - top-r13
     - ``npm``
     - scratch copy of the flow of c63aa0e before gates over control registers were excluded; placement as top-r10
     - clock tree, setup repair; stopped in hold repair
     - -197.5 (slice scan inputs)
     - -17,624
     - not reported
     - 18,972 misses at SS before repair, worst -313.7 (control unit)
     - not run
     - not run
     - not measured
   * - top-r14
     - ``npm``
     - flow of e2c72e5 (clock gate balance), slice views from the clock tree of slice-r3; placement as top-r10
     - placed, setup repair
     - -126.2 (slice scan inputs)
     - -3,640
     - not reported
     - not reported
     - 159,246 after 5 extra passes (scratch global route of the placed database)
     - not run
     - not measured
   * - top-r14
     - ``npm``
     - as above
     - clock tree, gate balance (74 delay cells), setup and hold repair (13,901 hold buffers)
     - -199.3 read at SS alone
     - -130,227 read at SS alone
     - not reported
     - -149.5 read at FF alone (-158.0 at SS)
     - 207,065 after 5 extra passes (scratch global route; 208,942 for top-r10's tree database)
     - not run
     - not measured
   * - slice-r6
     - ``npm_slice``
     - merge ports in the slice (7befb97), 58,262 cells; 200 ps for every merge output
     - placement repair, stopped
     - -31.6 to -74.0 (``rec_data``)
     - -989
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r7
     - ``npm_slice``
     - as slice-r6, 350 ps for the merge data (cb1ee9d)
     - placed, setup repair
     - 0.0
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r7
     - ``npm_slice``
     - as above
     - clock tree, setup repair; stopped
     - -277.4 (command queue clock gate enables)
     - -6,696
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r8
     - ``npm_slice``
     - command register through a multiplexer, queue entries written on every command (1a3d355)
     - placed, setup repair
     - -37.0 (``u_command/out``)
     - -423
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r8
     - ``npm_slice``
     - as above
     - clock tree, setup repair; stopped after 532 passes
     - -67.5 (``u_command/out``)
     - -1,829
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r9
     - ``npm_slice``
     - ``cmd_ready`` selects the command register last, 300 ps for the readies (b1a3828), scan output buffers; 58,776 cells
     - placed, setup repair
     - 0.0
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r9
     - ``npm_slice``
     - as above
     - clock tree, setup and hold repair, delay cells at the scan input latches
     - 0.0
     - 0
     - not reported
     - 8,151 misses before repair, 232 hold buffers
     - not run
     - not run
     - not measured
   * - slice-r9
     - ``npm_slice``
     - as above
     - global route and repair (8 hold buffers), 80,105 cells; stopped before detailed routing
     - -1.1 (``u_command/out``, 5 endpoints)
     - -2
     - not reported
     - -10.7 left at ``u_coalescer/queue_count`` (flow, RSZ-0064)
     - 0 (584,853 um)
     - not run
     - not measured
   * - top-r15
     - ``npm``
     - merge without slice ports (7befb97), 42,820 cells; slice views from the clock tree of slice-r5
     - placed, setup repair
     - -247.2 (slice scan inputs)
     - -4,139
     - not reported
     - not reported
     - 21,179 after 5 extra passes (scratch global route; 159,246 for top-r10)
     - not run
     - not measured
   * - top-r15
     - ``npm``
     - as above
     - clock tree, gate balance (16 delay cells), setup and hold repair (14,923 hold buffers)
     - -380.3 (slice scan inputs)
     - -8,474
     - not reported
     - -239.0 at the phase flop, 13,212 misses before repair
     - 21,416 after 5 extra passes, 0 after 13 (scratch global route, 1,367,780 um)
     - not run
     - not measured
   * - top-r16
     - ``npm``
     - launch register for each row (c57f75e), scan hop exception, tree buffers 100 um apart; 42,817 cells; slice views from the clock tree of slice-r5
     - placed, setup repair
     - +0.7
     - 0
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r16
     - ``npm``
     - as above
     - clock tree, gate balance (42 delay cells), setup and hold repair (11,021 hold buffers)
     - -75.5 (``u_ingress/framing_errors``)
     - -7,203
     - not reported
     - -162.9 left at a scan input of ``u_bist`` (flow); at FF alone, 3,213 endpoints miss in the functional mode and 400 in shift
     - 0 (1,355,763 um, the flow's stage)
     - detailed route: 37,804 markers after the first pass (1 h 51 min at 6 threads), stopped
     - 10,441 (65,226 cells, 12,691 hold buffers)
   * - slice-r11
     - ``npm_slice``
     - commit 3e32efe (reorder buffer's constant bits) from synthesis, on a replaced machine
     - global route with repair, first detailed-routing pass
     - 0.0 (repair at global route)
     - 0
     - not reported
     - -11.4 left at ``u_command/cmd_data[67]`` (flow, with its 10 ps margin)
     - 0 (572,325 um)
     - 21,375 markers after the first pass (34 min 47 s at 13 threads); run ended by the session's stop
     - not measured (78,408 cells, 15,247 hold buffers by name)
   * - top-r17
     - ``npm``
     - slice views from the clock tree of slice-r11; larger M2 to M4 reserves in the strips and ends
     - clock tree, gate balance, setup and hold repair (2,638 hold buffers)
     - -94.4 (``u_egress/u_deposit/u_flit_gate`` enable)
     - -6,769
     - not reported
     - -235.7 left at the phase flop (``u_clock/ctl_phase``), -104.0 ns in all (flow)
     - 0 (1,399,607 um, the flow's stage)
     - not run
     - not measured
   * - slice-r12
     - ``npm_slice``
     - as slice-r11, repair after global routing with a 10% slew margin (commit 0ff2320), on a replaced machine
     - global route with repair, detailed routing
     - 0.0 (repair at global route)
     - 0
     - not reported
     - -10.7 left at ``u_command/cmd_data[26]`` (flow, with its 10 ps margin)
     - 0 (572,325 um)
     - 21,478 markers after the first pass (45 min 23 s at 13 threads), 3,275 after the second (1 h 0 min), 2 from the sixth pass to the twentieth (2 h 57 min in all)
     - not measured
   * - top-r18
     - ``npm``
     - as top-r17, region reserves 3 um short of the slices (commit 0ff2320)
     - clock tree as top-r17; global route
     - -94.4 (flow), -109.7 at SS read in a scratch session (``u_config/slice_cfg_data[116]``)
     - -7,087
     - not reported
     - -235.3, -104.7 ns in all (scratch session at FF); -38.3 and -178 ps after a second hold repair in a scratch session
     - 0 (1,381,396 um; M2 and M4 resources 1,693,069 and 2,479,835)
     - not run
     - not measured
   * - top-r19
     - ``npm``
     - phase flop toggling on its own (2c04d70); tree options, delay cells at the tree's loads, second hold repair (38e08c6); 42,809 cells
     - clock tree, setup and two hold repairs (15,063 hold buffers), global route, first detailed-routing pass
     - -75.6 (``u_ingress/slice_hdr_data[106]``, scratch session at SS)
     - -1,032
     - not reported
     - met (scratch session at FF; one endpoint 50.6 ps short in the flow's two-corner repair with its 10 ps margin)
     - 0 (1,397,414 um, the flow's stage, 21 min 50 s)
     - 28,408 markers after the first detailed-routing pass (1 h 35 min 50 s at 6 threads), 24,645 a fifth into the second; stopped to free memory for the slice's ECO stage
     - not measured (72,153 cells)
   * - slice-r12e
     - ``npm_slice``
     - slice-r12 with the ECO stage: supply pins of the latch delay cells (commit 1195093)
     - ECO, GDS, views, full sign-off (static drop 0.53%)
     - -14.8 (sign-off, ``cfg_data_q[26]``)
     - -97
     - -14.8
     - -14.6 (sign-off, ``hdr_q[74]``)
     - 0 (as slice-r12)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 11,621.7
   * - slice-r13
     - ``npm_slice``
     - ``ICGx4`` SLVT clock gates, SLVT tree without dummy loads, port register moves, scan enable split (commits b5da885 and 32e7f1e)
     - clock tree (views at 269.6 ps of mean insertion at SS), global route with repair; detailed routing running at the end of the pass
     - -0.13 (repair at global route, ``rec_data[185]``)
     - -0.1
     - not reported
     - +4.2 (flow, short of its 10 ps margin; 8,585 hold buffers after the tree)
     - 0 (574,440 um)
     - not reported
     - not measured
   * - top-r20
     - ``npm``
     - SLVT tree and slices' branch, scan enable split (commit 4191fc8), on slice-r13's first tree views
     - clock tree, setup and two hold repairs (11,913 hold buffers), global route
     - -56.9 (flow, ``u_egress/u_deposit/g_buffer[6]``)
     - -5,665
     - not reported
     - -107.8 left at ``u_ingress/u_header_skid/out_data[90]`` scan input, -7.7 ns in all (flow)
     - 0 (1,408,542 um, 20 min 53 s)
     - not run
     - not measured
   * - slice-r14
     - ``npm_slice``
     - slice-r13 with clock gates split at 48 registers (commit a03ec40)
     - GDS, views, full sign-off (``SIGNOFF OPEN``, 23 passed)
     - -9.0 (sign-off, output ``rec_data[93]``)
     - -109 (outputs) and -4.4
     - -9.0
     - -2.0 (sign-off, 12 scan inputs)
     - 0 (572,086 um)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 11,182.7
   * - top-r21
     - ``npm``
     - one tree for gates and registers, clock pin driven by a BUFx24 SLVT against the specification (commit 2235328, taken out again), on slice-r14's tree views
     - clock tree, two hold repairs (9,996 buffers), global route, detailed routing (3 markers after 30 passes, 2 h 45 min), GDS, full sign-off in the tenth pass (``SIGNOFF FAIL``, 12 passed), read with the specification's BUFx4 RVT clock driver
     - -896.8 (sign-off, ``u_bist/status[14]``; flow after the tree: -39.5)
     - -250,900 (1,540 endpoints)
     - not reported
     - -140.1 (sign-off, 1,409 endpoints)
     - 0 (1,433,547 um)
     - 3 router markers on M6; DRC fails (626 M5 and 57 M6 bends, spacing), LVS one short
     - 10,732.8 (67,864 placed cells)
   * - slice-r15
     - ``npm_slice``
     - slice-r14 with ``-no_insertion_delay``, gate clusters within 40 um and the clock pin driven by a BUFx24 SLVT against the specification (second work area)
     - clock tree (9,138 hold buffers), global route with repair
     - -48.1 (flow, ``u_command/out[110]``)
     - -10,290
     - not reported
     - +10.0 (flow)
     - 0
     - not run
     - not measured
   * - slice-r16
     - ``npm_slice``
     - slice-r14's placement, gate clusters within 40 um and the slew guard on port register moves (commits 9d701e6 and 39ea64f, second work area)
     - clock tree (4,856 hold buffers), global route with repair; not routed, its tree changes taken out again
     - -29.5 (flow, after global routing and its repair)
     - not reported
     - not reported
     - +10.0 (flow)
     - 0 (574,951 um)
     - not run
     - not measured
   * - slice-r14e
     - ``npm_slice``
     - slice-r14's routed database with threshold voltage swaps in the ECO stage (commit 5268d32)
     - ECO, GDS, views, full sign-off (``SIGNOFF FAIL`` on the stale slack row only, 23 passed; open: clocks, electrical, routing)
     - 0.0 (sign-off, every mode)
     - 0
     - 0.0
     - +2.5 (sign-off)
     - 0 (572,086 um)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 11,182.7 (72,494 placed cells)
   * - top-r22
     - ``npm``
     - test_mode buffered, repair after global routing, chain nets renamed, tck budgets (commit 7ffd292), 40 um gate grouping, BUFx4 RVT clock driver, on slice-r14e's routed views (second work area)
     - clock tree (14,684 hold buffers), global route; its timing repair stopped after 1,340 iterations without converging
     - -339.4 (flow, after global routing, before repair; -178 to -224 during it)
     - -22,938
     - not reported
     - not reported
     - 0 (1,403,030 um)
     - not run
     - not measured
   * - top-r23
     - ``npm``
     - top-r22 with no hold repair from test_mode (commit bcae62a), second work area
     - clock tree with its repairs (13,137 and 1,547 hold buffers, as top-r22)
     - -103.5 (flow's setup repair after the tree, start; as top-r22)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r17
     - ``npm_slice``
     - slice-r14e's flow with a 40-load fanout limit in the repair after global routing (commit 10a0675, reverted in 76cdce2) and setup swaps in the shift mode (commit a056811), from the RTL
     - GDS, views, full sign-off (``SIGNOFF OPEN``, 24 passed; open: routing, clocks, electrical)
     - 0.0 (sign-off, every mode)
     - 0
     - 0.0
     - +1.1 (sign-off)
     - 0 (572,086 um before the repair)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off; 82 slews up to 382.4 ps
     - 11,195.4 (72,647 placed cells)
   * - top-r24
     - ``npm``
     - committed flow of the tenth pass on slice-r17's tree views, from the RTL (second work area)
     - clock tree (7,904 and 2,515 hold buffers, hold -13.5 ps in the flow)
     - not reported
     - not reported
     - not reported
     - -13.5 (flow, both corners)
     - not run
     - not run
     - not measured
   * - top-r25
     - ``npm``
     - top-r24's placement with a clock port buffer, gates without tree buffers below them, gate copies of 32 registers within 30 um (commit e27bfab) and clock nets on M5 to M7 (commit a81b129)
     - clock tree, global route; its timing repair stopped after 1,940 iterations without converging
     - -334.4 (flow, after global routing, before repair; -191.9 when stopped); -570.4 before any repair in a separate session
     - -93,072 (separate session)
     - not reported
     - +1.3 (flow, after the tree)
     - 0 (1,402,539 um)
     - not run
     - not measured
   * - top-r26
     - ``npm``
     - committed flow (commits e27bfab, a81b129, 2cbaede) on slice-r17's routed views, main work area
     - clock tree (11,834 hold buffers), global route; its timing repair was stopped at its start, as run top-r25's did not converge
     - -363.0 (flow, after global routing, before repair; 943 endpoints)
     - -26,036
     - not reported
     - +10.0 (flow after the tree, both corners)
     - 0 (1,411,261 um)
     - not run
     - not measured
   * - top-r27
     - ``npm``
     - commit af87e53's registers on the paths across the die and resistance-aware global routing (commit 6c90129), on slice-r17's routed views, from the RTL, main work area
     - clock tree (12,866 hold buffers), global route with repair; detailed routing stopped at the start of its pass 3 (6,366 markers after pass 2)
     - -51.5 before the repair after global routing (146 endpoints), -13.2 after it (18 endpoints)
     - -147.6 (after the repair, endpoints)
     - not reported
     - -21.8 (last line of the hold repair after global routing, both corners)
     - 0 (1,381,690 um)
     - not run
     - not measured
   * - slice-r18
     - ``npm_slice``
     - commit 4ee5057's tracker mends (skip, tag keys, stream write), committed flow from the RTL, main work area; 64,043 cells
     - GDS, views, full sign-off on commit 4ee5057 (not recorded; open: routing)
     - 0.0 (sign-off, every mode)
     - 0
     - 0.0
     - +5.0 (sign-off)
     - 0 (652,790 um)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 11,885.4 (77,232 placed cells)
   * - slice-r19a
     - ``npm_slice``
     - commit b6b2321's RTL (tracker of commit f6b9d21), committed flow from the RTL, main work area; 63,465 cells
     - clock tree, global route; stopped at the start of detailed routing: the tree stage's port clock tap had hung 50 register clock pins on one third-level net
     - -334.9 (flow, after global routing)
     - not reported
     - not reported
     - +10.0 (flow, global routing's repair)
     - 0
     - not run
     - not measured
   * - top-r28
     - ``npm``
     - commit b6b2321's RTL from the RTL on run slice-r18's routed views, 10% of the nets resistance-aware, scratch work area
     - clock tree (11,951 hold buffers), global route with repair (2,596 hold buffers)
     - -110.8 before the repair after global routing (202 endpoints), -32.1 after it (50 endpoints)
     - -585.3 (after the repair, endpoints)
     - not reported
     - +3.8 (last line of the hold repair after global routing, both corners)
     - 0 (1,381,054 um)
     - not run
     - not measured
   * - slice-r19
     - ``npm_slice``
     - commit b6b2321's RTL (tracker of commit f6b9d21), committed flow with the grouped port clock tap (commit 52a1dae), main work area; 63,458 cells
     - GDS, views, full sign-off recorded (fail: slack, clocks; open: routing)
     - -43.0 (sign-off, SS, 41 endpoints at ``u_command/out``)
     - -711
     - -43.0
     - +5.4 (sign-off)
     - 0 (678,051 um)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 12,161.4 (80,714 placed cells)
   * - slice-r20
     - ``npm_slice``
     - the current slice RTL (unchanged since commit f6b9d21), flow of commit 89bd2e3 (branch port clock tap, split of wire-bound nets) from the tree stage on run slice-r19's placement, main work area; 63,458 cells
     - GDS, views, full sign-off recorded (open: routing, slack, clocks)
     - -5.1 (sign-off, SS, 6 endpoints from ``cmd_ready``)
     - -8
     - -5.1
     - +5.6 (sign-off)
     - 0 (676,095 um)
     - 2 router markers at memory pins; DRC and LVS pass in sign-off
     - 12,097.5 (79,819 placed cells)
   * - top-r29
     - ``npm``
     - the current RTL, from the RTL with the flow of commit 1f12ca7 (clock on M5 to M8, clock wires estimated on M7) on run slice-r19's routed views, scratch work area
     - clock tree (10,009 hold buffers), global route with repair (894 hold buffers)
     - -21.2 before the repair after global routing (108 endpoints), -13.0 after it (22 endpoints)
     - -116.0 (after the repair, endpoints)
     - not reported
     - -16.5 (last line of the hold repair after global routing, one endpoint)
     - 0 (1,356,561 um)
     - not run
     - not measured
   * - slice-r21
     - ``npm_slice``
     - the current slice RTL, flow of commit 71cdda0 (memory clock buffers, stacked match memories 0.1 um apart) from the floorplan, scratch work area, copied into the main work area for sign-off; 63,458 cells
     - GDS, views, full sign-off recorded (open: ir)
     - 0.0 (sign-off, every mode and corner)
     - 0
     - 0.0
     - +5.2 (sign-off)
     - 0 (663,950 um)
     - 0 router markers; DRC and LVS pass in sign-off
     - 11,874.5 (76,827 placed cells)
   * - top-r30
     - ``npm``
     - the current RTL, from the RTL with the flow of commit 7aa48d4 (port clock balance) on run slice-r21's routed views, main work area
     - clock tree (9,751 hold buffers), global route with repair (1,321 hold buffers); detailed routing stopped at once on signal guides on M8, started again with flow/npm/pre_detail_route.tcl, stopped by hand in its first pass, started again and killed out of memory (49 GB) in a stubborn-tiles pass with 30 markers left
     - -25.1 before the repair after global routing (44 endpoints), -11.6 after it (one scan input)
     - -11.6 (after the repair, endpoints)
     - not reported
     - -14.2 (last line of the hold repair after global routing, one endpoint)
     - 0 (1,353,560 um)
     - 30 router markers when killed
     - not measured
   * - top-r31
     - ``npm``
     - run top-r30 from its placement with a repeater on each tree net load more than 100 um from its buffer (a trial, not in the flow), scratch work area
     - clock tree (10,405 hold buffers), global route with repair (988 hold buffers)
     - -28.1 before the repair after global routing (81 endpoints), +0.1 after it
     - 0.0 (after the repair)
     - not reported
     - -22.2 (last line of the hold repair after global routing, one endpoint)
     - 0 (1,355,226 um)
     - not run
     - not measured
   * - slice-r22
     - ``npm_slice``
     - the current slice RTL, flow of commit 0470a50 (memory clock buffers on strap columns) from the tree stage on run slice-r21's placement, scratch work area to global routing, then the main work area; 63,458 cells
     - clock tree (9,490 hold buffers), global route with repair (664 hold buffers), detailed routing, ECO, GDS, views, full sign-off recorded (failed: electrical, clocks, and the stale drop row)
     - 0.0 (sign-off, every mode and corner)
     - 0
     - 0.0
     - +5.2 (sign-off)
     - 0 (664,315 um)
     - 0 router markers; DRC and LVS pass in sign-off
     - 11,874.9 (sign-off)
   * - top-r32
     - ``npm``
     - the current RTL on run slice-r21's views, flow of this pass with the first form of the clock corridor moves, scratch work area
     - clock tree (port registers -17.1 to +57.2 ps about the mean at SS); global routing stopped by hand
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r33
     - ``npm``
     - run top-r32's placement, moves as in run top-r32, leaf balance to the mean (learnt step unbounded), scratch work area
     - clock tree (port registers -14.6 to +66.3 ps)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r34
     - ``npm``
     - run top-r32's placement, moves for unreachable drivers and loads only, leaf step 15 to 40 ps, scratch work area
     - clock tree (port registers -14.8 to +64.9 ps)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r35
     - ``npm``
     - run top-r32's placement, leaf balance to the latest leaf buffer and the gates again (the tree stage of commit 329c41b), scratch work area
     - clock tree (port registers -17.1 to +30.7 ps; clock nets alone globally routed: -25.4 to +30.2 ps)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r36
     - ``npm``
     - the current RTL, from the RTL with the flow of commit f6193c0 (M7 and below, clock corridors, leaf balance) on run slice-r22's routed views, main work area
     - clock tree (10,716 hold buffers; port registers -14.5 to +29.6 ps), global route with repair (1,042 hold buffers; port registers -18.5 to +31.1 ps)
     - -7.8 after the tree stage's repair (one endpoint), +0.039 after the repair after global routing
     - 0.0 (after the repair, endpoints)
     - not reported
     - -16.7 (last line of the hold repair after global routing, one scan input; +109.0 with the fast corner alone)
     - 0 (1,377,129 um)
     - not run
     - not measured
   * - top-r37
     - ``npm``
     - run top-r32's placement, the tree stage of commit 5cd07cd (port clock balance on sign-off's latency), scratch work area
     - clock tree (port registers -15.6 to +29.7 ps about the mean, sign-off's measure)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r37b
     - ``npm``
     - run top-r32's placement, the tree stage of commit 3e67235 (the same balances, one finder for the tree builder's buffers), scratch work area
     - clock tree (the same moves, leaf balance and port registers as run top-r37)
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - slice-r23
     - ``npm_slice``
     - the current slice RTL, flow of commit 3e78e0b (scan ports in the port clock tap, slew swaps) from the tree stage on run slice-r21's placement, main work area
     - clock tree (the same as run slice-r22's); stopped in global routing
     - not reported
     - not reported
     - not reported
     - not reported
     - 0 (664,315 um)
     - not run
     - not measured
   * - slice-r24
     - ``npm_slice``
     - the current slice RTL, flow of commit 31c38aa (port clock tap within 20 ps) from the tree stage on run slice-r21's placement, main work area
     - clock tree (9,717 hold buffers; hold -63.0 at scan_lockup_in_7/D); stopped in global routing
     - 0.0 after the tree stage's repair
     - 0
     - not reported
     - -63.0 (tree stage, last line of its hold repair)
     - not run
     - not run
     - not measured
   * - slice-r25
     - ``npm_slice``
     - the current slice RTL, flow of commit ec84892 (the slice flow of commit 3e78e0b) from the tree stage on run slice-r21's placement, main work area
     - clock tree and global route (the same as run slice-r22's); detailed routing stopped after its first pass (22,517 markers, as run slice-r22)
     - not reported
     - not reported
     - not reported
     - not reported
     - 0 (664,315 um)
     - not run
     - not measured
   * - slice-r26
     - ``npm_slice``
     - the current slice RTL, flow of commit 9886958 (port clock tap on sign-off's latency) from the tree stage on run slice-r21's placement; tree stage in a scratch work area, then the main work area
     - clock tree (port registers -20.8 to +23.7 ps about the mean, sign-off's measure), global route with repair (652 hold buffers), detailed routing, ECO, GDS, views, full sign-off recorded (open: electrical, one pin at 328.4 ps of slew)
     - 0.0 (sign-off, every mode and corner)
     - 0
     - 0.0
     - +5.4 (sign-off)
     - 0 (665,398 um)
     - 0 router markers; DRC and LVS pass in sign-off
     - 11,880.4 (76,906 placed cells)
   * - slice-r27
     - ``npm_slice``
     - the current slice RTL, flow of commit b1d090b (repair after global routing 30% under the slew limit), from the RTL, main work area
     - clock tree, global route with repair (47 slew buffers, 653 hold buffers), detailed routing, ECO, GDS, views, full sign-off recorded (``SIGNOFF PASS``, 27 passed)
     - 0.0 (sign-off, every mode and corner)
     - 0
     - 0.0
     - +5.3 (sign-off)
     - 0 (665,398 um)
     - 0 router markers; DRC and LVS pass in sign-off
     - 11,889.7 (76,946 placed cells)
   * - top-r38
     - ``npm``
     - the current RTL, flow of commit 16b8c86 (arrays mapped to flops as written, slice scan inputs gated), on run slice-r27's placement views, scratch work area
     - placement; sign-off's rtl, equiv, structure, crossings and gatesim checks on the placed database pass
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - top-r39
     - ``npm``
     - the current RTL, flow of commit 16b8c86, on run slice-r27's routed views, main work area
     - clock tree (port registers -13.8 to +29.5 ps about the mean; 9,767 hold buffers), global route with repair (752 buffers, 1,105 hold buffers); stopped there
     - +0.4 (flow, after global routing's repair); -5.4 with the slow corner alone
     - 0
     - not reported
     - -17.1 (flow, two corners); -3.9 with the fast corner alone
     - 0 (1,378,709 um)
     - not run
     - not measured
   * - top-r40
     - ``npm``
     - the current RTL, flow of commit 5cd2703 (port hold margin for the repair after global routing; the scan input gates' enable from the chain description), on run slice-r27's routed views, main work area
     - placement and tree stage (run top-r39's databases again), global route with repair (752 buffers, 1,196 hold buffers); stopped there
     - +0.4 (flow, after global routing's repair); -5.1 with the slow corner alone
     - 0
     - not reported
     - -37.1 (flow, two corners, with the port margin); -2.9 with the fast corner alone
     - 0 (1,378,709 um)
     - not run
     - not measured
The slices' hold figures are at ideal clocks and miss at the memory inputs, which the early clock tap of the SRAMs is planned to clear. The top's hold figures in runs top-p1 to top-p3 are against a trial abstract with a placeholder hold window and mean nothing. Run slice-g1 then routed the slice globally with no overflow (535 mm of wire, 64,334 nets) and ended its repair with +0.1 ps of setup slack and hold met with its 10 ps margin. Run slice-c1 built the slice's clock tree (402 ps of insertion at SS) and repaired hold with 4,212 buffers, most of them at the memory inputs, because the early memory clock tap is not built yet. Runs slice-r1 and top-r1 took both levels on from the RTL with scan stitched inside placement and the memory tap built; the slice reached GDS and a full sign-off run, the top stopped at global routing.

Records
-------

* First synthesis and the choice of STREAMS
* Slice placement, runs slice-p1 to slice-p7
* Top placement, runs top-p1 to top-p4
* Mutant runs
* First pass to GDS, runs slice-r1 and top-r1
* Second pass, runs top-r2 to top-r6
* Third pass, runs slice-r2 and slice-r3, top-r7 to top-r10
* Fourth pass, run slice-r4, top-r11 to top-r14
* Fifth pass, runs slice-r6 to slice-r10, top-r15 and top-r16
* Sixth pass, runs slice-r11 and top-r17
* Seventh pass, runs slice-r12, top-r18 and top-r19
* Eighth pass, runs slice-r12e, slice-r13 and top-r20, and run top-r19's detailed routing
* Ninth pass, runs slice-r14, top-r21 and slice-r15
* Tenth pass, run top-r21's GDS and sign-off, runs slice-r14e, slice-r16, top-r22 and top-r23
* Eleventh pass, runs slice-r17 and top-r24 to top-r26
* Twelfth pass, the top's paths across the die and run top-r27
* Thirteenth pass, the defects at the ports and run slice-r18
* Fourteenth pass, the slice's port clock tap, runs slice-r19 and top-r28
* Fifteenth pass, wire-bound nets, the top's clock routes, memory clock buffers, runs slice-r20, top-r29 and slice-r21
* Sixteenth pass, run slice-r21's sign-off, the slice's static drop, the top's port clock balance, runs top-r30, top-r31 and slice-r22
* Seventeenth pass, run slice-r22's sign-off, the top on M7 and below, the clock tree in the strips and channels, runs top-r32 to top-r37 and slice-r23 to slice-r26
* Eighteenth pass, run slice-r27 and its sign-off, the top's logic checks (run top-r38), runs top-r39 and top-r40
