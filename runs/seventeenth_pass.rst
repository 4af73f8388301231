Seventeenth pass
================

At the start of this pass, run slice-r22 (the memory clock buffers on strap columns) had reached global routing in a scratch work area, and run top-r30's detailed routing had been killed out of memory. The requirements keep M8 and M9 of the top for the supply, which run top-r30 had used for the clock and for 385 signal nets. Run slice-r22 was finished and signed off, the top's routing was held to M7 and below, its clock tree stage was changed for that, and the top was laid out again on run slice-r22's views (run top-r36).

Run slice-r22, detailed routing to sign-off
-------------------------------------------

Run slice-r22's work area was copied into the main work area; every stage hash up to global routing matched the flow of this pass, so ``make slice_abstract`` went on from detailed routing.

* Detailed routing, 13 threads: 22,517 markers after the first pass, 3,272 after the second, 1,989 after the third, none after the sixth; 1 h 13 min, 29.3 GB at the peak.
* ECO stage, on its own extracted parasitics: the hold swaps in the functional mode took hold from +3.8 ps to +5.2 ps (3 registers one step slower); the setup swaps took the functional mode from -12.2 ps to 0.0 ps (415 cells one step faster in three rounds). The shift mode read -4.4 ps before and after its swaps in the flow's own check, which leaves the test pins free; the capture and BIST modes read 0.0 ps.
* Final stage and views, one corner to a session: mean register clock arrival 262.9 ps at SS, 214.4 ps at TT and 190.3 ps at FF (run slice-r21: 264.1, 215.5 and 191.4 ps). The edge band check passed on both abstracts. The abstract differs from run slice-r21's.

