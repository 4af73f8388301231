Sixteenth pass
==============

At the start of this pass, run slice-r21 had stopped in its ECO stage in a scratch work area, and the top had last reached global routing in run top-r29, on run slice-r19's views. Run slice-r21 was finished and signed off, the top got a balance of the clock drivers of its port registers, and the top was laid out again from the RTL on run slice-r21's views (run top-r30) up to the start of detailed routing. The slice's one remaining miss, the static drop at two memory clock buffers, was traced to the ends of their rows.

Run slice-r21, ECO stage to sign-off
------------------------------------

The stage hashes kept run slice-r21's routed database in the scratch work area, so ``make slice_abstract`` there went on from the ECO stage with the flow that built it (commit 71cdda0).

* ECO stage, on its own extracted parasitics: the hold swaps in the functional mode took hold from +2.1 ps to +5.2 ps (7 registers one step slower), and the setup swaps took the functional mode from -21.0 ps to 0.0 ps (530 cells one step faster in three rounds). The shift mode read -7.3 ps before and after its swaps, in the flow's own check, which leaves the test pins free; the capture and BIST modes read 0.0 ps.
* Final stage, GDS and the views, one corner to a session: mean register clock arrival 264.1 ps at SS, 215.5 ps at TT and 191.4 ps at FF. The edge band check passed on both abstracts.

The slice's work area was then copied into the main work area, for the sign-off run and for the top. The first sign-off run (``signoff run signoff/npm_slice.toml --record``, 6 threads) ended ``SIGNOFF FAIL``: slack, clocks and routing met every item, but their pending rows from run slice-r20 still stood ("nothing fails under the pending row"), and the static drop failed. With those rows removed and a row for the drop, the second run (6 threads, 31 minutes, partly beside run top-r30's global routing) ended:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.895 % (at most 0.8), 6.26 mV at u_tracker/u_buffer_low/npm_sram_clock_814009 (90.342, 49.14)
   SIGNOFF OPEN npm_slice (not signed off): 26 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r21
     - slice-r20
   * - setup
     - 0.0 ps in every mode and corner
     - -5.1 ps at SS (6 endpoints)
   * - hold
     - +5.2 ps (FF)
     - +5.6 ps
   * - port registers from the mean
     - 46.3 ps, within 47.1 ps
     - 54.0 ps at SS (the scan input lockup latches)
   * - mean clock arrival at SS, skew, clock slew
     - 278.1 ps, 75.1 ps, 32.4 ps
     - 282.2 ps, 102.4 ps, 29.5 ps
   * - router markers
     - 0
     - 2
   * - static IR drop
     - 0.895% on VSS (missed)
     - 0.69%
   * - power (TT, workload run)
     - 78.0 mW
     - 78.4 mW
   * - cell area, routed utilization
     - 11,874.5 um2, 62.0%
     - 12,097.5 um2, 63.0%
   * - cells, synthesized and placed
     - 63,458 and 76,827
     - 63,458 and 79,819
   * - wire
     - 525,141 um
     - 534,894 um
   * - electrical, DRC, LVS, netlist simulation (24 runs), equiv, rtl, mutants
     - pass
     - pass

The port registers meet the limit with the scan input lockup latches still outside the tap; with the memory clock buffers in place, the sign-off run's mean arrival and the latches' arrivals moved by different amounts, and no own measurement separates the causes.

The slice's static drop
-----------------------

Sign-off's drop map on VSS (``ir/VSS.voltage.csv`` of the second run) peaks at the two clock buffers of the lower reorder memory, ``u_tracker/u_buffer_low/npm_sram_clock_714008`` and ``npm_sram_clock_814009``, at 6.26 mV. The tree stage set them 3 um outside the memory's edge (86.704 um), and the legalizer put both on the first site of their rows (89.856 um), one above and one below the VSS rail at 49.14 um. The M5 strap pair nearest that edge runs at 86.8 to 87.0 um, over the memory's halo, where there are no rails; the next pair is at 92.2 to 92.4 um. Along that rail the drop falls from 6.26 mV at 90 um to 3.17 mV at 92 um and 1.57 mV at 94 um, and one row away it is 0.7 to 2.2 mV. The next highest spot, 5.47 mV, is a tree buffer at the same row ends beside the descriptor memory (``clkbuf_leaf_59_clk``, 143.1 um); VDD meets.

