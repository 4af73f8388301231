Third pass
==========

This pass routed the slice again with the fixes that the second pass named, and took the top to routing against the slice's clock tree views, which the new edge band makes valid for routing.

Edge band
---------

Run top-r6 stopped in pin access because the slice reached its edge pins with its own vias up to M6 and ran M6 jogs over them (runs, Second pass). The slice's pins are now one M5 width (24 nm) wide, which also removes the cause of the 266 M5.W.3 markers, and 0.4 um deep. While it routes, the slice obstructs M1 to M4 and M6 over a 0.4 um band along its north and south edges, and M5 between its pins (``flow/npm_slice/edge_band.tcl``), so the band holds its pins and nothing else of the slice. The views leave those obstructions out. The top keeps M1 to M6 out of the slices except in that band, where it reaches the pins on M4 to M6 or on M5 from outside the slice. So the band holds the same metal in the views of the slice's clock tree and of its routed layout, and the top can be routed against the former while the slice itself is routed.

* Pin access alone on the slice's clock tree database (run slice-r1) with the new pins and the band: every one of the 558 signal pins had access points, planar from inside the slice and from outside it.
* The first global route of run slice-r2 with the band overflowed along both edges after 25 extra passes, in the bottom and top rows of gcells, by one track where two pins shared a gcell (``capacity:1 usage:2``, nets ``rec_data`` and ``cmd_data``). The M5 obstructions stood one spacing from the pins, and global routing counted one pin track in two as blocked. At two spacings the route converged after 14 extra passes with no overflow and 582,144 um of wire.
* ``scripts/edge_band_check.tcl`` reads the routed slice's abstract and fails on any obstruction inside the band other than M5 within a pin's own width. It runs with the slice's views; it passed on the clock tree views (558 pins, 117,791 obstructions, none in the band) and failed on a copy with one M4 rectangle added in the band.

Slice run slice-r2
------------------

Run slice-r2 (RTL of 38936c2, flow of f87eaae) changed, against run slice-r1:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Measured
   * - placement density 0.62 to 0.56
     - at 0.62 global placement packed the logic into the middle of a core at 51% and left corners nearly empty; the detailed router struggled for 64 passes there (run slice-r1)
     - placement met setup (0.0 ps) at SS with ideal clocks; the clock tree stage inserted 1,273 hold buffers, against 9,378 in run slice-r1
   * - M5 straps every 1.35 um over the two reorder buffer memories
     - static drop 0.938% at the low reorder buffer memory against the slice's 0.8% (run slice-r1); each of these memories draws 10.8 mW on 8.36 by 33.6 um, and one pair of the core's M5 straps, 5.4 um apart, reached its supply pins
     - a drop analysis of the floorplan with only the seven memories drawing their sign-off power (10.8 mW and 7.0 mW) read 171 mV before and 73 mV after; the figure is relative, with no cell connected
   * - delay cells in front of the scan input lockup latches, kept from resizing
     - hold -91.5 ps at the 16 latches at sign-off (run slice-r1)
     - 33 cells; hold at the latches 10.9 to 36.6 ps in the flow after the tree
   * - a buffer for the sinks of a clock leaf that lie over 20 um from its driver
     - 281 ps of clock slew at one input FIFO leaf net of 13 registers spanning 47 um (run slice-r1)
     - no leaf of the new tree has such sinks, so none was split; a first version split nets inside the tree and delayed 2,598 registers by about 130 ps, and was stopped after its clock tree stage
   * - pins and edge band
     - above
     - above

The mean register clock arrival of the clock tree views is 341.6 ps at SS, 223.4 ps at FF and 266.3 ps at TT, with placement parasitics.

Scan input latches at the top
-----------------------------

The delay cells that clear hold at the slice's scan input latches move the setup check that the slice's timing view puts on ``scan_in``. The view checks the latch's input at its opening edge, the falling edge, with no time borrowed: its ``setup_falling`` value at ``scan_in[8]`` went from -350.7 ps (routed views of run slice-r1) to -119.1 ps (clock tree views of run slice-r2), and its hold requirement from 335.9 to 117.4 ps. The top's placement (run top-r7, ideal clocks) then missed setup by 116.3 ps at 25 slice scan inputs, and after the top's tree by 204.7 ps.

