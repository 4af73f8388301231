Fifteenth pass
==============

The work area held run slice-r19 at the start of this pass. Its sign-off had failed on 41 input paths from ``cmd_ready`` and on the skew of the port registers, and left the two M4 spacing markers of every earlier run. The slice was laid out again from its tree stage with the branch port clock tap and a split of wire-bound nets (run slice-r20), and from its floorplan with two more changes (run slice-r21): a clock buffer at each memory clock pin and a gap between the stacked match memories. The top's clock routing was studied on run top-r28's tree and taken to global routing on run slice-r19's views (run top-r29).

Wire-bound nets on near-critical paths
--------------------------------------

On run slice-r19's routed database (SS, its extracted parasitics, a session of its own), the failing paths from ``cmd_ready`` pass a BUFx24 (``u_command/place11375``) that drives the load enable of the command register to 68 loads over 70 um of box. The routed wire takes 86 ps and leaves 258 ps of slew at the far loads; the AO21x2 in front of each bit then takes 65.6 ps. The tree stage's estimate of the same net gave 50 ps of wire and -1.4 ps of slack, and timing repair leaves such a net alone, since its slew is within the limit.

The tree stage now splits such nets ahead of its timing repair (``flow/npm_slice/wire_split.tcl``): on each of the worst 2,000 setup paths within 50 ps of failing, a net of at least 16 loads whose wire to the path's load takes more than 30 ps gets a BUFx4f for each group of at most 16 loads, the loads cut in halves along the longer side of their box. Repair may not remove those buffers. On run slice-r19's tree database it split 9 nets with 36 buffers, and the repair that followed reached 0.0 ps with 11 endpoints to mend.

The top's clock routes
----------------------