An ECO step on the routed slice was written to move each memory clock buffer onto the nearest strap column outside its memory's halo and to route its two nets again (in the scratch work area, not merged). On run slice-r21 it moved six of the nine buffers by 1.1 to 4.0 um (legalization moved them at most 1.0 um more) and left the three that already stood within 0.6 um of a strap. Its first detailed routing, 9 minutes and 24.4 GB into its first pass, stopped on a pin without an access point on a net that the step had not touched (DRT-1231, the SE pin of ``u_command/g_queue[2].stored[130]``), as 'signoff help closing' warns for ECOs on routed blocks. A second attempt destroyed that net's wire on such a stop and started the router again: its first pass ended with some 3,900 markers (it had reached 30% with 1,326 when the first attempt stopped), and its second pass stood at 4,171 markers at 10% and 4,124 at 80%, twenty minutes later. Since a whole detailed routing of the slice takes 1 h 12 min at 13 threads, and this one did not converge at 8, it was stopped, and run slice-r21 keeps the drop miss. The tree stage, which places the buffers, is where the next run can set them on strap columns.

The tree stage now sets each memory clock buffer on the strap column nearest its pin outside the memory's halo, level with the pin (``flow/npm_slice/sram_tap.tcl``, commit 0470a50). Run slice-r22 is that flow from run slice-r21's placement, which the stage hashes kept, in a scratch work area, taken to global routing beside run top-r30's detailed routing:

* the buffers of the lower reorder memory stand at 92.718 um, on the strap pair at 92.2 to 92.4 um, those of the match memories on the columns at 17.6 and 142.0 um, and the three that stood within 0.6 um of a strap are where they were;
* port clock tap: 106 of the 1,246 port registers on 16 taps, every port register within 23.8 ps of the mean of 315.9 ps; 5 nets split with 17 buffers; setup repair from -45.7 ps (712 endpoints) to 0.0 ps; 9,490 hold buffers (run slice-r21: 9,446);
* a static analysis of its tree-stage database in a session of its own (``analyze_power_grid`` on VSS at TT, the tool's default activity, placement parasitics, which is no sign-off figure) read 2.55 mV at the lower reorder memory's buffers, against 7.77 mV on run slice-r21's tree-stage database under the same analysis, where sign-off later read 6.26 mV; the worst spot of that analysis is now a tree buffer of a stream's configuration clock at (25.2, 19.4) um, 7.49 mV in both runs, which sign-off's workload activity did not put among its highest on run slice-r21;
* global routing: 664,315 um (run slice-r21: 663,950 um); setup repair from -30.7 ps (366 endpoints) to 0.0 ps; 664 hold buffers, hold +10.0 ps. On its database, in a session of its own (SS, global-routing parasitics, as for run slice-r21 in the fifteenth pass), the nine memory clock pins saw 24.7 to 28.4 ps of slew and were clocked at 294.0 to 313.3 ps (run slice-r21: 24.7 to 27.3 ps and 295.1 to 317.9 ps).

The top's port registers
------------------------

On run top-r29's databases, in sessions of their own (SS, the sign-off constraints in the functional mode), the port registers were counted as the slice's tap counts them. The 260 late ones of the fifteenth pass had been counted against the ``clk`` mean, but 192 of them, the AXI4-Lite channel registers, are clocked by ``ctl_clk``, which ``all_registers -clock clk`` also returns; against the control clock's own mean (580.8 ps, which its port budgets count from) all 210 control port registers lay within -16.2 and +21.9 ps. Of the 2,280 ``clk`` port registers, 68 were more than 47.1 ps late after global routing, up to +56.6 ps (the header skid buffer), and 3 more than 47.1 ps early, down to -53.8 ps. At the tree stage (placement parasitics) the same registers stood at +31.0 and -55.3 ps: each clock driver's port registers sat together, gates of the skid buffers at +25 to +36 ps, since the gate balance adds delay cells of some 39 ps, and free leaf buffers of the header counters at -27 to -56 ps, which no balance reached.

Trials on run top-r29's tree database, each in a session of its own:

* taps for every port register more than 15 ps late, hung on the tree net nearest to them that was reached 80 to 160 ps ahead of the mean: the extra load moved the mean 8.4 ps later, and the port registers spread from -30.0 to +40.2 ps;
* delay cells in front of each early leaf buffer: the clock gates below such a buffer moved too, to +73.3 ps;
* late gates clocked from one buffer further up: the net above loaded to 81 ps of slew, and the next round's delay cells took them to +93.1 ps;
* the form now in the flow (``flow/npm/port_clock_tap.tcl``, commit 7aa48d4): an early gate gets delay cells in front of its clock input, the early port registers of a buffer get delay cells of their own in chains of up to eight, and a late gate loses a delay cell that the gate balance put in front of it, each driver balanced on its port registers alone to within 15 ps over three rounds. On the same database the port registers then lay from -20.0 to +36.1 ps, and the gates that stayed late have no delay cell in front of them.

Run top-r30
-----------

Run top-r30 is the top's flow of commit 7aa48d4 from the current RTL (``make -o slice_abstract -o slice_final top_grt``) on run slice-r21's routed views, in the main work area.

* Synthesis 2 min, floorplan 1 min, placement 9 min.
* Tree stage: the gate balance added 80 delay cells over its 465 gates; the top's ``clk`` registers were then clocked at 526.5 ps on average (latest 561.2 ps) against the slices' clock pins at 266.8 ps plus the slice's own 264.1 ps. The port clock balance made 18 moves in two rounds, adding 29 delay cells and taking 3 away, leaving the 2,280 port registers from -12.5 to +34.8 ps about the mean. Timing repair began at -215.8 ps on 451 endpoints (the enable of a header skid gate) and ended at -40.2 ps on 3, with 9,751 hold buffers and hold at +3.7 ps (run top-r29: -32.9 ps on 17, 10,009 hold buffers, -4.3 ps).
* Global routing, 49 min: no overflow, 1,353,560 um of wire, M8 at 0.87% of its resources. Its repair began at -25.1 ps on 44 endpoints (run top-r29: -21.2 ps on 108) and ended at -11.6 ps on one, a scan input that the flow's constraints time at the functional period; it placed 1,321 hold buffers and left -14.2 ps of hold at the scan input of ``u_control/command[6]``.
* On its global-routing database, in a session of its own (SS, global-routing parasitics): ``clk`` registers at 509.9 ps on average, 471.0 ps (10th percentile), 515.7 ps (median), 532.8 ps (90th percentile), latest 586.8 ps; the slices' clock pins at 263.2 to 264.8 ps; 87 register clock pins over 60 ps of slew at SS, the worst 70.0 ps (run top-r29: 107, 68.5 ps). No ``clk`` port register was more than 18.8 ps early, but 64 were more than 47.1 ps late, up to +55.1 ps, all in the header skid buffer. One of them, ``u_ingress/u_header_skid/out_data[96]``, read 557.6 ps at the tree stage and 563.6 ps here, while the mean fell from 526.5 to 508.4 ps: its branch passes ``clknet_4_5_0_clk``, a net from (108.5, 196.3) to (33.3, 293.5) um whose far buffer saw 127 ps of slew at the tree stage and 180 ps after global routing, and global routing made the rest of the tree faster than estimated but not that branch. The control clock's 210 port registers lay within -16.8 and +21.1 ps of its mean.
* Detailed routing stopped four minutes in, after pin access: 385 signal nets had guides on M8, although their range ends at M7, and the router refused the first of them (DRT-0155, ``cfg_rsp_data[35]``). Global routing, whose ``MAX_ROUTING_LAYER`` is M8 for the clock, put them there; which of its steps did so was not found. ``flow/npm/pre_detail_route.tcl`` now lets signals use M8 where the guides put them; started again with it, detailed routing passed pin access and began its first pass. It was stopped by hand eight minutes in, to leave the memory to the slice's ECO step: the top's router takes 21 to 25 GB and the slice's 24 GB, and the machine has 47. Started again alone once that step had been stopped, it left 47,958, 8,093, 5,858, 440, 98, 39, 30 and 30 markers after passes 0 to 7, at 22 to 23 GB. In the pass over stubborn tiles that followed, its memory grew from 22 to 49 GB within twelve minutes, and the machine killed it (out of memory, 4 h 27 min after its start), with no other run beside it. The next detailed routing of the top needs a bound on those passes or on its threads.

Run top-r31 (trial)
-------------------

Run top-r31 is run top-r30 from its placement with one change more, in a scratch work area, beside run top-r30's detailed routing: ahead of the balances, a BUFx24 repeater halfway to each load of a tree buffer's net that lies more than 100 um from the buffer, loads on one side sharing one (20 repeaters). It was a trial against the long upper nets and is not in the flow.

* Tree stage: registers at 543.1 ps on average after the balances (latest 585.2 ps), 12 ps over the slices' 530.9 ps; port registers from -16.0 to +39.4 ps about the mean; repair from -214.1 ps (461 endpoints) to -62.6 ps on 13, 10,405 hold buffers, hold -1.2 ps.
* Global routing: 1,355,226 um, no overflow; setup repair from -28.1 ps (81 endpoints) to +0.1 ps; 988 hold buffers, hold -22.2 ps at the same scan input of ``u_control/command[6]``.
* On its global-routing database, in a session of its own: ``clk`` registers at 543.6 ps on average, 480.7 ps (10th percentile), 538.0 ps (median), 597.6 ps (90th percentile), latest 615.5 ps; 100 register clock pins over 60 ps of slew at SS. 375 ``clk`` port registers were more than 47.1 ps late, up to +53.5 ps, 214 of them in the deposit port, 92 in the ring port and 69 in the counter port.

Setup met after global routing, but the repeaters spread the registers further than run top-r30 and put more port registers past the limit, so run top-r30 went on to detailed routing and run top-r31 was not taken further.

Function checks
---------------

``make ci`` through ``.ci/run`` in a clean clone of commit 996cedb with an empty HOME passed (exit 0) in 19 minutes 20 seconds, beside the slice's ECO step, and in a clean clone of commit d87f52a, which adds the top's detailed routing hook and the memory clock buffers on strap columns, in 25 minutes 11 seconds, beside run top-r30's detailed routing (exit 0). Every bench, coverage and mutant check passed in both, and the placed slice of the early check passed the floorplan check at 55.0% utilization.

Next steps
----------

* The slice: a full run with the memory clock buffers on strap columns (run slice-r22 reached global routing) and its sign-off, since the ECO step on the routed slice did not converge; the next spots of the drop map, at tree buffers at the ends of rows beside memories (5.47 mV at (90.7, 143.1) um in run slice-r21's sign-off), are within the limit but close to it.
* The top: run top-r30's detailed routing, final stage and full sign-off on run slice-r21's views; the upper tree net behind the header skid buffer, whose far end global routing left 180 ps slow in slew; the hold miss at the scan input of ``u_control/command[6]`` that every repair after global routing leaves (-14.2 ps in run top-r30, -22.2 ps in run top-r31). On run top-r30's global-routing database, in a session with the fast corner alone and the flow's constraints, that path (from ``scan_in[8]``, captured on the control clock) meets hold by 119.7 ps behind seven hold buffers. The flow's sessions load both corners, in which the control clock takes the slow corner's latency up to its divider at the fast corner too ('signoff help closing'), so the miss and those buffers come from the flow's view alone; the flow's repair should see the control clock as sign-off does.