The sign-off run (``signoff run signoff/npm_slice.toml --record``, 6 threads, 30 minutes, beside run top-r36's first stages) ended:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 1 pins over; worst u_tracker/place11628/A 0.3286 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row npm_slice:ir: remove the row
   FAIL  clocks       17 of 20 items passed
           fail port_skew/func/SS/clk: 0.047172 ns (at most 0.047055), scan_lockup_in_7/CLK at 0.3237, mean 0.2765; 1 of 1272 port registers over
   SIGNOFF FAIL npm_slice (not signed off): 24 passed; failed: ir, clocks, electrical

(the slew and port skew lines repeat for the shift, capture and BIST modes). The static drop, the miss of run slice-r21, passed: 0.778% (5.44 mV) against 0.8%. Setup 0.0 ps in every mode and corner, hold +5.2 ps, no router marker, DRC, LVS, the 24 netlist simulations, equiv, rtl and mutants passed; 11,874.9 um2 of cells, 525,493 um of wire, 78.0 mW.

* The slew miss is on a net that a BUFx2 LVT (place11629) drives to eight loads across the tracker, the descriptor unit and the match ways. On the final database with its parasitics, the same cell one step faster (SLVT) took the pin to 295.6 ps. The ECO stage got a slew step for this (commit 3e78e0b).
* The port skew miss is at the lockup latch of scan input 7, 0.12 ps over the limit. The slice's port clock tap left the scan ports out of its port registers, while sign-off counts their registers; it now counts them (commit 3e78e0b).

Both are tree-stage or ECO-stage changes, so the slice was laid out again from its clock tree (run slice-r23).

The top on M7 and below
-----------------------

The top's routing layers now end at M7 (``MAX_ROUTING_LAYER``), with the clock on M5 to M7 (``flow/npm/slice_blockages.tcl``), and ``flow/npm/pre_detail_route.tcl`` is out of the flow.

Over a slice the top has only M7, which runs north-south. On run top-r30's tree database, the clock nets alone were globally routed on M5 to M7 (signal nets held back, a scratch session, 2 threads) and timed at SS against the placement estimate on M7:

.. list-table::
   :header-rows: 1

   * - Figure
     - placement estimate
     - global route, clock on M5 to M7
   * - top ``clk`` registers, 10th, 50th and 90th percentile
     - 489.0, 532.4, 553.7 ps
     - 493.3, 550.5, 628.9 ps
   * - latest register
     - 562.0 ps
     - 645.2 ps
   * - port registers more than 47.1 ps from the mean (of 2,280)
     - 0
     - 934, up to 81.7 ps late

Four branch nets made most of the difference: clknet_5_24__leaf_clk (+69.7 ps, 287.9 ps of slew), clknet_3_5_0_clk (+60.5 ps, 270.0 ps), clknet_4_5_0_clk (+53.4 ps, 284.6 ps) and clknet_3_7_0_clk (+50.0 ps, 238.8 ps). Their guides showed two forms of detour:

* clknet_3_5_0_clk and clknet_3_7_0_clk join buffers in the column channel at x = 539 um and in the east end at x = 700 um, both at the slices' height (y = 116 and 257 um). The router went up the column channel to the central channel, east along it, and down the east end.
* clknet_5_24__leaf_clk joins a buffer in the north strip to one in the central channel, both at x = 455 um over slice 2. The router went west along the central channel to the column channel at x = 373 um, north and back east in the north strip, instead of north on M7 over the slice.

The router does not use M7 over a slice's interior. Routed alone, clknet_5_24__leaf_clk and clknet_4_5_0_clk still took the column channel and the west end; the gcell grid after routing read M7 as full over the interior of slice 2 and free within about 1 um of its west edge. That stayed so with the supply straps removed, with the slice blockages removed, and with the slice master's M5 or M6 obstructions removed (scratch sessions on the same database). The cause in the router was not found; the flow is built round it.

Branch buffers into the strips and channels
-------------------------------------------

``flow/npm/clock_corridors.tcl`` runs first in the tree stage's hook. Bands are the strips and the central channel, corridors the column channels and the ends.

* A branch buffer (one that drives only buffers) moves when its driver, or one of its loads, lies at the slices' height in another corridor while it stands at that height itself, or over a slice column in another band while it stands over a slice column itself. It goes into the band or corridor that puts it nearest those pins in sum.
* A branch net that still reaches a load more than 150 um away gets a repeater (BUFx12f SLVT) halfway along the path that runs along one band and one corridor.
* ``npm_balance_leaves`` (``flow/npm/clock_arrivals.tcl``): after the gate balance, each leaf buffer of the top's ``clk`` registers gets delay cells in front until its registers, through its clock gates, are clocked as late as those of the latest leaf buffer, capped at the slices' registers; the gates are then balanced again, and the tree balance adds the rest at the port.

The steps were tried on run top-r30's tree database and in four scratch runs of the tree stage on one placement (run slice-r21's views, the flow of this pass otherwise):

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Moves, repeaters
     - Port registers about the mean at SS after the tree stage
   * - top-r30 tree, diagnostic
     - moves also for a band buffer with two loads outside its band
     - 18 (1,007.9 um), 8
     - clock nets alone, globally routed: branch nets within 6.1 ps of the estimate; registers 481.0 to 575.4 ps (10th to 90th percentile)
   * - top-r32
     - as above, in the flow
     - 13 (715.3 um), 11
     - -17.1 to +57.2 ps, 1,134 beyond 15 ps; about 2,000 registers 40 to 80 ps early, the earliest under free leaf buffers. Its global routing was stopped
   * - top-r33
     - moves as above, leaf balance to the mean
     - 13 (738.1 um), 9
     - -14.6 to +66.3 ps; one leaf buffer got six delay cells (+100.4 ps), the learnt step unbounded
   * - top-r34
     - moves only for a driver or load that an L cannot reach (not for siblings on the input net), leaf step held to 15 to 40 ps
     - 3 (240.4 um), 7
     - -14.8 to +64.9 ps, latest the header skid buffer's registers, behind a branch that the moves lengthened
   * - top-r35
     - leaf balance to the latest leaf buffer (513.0 ps, cap 531.6 ps), gates again
     - 3 (240.4 um), 7
     - -17.1 to +30.7 ps; 1,301 leaf delay cells and 39 more gate delay cells; registers at 539.9 ps on average, latest 576.2 ps

On run top-r35's tree, the clock nets alone, globally routed on M5 to M7 (the diagnostic above), clocked the top's ``clk`` registers from 536.8 to 561.3 ps (10th to 90th percentile, latest 579.0 ps) against 532.3 to 554.0 ps estimated (latest 578.8 ps), and its port registers from 25.4 ps before to 30.2 ps after their mean. The largest difference on a branch net was +7.5 ps (clknet_5_16__leaf_clk, 88.7 ps of slew).

Leaf clock rules and the bounded detailed routing
-------------------------------------------------

Run top-r30's marker report after its fifth detailed routing pass held 39 markers, 33 of them on M2; 28 were M2 spacing between a register and the leaf clock net that clocks it. Those nets carried the tree builder's rule of double width and spacing: 453 of the 919 clock nets with a rule drove registers (run top-r30's global route database). The tree stage now puts clock nets that reach registers or clock gates back on the default rule (454 nets on run top-r32's tree).

Run top-r30's ninth pass, over stubborn tiles, grew from 20 to 49 GB in twelve minutes and was killed. Detailed routing now stops after 8 passes, and ``flow/npm/post_detail_route.tcl`` runs a second call at 4 threads when markers remain.

Run top-r36, the current RTL on run slice-r22's views
-----------------------------------------------------

Run top-r36 took the top from the RTL on run slice-r22's routed views with the flow of commit f6193c0 (M7 and below, the clock tree steps above, the leaf clock rules and the bounded detailed routing), in the main work area, up to global routing.