``scripts/slice_model_probe.tcl`` shows how OpenSTA applies the view's clock tree arcs (``min_clock_tree_path`` 260.8/283.2 ps and ``max_clock_tree_path`` 398.2/442.9 ps, rise/fall, in the SS clock tree view of run slice-r3). It times a flop into ``scan_in[0]`` and ``scan_out[0]`` into a flop, once with ideal clocks and latencies set on the pins, and once with propagated clocks through buffer chains:

* Ideal clocks: the setup check at ``scan_in[0]`` subtracts the view's tree from the slice pin's latency (``macro clock tree delay -283.2``), and so does the arc to ``scan_out[0]`` (378.1 ps in the view, -12.9 ps in the path). A latency on the slice's clock pin is read as the latency of the slice's registers, which is right for an ideal clock that clocks every register at once.
* Propagated clocks: no such line; the arcs count from the arrival at the slice's pin as the view gives them (385.3 ps to ``scan_out[0]`` with its load).

So the top's figures at the slice edges are right after its tree, where sign-off takes them, and at placement they treat the slices' registers as clocked with the top's. The setup misses at the slices' scan inputs after the tree are the scan paths between slices and from the top's segments: the view checks them against the latch's opening edge, with no borrowing, which flat timing allows.

Top run top-r7
--------------

Run top-r7 (RTL of 38936c2, flow of f87eaae) built the top against the clock tree views of run slice-r2.

* Placement, ideal clocks: setup -116.3 ps at 25 slice scan inputs, which is the model's check at the input latches above; nothing else missed.
* Clock tree, read in one session with both corners loaded: mean arrival 349.4 ps at the slices' clock pins, 694.4 ps at the top's ``clk`` registers (289.7 to 806.2), 692.5 ps at the control registers. Hold repair inserted 21,812 buffers. Setup -204.7 ps at slice scan inputs, hold -283.3 ps at ``u_config/target[0]/SI``.
* The same database read one corner at a time, as sign-off reads it: at SS the control registers are clocked at 699.9 ps on average, the configuration registers at 735.7 (620 to 803) and the ingress registers at 697.1 (589 to 806); at FF the control registers at 377.9 against 515.8 and 487.8. The divider's delay cells (BUFx2) and the tree's buffers scale differently between the corners, so the control registers, balanced at SS, are clocked about 130 ps early at FF. Hold then read -144.2 ps at SS and -176.7 ps at FF, and setup -204.7 ps at SS. With both corners in one session the divided clock's latency mixes them (the trap that sign-off's help names), and the flow's figures above are not sign-off's.
* Global routing: pin access at the slices' edge pins passed. Overflow fell from 20,672 gcells after 5 extra passes to 17,926 after 10 and 10,869 after 15; the run was stopped at 18. Most of it lay over the slices, where the top has no horizontal layer. Its nets were two-pin nets from the strips to repair buffers that placement had put in the column channels at mid-height (``u_ingress/_4759_``, from the south strip to a buffer at 194.8, 271.6 um). A count at the time gave 5,938 cells in the column channels (see below on what it may have counted).

Run top-r8 drew hard placement blockages over the column channels beside the slices (``flow/npm/floorplan.tcl``), and lowered global routing's reserve to 0.10 on M3 to M7 while M2 keeps the platform's 0.25 (``flow/npm/slice_blockages.tcl``). It was cut off in placement, with every build, when its machine was replaced.

Runs slice-r3 and top-r9
------------------------

On the new machine every stage ran again from the RTL. Run slice-r3 has the inputs of run slice-r2 and repeated it to the clock tree stage: the same placement and tree figures, mean register clock arrival 266.3 ps in the TT view, worst hold -66.0 ps there. Its global route came out the same too (582,144 um, no overflow), after 47 minutes of repair at global route. Its detailed routing, at 8 threads, left 26,879 router markers after the first pass (1 h 40 min) and 5,386 after the second (1 h 30 min), and was still running when this record was written, so the slice's GDS, its routed views and its sign-off run of this pass are not here.

Run top-r9 (flow of 95104a9) had the blockages of run top-r8 and the control clock's delay moved behind its bypass multiplexer (``flow/npm/clock_arrivals.tcl``; see the specification, Clock tree). Global placement kept its cells out of the channels, which then held only their 6,924 tap cells (two to a row) and a few others; detailed placement stopped on 22 repair buffers that repair had put in the channels on nets running along them and that it could not move out within its reach of 500 sites and 100 rows (DPL-0036); the five looked at were BUFx3 to BUFx16f. Run top-r10 makes the blockages soft, which global placement honours alike, so that such buffers are legalized in the channels. It also takes the channels' rows out of global placement and draws them again after it (``flow/npm/channel_rows.tcl``): a first count of the cells in the channels had taken the tap cells for logic, and this step, written on that count, changes nothing; it was removed after run top-r10. The count of 5,938 cells in the channels for run top-r7 came from an earlier script that was not kept, and may include tap cells as well.