On run top-r28's tree database, its clock nets alone were routed globally in a session of their own (signal nets held back, the flow's slice obstructions and reserves, resistance-aware), and the top's 14,243 ``clk`` registers read at SS:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - 10th percentile
     - Median
     - 90th percentile
     - Latest
   * - placement, clock wires estimated on M5 (as the tree stage balanced them)
     - 584.3 ps
     - 535.6 ps
     - 589.9 ps
     - 613.1 ps
     - 629.9 ps
   * - the same, estimated on M7
     - 511.6 ps
     - 466.4 ps
     - 520.0 ps
     - 532.7 ps
     - 613.7 ps
   * - global routing of the clock nets on M5 to M7 (the flow's setting)
     - 542.2 ps
     - 473.5 ps
     - 534.8 ps
     - 614.0 ps
     - 622.7 ps
   * - global routing of the clock nets on M5 to M8, with M8's resistance from the extraction rules
     - 492.0 ps
     - 449.4 ps
     - 503.4 ps
     - 514.2 ps
     - 551.2 ps

On M5 to M7 the horizontal runs of the clock go round the slices, which leave only M7 (vertical) free above them: three upper nets gave their loads 228 to 285 ps of slew. With M8 (horizontal) open to the clock the worst net gave 202 ps, and the next ones 105 ps and less. Against that route, the estimate on M7 was off by -24.5 to -11.0 ps at 80% of the registers (on M5: -109.1 to -74.5 ps) and by -0.4 to +0.4 ps at the slices' clock pins (on M5: -51 ps). The top now routes its clock on M5 to M8 and its signals on M2 to M7, and its stages before global routing estimate clock wires on M7, with M8's resistance set in every stage (commit 1f12ca7).

Run top-r29
-----------

Run top-r29 is the top's flow of commit 1f12ca7 from the current RTL (``make top_grt``) on run slice-r19's routed views, in a scratch work area, beside the slice's runs.

* The tree stage balanced the top's registers to a mean of 547.3 ps (latest 591.8 ps) against the slices' clock pins at 266.2 ps, with placement parasitics and clock wires on M7; its repair ended at -32.9 ps of setup on 17 endpoints and placed 10,009 hold buffers (run top-r28: -56.0 ps and 11,951).
* Global routing: no overflow, 1,356,561 um of wire, 42,147 of it on M8 (0.9% of its resources). Its repair began the setup repair at -21.2 ps on 108 endpoints (run top-r28: -110.8 ps on 202) and ended at -13.0 ps on 22, the input paths from ``net_hdr_data`` to ``u_ingress/owed_flits``; it placed 894 hold buffers (run top-r28: 2,596) and left one hold miss of -16.5 ps at the scan input of ``u_control/argument[2][4]``.
* On its global-routing database, in a session of its own (SS, global-routing parasitics), the top's ``clk`` registers were clocked at 531.1 ps on average, from 488.7 ps (10th percentile) through 538.1 ps (median) to 553.6 ps (90th percentile), latest 602.7 ps (run top-r28: 548.9, 472.5, 536.5 and 616.5 ps). The slices' clock pins were at 262.5 to 264.1 ps. 107 register clock pins saw more than 60 ps of slew at SS, the worst 68.5 ps in the deposit buffer (run top-r28: 267, up to 230 ps); the limit of 60 ps is at TT, which this session did not read.

Run top-r29 was not taken further: detailed routing of the top takes over three hours at 13 threads and 21 to 25 GB, which could not run beside the slice's.
* The same session counted the top's port registers as the slice's tap does (every ``clk`` register reached from a port through buffers or logic): 2,490, of which 260 were more than 47.1 ps after the mean and 5 more than 47.1 ps before it, up to +71.6 ps (``u_control/u_r/taken_data[13]``) and -55.1 ps (``u_ingress/u_header_skid/out_valid``). The late ones are the AXI4-Lite channel registers of ``u_control`` (192) and the header skid buffer (69). The top has no port clock tap yet.
* Its worst setup path at SS, -12.6 ps from ``net_hdr_data[85]`` to ``u_ingress/owed_flits[3][7]``, takes its input budget from a deposit buffer register clocked at 532.5 ps, while the capture register is clocked at 423.0 ps (early arrivals, with the constraints' derate).

Run slice-r20
-------------

Run slice-r20 is the committed slice flow of commit 89bd2e3 (``make slice_abstract``) in the main work area: the branch port clock tap of commit ffaa8d7 and the split of wire-bound nets, from the tree stage on run slice-r19's placement, which the stage hashes kept. Detailed routing ran beside run top-r29's global routing and run slice-r21's first stages, so its time is not comparable.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run slice-r20
     - Run slice-r19
   * - tree stage (20 min)
     - port clock tap: 232 of the 1,246 port registers on 32 taps behind 4 branch buffers with 127 delay cells, every port register within 20.9 ps of the mean of 324.3 ps (placement parasitics, SS); 5 nets split with 24 buffers, among them ``u_command/net11374`` (68 loads, 50.0 ps of wire, 8 groups); setup repair from -109.0 ps (643 endpoints) to 0.0 ps; 11,920 hold buffers
     - grouped tap of commit 52a1dae; from -127.9 ps to 0.0 ps; 9,769 hold buffers
   * - global routing (about 30 min)
     - 676,095 um; setup repair from -70.2 ps (666 endpoints) to 0.0 ps; 973 hold buffers
     - 678,051 um; from -82.2 ps to -18.4 ps; 662 hold buffers
   * - detailed routing (1 h 44 min at 13 threads beside other runs, 29.2 GB)
     - 22,135, 3,201, 2,264, 68 and 14 markers after passes 0 to 4; 2 left from pass 7 on
     - 22,610, 3,330, 2,318, 47 and 4; 2 left
   * - ECO stage
     - setup in the functional mode -17.0 ps before and -4.5 ps after the swaps (394 cells one step faster in three rounds), shift mode -25.7 ps before and after; hold +5.6 ps
     - -43.0 and -43.1 ps, shift -65.2 ps; hold +5.4 ps

Memory clock pins and the stacked match memories
------------------------------------------------

The memory tap hangs each memory clock pin on the net two buffers above its nearest leaf. On run slice-r19's global-routing database (SS, global-routing parasitics, a session of its own) those nets ran tens of microns to a pin that loads 25 fF: the nine memory clock pins saw 56.2 to 179.4 ps of slew, and the four match memories and the descriptor table were clocked at 305.8 to 359.5 ps against a register mean of about 282 ps. On its routed database at TT they saw up to 161.6 ps (``g_way[0].u_match``), against the clock slew limit of 60 ps. The sign-off run's clock slew item counts 13,607 pins where its tree item counts 13,614, so the memory pins seem to be outside it; this was read from its figures, not from its code.

In the same session a BUFx12f beside each memory clock pin, after an incremental global route, took the pins to 24.7 to 32.0 ps of slew and moved their arrivals to 290.5 to 339.7 ps; worst setup went from -31.0 to -36.5 ps and worst hold from +26.5 to +14.1 ps before any repair (a BUFx8: 33.3 to 40.4 ps of slew). The tree stage now puts a BUFx12f 3 um outside the memory edge that holds each clock pin, after the tap (commit 71cdda0).

The two markers left by detailed routing in every slice run sit where the match memories of a column meet: stacked flush, the upper memory's ``rd_out[0]`` pin (48 to 72 nm above its lower edge) lay 24 nm above the lower memory's M4 obstruction, and the wire leaving the pin broke the M4 spacing rule. The lower memory of each column now stands at least 0.1 um lower (commit 71cdda0).

The full sign-off run (``signoff run signoff/npm_slice.toml --record``, 6 threads, 39 minutes beside run slice-r21) was made in the main work area on the tree of commit 1f12ca7, whose slice RTL and flow are those the run was built from:

.. code-block:: text

   OPEN  slack        68 of 72 items passed
           fail setup/func/SS: -0.005092 ns (at least 0), cmd_ready to u_command/cmd_data[32]$_DFFE_PP_/D; 6 of 27979 endpoints miss, by 0.007564 ns in all
   OPEN  clocks       17 of 20 items passed
           fail port_skew/func/SS/clk: 0.053989 ns (at most 0.047055), scan_lockup_in_3/CLK at 0.3362, mean 0.2822; 9 of 1270 port registers over
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:g_way[1].u_match/macro and way_rdata[102] ...
   SIGNOFF OPEN npm_slice (not signed off): 24 passed; open: routing, slack, clocks

Each miss stands on a pending row, so the verdict is OPEN. The setup miss is in every mode at SS, TT and FF meet. The split took the load enable net that failed in run slice-r19; the six paths that still miss pass ``u_command/place11384``, a BUFx3 that drives 35 loads with 75.8 ps of slew, and the OA211x2 behind it takes 84.9 ps. That net was not on a worst path within the split's reach at the tree stage. The port registers that miss are the scan input lockup latches, which the tap leaves out: on the routed database (SS, extracted parasitics, a session of its own), nine of the sixteen were clocked 26.0 to 28.2 ps after that session's mean of all registers and memories (302.9 ps), and the rest 2.1 to 5.5 ps before it; sign-off takes a mean of 282.2 ps. TT and FF meet the 47.1 ps (39.7 and 32.2 ps). Figures against run slice-r19:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r20
     - slice-r19
   * - setup
     - -5.1 ps at SS (6 endpoints), 0.0 ps at TT and FF
     - -43.0 ps at SS (41 endpoints)
   * - hold
     - +5.6 ps (FF)
     - +5.4 ps
   * - port registers from the mean at SS
     - 54.0 ps, 9 of 1,270 over 47.1 ps (the lockup latches); TT 39.7 ps, FF 32.2 ps
     - 73.0 ps, 42 over
   * - clock slew
     - 29.5 ps
     - 30.6 ps
   * - mean clock arrival at SS, skew
     - 282.2 ps, 102.4 ps
     - 282.4 ps, 120.9 ps
   * - cell area, routed utilization
     - 12,097.5 um2, 63.0%
     - 12,161.4 um2, 63.2%
   * - cells, synthesized and placed
     - 63,458 and 79,819
     - 63,458 and 80,714
   * - wire
     - 534,894 um
     - not recorded here
   * - static IR drop
     - 0.69%
     - 0.55%
   * - power (TT, workload run)
     - 78.4 mW
     - 78.3 mW
   * - electrical, DRC, LVS, netlist simulation (24 runs), equiv, rtl, mutants
     - pass
     - pass

Run slice-r21
-------------

Run slice-r21 is the slice flow of commit 71cdda0 (``make slice_abstract`` from the floorplan on, since the memories moved) in a scratch work area. The grouping helper of the wire split was rewritten after it was built (commit c28e928) and groups the same loads.

* Placement: 54% design utilization; repair after placement to 0.0 ps.
* Tree stage: port clock tap with 127 of the 1,246 port registers on 16 taps behind 2 branch buffers and 67 delay cells, every port register within 23.6 ps of the mean of 316.0 ps (placement parasitics, SS); 9 memory clock pins buffered; 5 nets split with 17 buffers, among them ``u_command/net11331`` (55 loads); setup repair from -46.1 ps (710 endpoints) to 0.0 ps; 9,446 hold buffers (run slice-r20: 11,920).
* Global routing: 663,950 um; setup repair from -33.3 ps (375 endpoints) to 0.0 ps; 719 hold buffers, hold +10.0 ps. On its database, in a session of its own (SS, global-routing parasitics), the nine memory clock pins saw 24.7 to 27.3 ps of slew and were clocked at 295.1 to 317.9 ps (run slice-r19's route: 56.2 to 179.4 ps and 277.3 to 359.5 ps).
* Detailed routing was killed (signal 9) in its fourth pass, 1 h 6 min in, when the machine ran out of memory with run slice-r20's sign-off and two timing sessions beside it (22,451, 3,263 and 2,020 markers after passes 0 to 2; 29.5 GB peak for the router alone). It was started again on the same global-routing database and ran 1 h 12 min at 13 threads (29.6 GB peak): 22,451, 3,263, 2,020 and 40 markers after passes 0 to 3, and none after pass 4. The two M4 markers of every earlier slice run are gone with the memories set apart.
* ECO stage, on its own extracted parasitics: setup in the functional mode -21.0 ps before the swaps and 0.0 ps after them, hold +5.2 ps after the hold swaps (from +2.1 ps); the shift mode read -7.3 ps before its swaps. The session stopped during the shift mode's swaps, so final, views and sign-off of run slice-r21 are still to be run; the stage hashes keep its routed database.

Function checks
---------------

``make ci`` through ``.ci/run`` in a clean clone of commit c28e928 with an empty HOME passed (exit 0) in 31 minutes 18 seconds, beside run slice-r21's detailed routing. The bench figures, the unit bench (762 done rises) and the mutant survivors of both levels are those of the fourteenth pass; the placed slice of the early check, with the memories set apart, passed the floorplan check at 55.0% utilization. The twelve runs took 46 s at the top and 44 s in the slice.