* Tree stage: 6 branch buffers moved (407.5 um in all) and 8 repeaters. The gate balance, then the leaf balance of 276 leaf buffers to the latest (501.7 ps, cap 529.6 ps; 1,055 delay cells), the gates again (129 delay cells), and the tree balance (29.3 ps at the port). The port clock balance left the 2,280 port registers from 14.5 ps before to 29.6 ps after the mean of 530.5 ps; the latest register at 560.0 ps. 438 leaf clock nets went back to the default rule. Setup repair ended at -7.8 ps on one endpoint (u_ingress/header_event), hold repair at -5.4 ps with 10,716 buffers; 8 min 27 s.
* Global routing: 1,377,129 um with no overflow; usage 26.2% on M2, 15.3% on M3, 26.1% on M4, 6.0% on M5, 19.3% on M6 and 2.6% on M7. Its repair added 751 buffers on 434 nets for slew and load, took setup from 35 failing endpoints to +0.039 ps, and added 1,042 hold buffers; hold ended at -16.7 ps at the scan input u_control/argument[0][5]/SI in the flow's two-corner session, where the same path meets hold by 109.0 ps with the fast corner alone (a scratch session on the global route database). 39 min 55 s.
* On the global route's parasitics at SS (a scratch session, one corner, the flow's constraints): the top's ``clk`` registers at 536.2 ps on average, 523.9 to 547.9 ps from the 10th to the 90th percentile, latest 567.3 ps; the slices' clock pins at 277.7 to 279.4 ps, with the slices' registers 262.9 ps further on; the control clock's registers at 545.9 to 589.3 ps. The port registers (2,295 with the scan ports, as the list of commit 3e78e0b counts them) lay from 18.5 ps before to 31.1 ps after the mean, against 47.1 ps. 90 register clock pins saw more than 60 ps of slew at SS, the worst 65.1 ps; the limit of 60 ps is at TT.

Against run top-r30 (M8 for the clock, the tree of commit 7aa48d4) after global routing: registers 471.0 to 532.8 ps from the 10th to the 90th percentile and up to 586.8 ps, and port registers up to 55.1 ps after the mean.

Run top-r36 stops here: its views are run slice-r22's, which the slice's fixes since replace, and the slice's detailed routing needs the memory that the top's would. Its detailed routing was not run.

Runs slice-r23 to slice-r25
---------------------------

* Run slice-r23 (commit 3e78e0b) built the same tree as run slice-r22: the port clock tap put the same 106 registers on 16 taps (worst 23.8 ps from the mean, none beyond its 40 ps), and global routing gave the same 664,315 um. Counting the scan ports changed nothing, because on the tree stage's estimate the lockup latches lay within the tap's late threshold of 20 ps: latch 7 at +22.8 ps after the tap, most of the others at +20 to +23 ps (a scratch session on the stage's database). Routing then added 24.4 ps to latch 7. The run was stopped in its global routing.
* Run slice-r24 (commit 31c38aa) held the tap to 20 ps (late threshold 10 ps). It put 361 port registers on 64 taps behind 8 branch buffers with 228 delay cells and 157 delay buffers, and ended with 66 of them beyond 20 ps, up to 27.7 ps. Latch 7 went onto a tap behind four delay cells and stayed at +22.4 ps, while the other latches came within 5 ps of the mean. Its D input was left 63.0 ps short of hold at FF after 9,717 hold buffers in the tree stage's repair. The run was stopped in its global routing, and commit ec84892 reverted the limit.
* Run slice-r25 (commit ec84892: the slice flow of commit 3e78e0b) started again from the tree stage. A run repeats exactly at its thread counts, so it is expected to lay out run slice-r22's slice again, with the slew step in its ECO stage.

The lockup latch and the sign-off's latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off takes each register's clock latency for the port budgets at its active edge, midway between the early and late arrivals (the library that the constraints source), and the port skew against the mean of those. The tree stage's tap and the flow's reports take the rising edge's late arrival. The lockup latches are open while the clock is low, so their active edge is the falling one. A scratch session on run slice-r22's routed database with extracted parasitics at SS, measured both ways: sign-off's measure gave the mean 276.5 ps and latch 7 at +47.2 ps, as the sign-off run did, with 12 of the 16 lockup latches between +45.3 and +47.2 ps; the rising edge's late arrival gave the mean 296.9 ps and no port register beyond +23.9 ps. The routing had not moved the latches by 24 ps; the tap had measured the wrong edge.

* An ECO step that moved those 12 latches' clock pins one level up the tree (their leaf buffers' input net, 41.9 to 45.1 ps earlier) and routed the two kinds of net again was tried on a copy of run slice-r22's routed database (4 threads). Its incremental detailed routing rebuilt the whole slice: 24.7 GB at a fifth of its first pass, and 1,026,738 markers at 30%. It was stopped and not kept.
* Run slice-r25 repeated run slice-r22's layout as far as it went: 22,517 markers after its first detailed routing pass, as run slice-r22. It was stopped there for the next run.
* The tap now takes the sign-off's measure (``npm_refresh_latencies`` in ``flow/npm_slice/port_clock_tap.tcl``, commit 9886958). Run slice-r26's tree stage, in a scratch work area on the same placement, put 76 port registers on 16 taps (106 before) with 69 delay cells. On that stage's estimate, measured as sign-off measures, its port registers lay from 20.8 ps before to 23.7 ps after the mean of 295.0 ps and every lockup latch within 2.1 ps of it; run slice-r22's tree, measured the same way, had them up to 45.4 ps after the mean (scan_lockup_in_4), latch 7 at 45.1 ps.
* The tree database of run slice-r26 was copied into the main work area (its stage hash matched commit 9886958), and the run went on from global routing.