Run top-r10
-----------

Run top-r10 (flow of 398e1aa, slice views from the clock tree of run slice-r3) placed and built its tree.

* Placement, ideal clocks: setup -126.2 ps at ``u_slice0/scan_in[3]``, TNS -3,640 ps; detailed placement legalized every cell.
* Clock tree, read in the flow's two-corner session at SS: mean arrival 389.0 ps at the slices' clock pins, 741.7 ps at the ``clk`` registers (the least, 18.0 ps, is the divider flop on the port's net; the greatest 884.8 ps), 756.8 ps at the control registers after two rounds of delay cells behind the multiplexer (315.2 ps early before them). The phase flop took 28 delay cells. Setup repair ended at -204.5 ps at ``u_slice0/scan_in[3]``; hold repair inserted 14,466 buffers in 47 minutes and ended at -168.6 ps at a scan input (``u_egress/u_deposit/u_port/count[0]``).
* The clock tree database read one corner at a time in functional mode, as sign-off reads it (placement parasitics): at SS the slices' pins at 389.8 ps, the ``clk`` registers at 741.9 ps and the control registers at 766.5 ps; at FF 267.2, 495.8 and 416.7 ps. The control registers are now 79 ps early at FF (about 130 ps in run top-r7), and the worst control-clock hold at FF is +5.3 ps. Setup at SS is -229.6 ps (TNS -158.3 ns), worst on ``u_merge/u_rec_register_end``, where the launching register is clocked at 799.2 ps and the capturing one, behind a clock gate, at 613.4 ps: the tree's skew across gated branches, 186 ps on this path, is most of the miss. Hold is -168.6 ps at SS and -158.4 ps at FF, at the scan inputs of the egress's deposit port registers.
* Global routing: pin access at the slices' edge band passed again. The congestion report after 5 extra passes lists 20,000 gcells with 54,164 tracks of overflow, 19,108 of them over the slices and 882 in the central channel; by source net, 9,847 of the markers name ``rec_data``, 7,855 the merge's record select nets, 4,960 ``cmd_data`` and 4,255 the merge's command select nets. Each slice has 195 record and 87 command pins on its inner edge, so some 2,250 nets run east and west to the merge; the central channel, 12 um high, has some 250 M4 and 190 M6 tracks and the M2 that its cells leave, and over a slice the top has only vertical M7. The buses do not fit there, with or without cells in the column channels. The next two reports, after 10 and 15 extra passes, again listed 20,000 gcells each, with 27,831 and 26,652 tracks of overflow, 19,137 and 19,324 of them over the slices; the run was stopped there.

Next steps
----------

* The record and command buses need horizontal room: pins on the slices' outer edges, where the 30 um strips have about two and a half times the central channel's tracks, with the merge split between the strips; or a merge that passes from slice to slice, so that each cut of the channel carries one bus. This changes the slice's pin plan and the top's floorplan, and so both levels' runs.
* The top's tree: its gated branches are clocked up to 186 ps apart from free ones. Balance gated branches against the tree's mean arrival, as the slice's tree does for its memories, before timing repair.
* The scan hops into the slices: the view checks the input latch at its opening edge. Read one corner at a time at SS in functional mode on the clock tree database of run top-r10 (chains 0, 3, 8 and 15), the hops between neighbouring slices in a row have +31 to +104 ps on chains 0 and 15 and -32 to -87 ps on chains 3 and 8; the hop from slice 3 to slice 7, across the central channel, -110 to -180 ps; the hops from the top's segments into slice 0 -15 to -205 ps, the worst from ``u_merge/u_rec_register_mid``. Either place each chain's scan input and output pins so that every hop is one column pitch or less (the south row is mirrored in y only, so its hops run the other way along the same pins; turning it by 180 degrees would keep them alike) and end each top segment next to its slice's scan input, or give the view's check a written reason in the modes where ``scan_en`` is held low.
* The slice: its routed database of run slice-r3, its views, and its full sign-off run, which replace the figures of run slice-r1 in the pending list.