Run slice-r26's global routing (main work area) gave 665,398 um; its repair took setup to 0.0 ps (389 endpoints) and hold to +10.0 ps with 652 buffers.

* Detailed routing, 13 threads: 22,767 markers after the first pass, 3,121, 1,985, 32, 5 and 5, none after the seventh; 1 h 13 min 39 s, 29.2 GB at the peak.
* ECO stage: the hold swaps took the functional mode from +4.8 ps to +5.4 ps (1 register one step slower), the setup swaps took it from -14.7 ps to 0.0 ps (642 cells one step faster); the shift mode read -7.3 ps in the flow's own check with the test pins free. The slew step found the same net as run slice-r22's, worse: 364.1 ps at u_tracker/place11628/A, and four more loads of it at 315.2 to 330.5 ps. Its driver place11629 went to SLVT, which left that pin at 328.4 ps in the flow's own extraction: one threshold voltage step does not mend it here.
* Views: mean register clock arrival 263.1 ps at SS, 214.6 ps at TT and 190.5 ps at FF.

The sign-off run (``signoff run signoff/npm_slice.toml --record``, 8 threads, 24 minutes), with the drop and port skew rows gone from ``signoff/pending`` and the slew row kept, ended:

.. code-block:: text

   OPEN  electrical   21 of 25 items passed
           fail slew/func/SS: 1 pins over; worst u_tracker/place11628/A 0.3284 ns (at most 0.32)
   PASS  clocks       20 of 20 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN npm_slice (not signed off): 26 passed; open: electrical

(the slew line repeats for the shift, capture and BIST modes). Port register skew 24.4 ps against 47.1 ps (run slice-r22: 47.2 ps), so the tap's new measure mended that miss. Setup 0.0 ps in every mode and corner, hold +5.4 ps; mean clock latency 276.8 ps at SS, skew 61.9 ps, clock slew 36.5 ps; static drop 0.778% (5.45 mV); no router marker, DRC, LVS, the 24 netlist simulations, equiv, rtl and mutants passed; 11,880.4 um2 of cells, 76,906 placed cells, 526,359 um of wire, 78.0 mW.

The top's port clock balance took the same late rising edge. It now takes sign-off's measure too (commit 5cd07cd). Run top-r37, the tree stage again on run top-r32's placement in the scratch work area (run slice-r21's views), left the 2,294 port registers, the scan ports' included, from 15.6 ps before to 29.7 ps after their mean of 503.5 ps, measured as sign-off measures, on the stage's estimate. After commit 3e67235, which gave the tree stage's balances one finder for the tree builder's buffers, the same stage again (run top-r37b) moved the same 3 branch buffers, balanced the same 284 leaf buffers to the same 513.0 ps, and left the port registers at the same -15.6 to +29.7 ps.

CI
--

``make ci`` through ``.ci/run`` in clean clones with an empty HOME passed, exit 0, three times: at commit 31c38aa in 18 min 11 s beside run slice-r24's tree stage, at commit 9886958 in 20 min 30 s beside run slice-r26's global routing, and at commit 8a26ba1 in 24 min 41 s beside the end of run slice-r26's global routing and the start of its detailed routing. The commits after it touch the records only.

Next steps
----------

* The slice's slew miss: the net from place11629 needs a stronger driver or a split, which means routing; the ECO stage cannot route (its incremental detailed routing rebuilt the whole slice), so the repair belongs before detailed routing, in global routing's repair (its slew margin) or a split of the net at the tree stage.
* The top's own clock reports (``npm_clock_arrivals``, the gate, leaf and tree balances) still take each register's rising edge late.
* Lay the top out on the signed-off slice's views: the tree stage, global routing and its checks as in run top-r36, then detailed routing alone on the machine (run top-r30's took 4 h 15 min for 8 passes at 13 threads), the final stage and sign-off.

