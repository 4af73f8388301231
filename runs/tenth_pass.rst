Tenth pass
==========

The work area of the ninth pass was still there: run slice-r14 to its sign-off and run top-r21 to the end of its detailed routing. This pass took run top-r21 to GDS and its first full sign-off run, added threshold voltage swaps to the slice's ECO stage (run slice-r14e, whose sign-off meets setup and hold), built the committed slice tree changes through global routing in a second work area (run slice-r16) and left them out again, and started run top-r22 with the fixes that run top-r21's sign-off called for.

Run top-r21 to GDS
------------------

Run top-r21's detailed routing had ended in the ninth pass's session after 30 passes and 2 h 45 min at 6 threads, with 3 markers left from its fifteenth pass on (27.1 GB at its peak, stage log). Metal fill, extraction and the GDS (``make top_final``, with the route stage taken as built) took 26 minutes. The layout as built rests on run slice-r14's tree views and a BUFx24 SLVT clock driver in its constraints, which the specification does not allow; sign-off reads the committed constraints, with the specification's BUFx4 RVT driver.

.. image:: ../doc/images/npm_top_routed.png

The full sign-off run (``signoff run signoff/npm.toml --record``, 6 threads) took 2 h 0 min, most of it the DRC deck on 601 windows, and ended ``SIGNOFF FAIL`` with 12 checks passed: lock, placement, design, grid, bench, coverage, parasitics, corners, exceptions, constrained, mutants (28 of 30 and 19 of 20) and goals. The failures, with their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - structure, equiv, rtl, gatesim, power, ir
     - 16 loops and 16 nets with fighting drivers at ``scan_out_buffer_*``; the flat netlist does not build (``Wire inputs its own output ... (wire x=x)``)
     - The stitch left each chain's last net with the name of the scan output port, which a buffer now drives. The netlist writes both under one name. Fixed in the flow (commit 7ffd292): such nets are renamed after placement, 16 in run top-r22.
   * - structure
     - 123 constant outputs and 4 unread inputs not listed
     - Bits that the interface fixes (responses, aligned addresses, the counter add's width, the records' zero fields) and AXI4-Lite address bits 1:0. Listed under ``[[allow]]`` with their reasons; a run of ``--only structure`` on the same layout then listed all 127 and failed only on the loops.
   * - crossings
     - 37 crossings with no entry: the three reset synchronizers and the BIST synchronizers
     - Listed as ``[[crossing]]`` entries; ``--only crossings`` on the same layout passes (10 of 10).
   * - sdc
     - scan ports without a budget; ``tdi``, ``tms`` and ``tdo`` 0.11 ns off the mean ``tck`` arrival
     - The scan ports' budget (0.47 ns, as the constraints set it) is listed, and the test access port's budgets count from the mean ``tck`` arrival. ``--only sdc,structure`` on the same layout then passed sdc (39 of 39, 43 minutes).
   * - electrical
     - 1,330 pins over 320 ps of slew at SS, up to 4.06 ns at ``u_slice7/test_mode``
     - ``test_mode`` was held by case analysis at the port in the flow, so the port was never buffered (189 fF to ten pins). Global routing did no repair (``SKIP_INCREMENTAL_REPAIR = 1``), and select nets of 177 loads reached 1.27 ns. Both changed in commit 7ffd292.
   * - slack
     - setup -896.8 ps at SS (``u_bist/status[14]``, 1,540 of 30,054 endpoints), hold -140.1 ps at FF (1,409 endpoints)
     - The BIST status and the slice header paths after global routing without repair, and the clock driver that the layout was built with.
   * - clocks
     - port register skew 174.0 ps at SS against 47.1 ps (1,011 of 2,289); clock slew 156.9 ps at TT at 6 pins of the flit skid buffer
     - The top's tree (below).
   * - macros, equiv and rtl
     - the slice's LEF differs from the one the layout was made with; the slices' scan inputs differ from the synthesized netlist (128 macro inputs); 967 registers of the RTL unmatched, most of them in the ring writer, the record merge and the BIST controller
     - The layout was placed against the tree views. The scan inputs of the slices are stitched after synthesis, and ``[[inserted]]`` takes only ports. The unmatched registers are not yet understood and are listed open.
   * - drc, routing, lvs
     - 626 'M5 may not bend' and 57 'M6 may not bend' markers, M6 spacing, V5 spacing and width; three router markers on M6 against the slices' obstructions; one short between VDD, VSS and ``bist_fail[33]`` and ``[40]``
     - Not examined in this pass.

Run slice-r14e: threshold voltage swaps
---------------------------------------

The ECO stage now runs ``flow/npm_slice/eco_vt.tcl`` after the supply pin fix, one session a step, on the routed database with the parasitics extracted once (a swap keeps the footprint, so no wire changes):

* hold, in the functional and then the capture mode: the launching register of every hold path under 5 ps goes one threshold voltage step slower. The misses were scan inputs behind two RVT hold buffers, where only the register was left to slow.
* setup, functional mode: every data cell of the setup paths under 10 ps goes one step faster, where its own hold slack stays at 10 ps or more, for up to three rounds. The parasitics are read again after each round, since the timer's incremental update after ``swapMaster`` read slacks hundreds of picoseconds off in a scratch session.
* a report of all four modes.

On run slice-r14's routed database (``make slice_abstract``; only the ECO stage, the final stage and the views ran again), 146 registers went slower and 276 cells faster, and the stage's own timing went from -7.7 to -1.0 ps of setup and from -2.0 to +2.5 ps of hold. The full sign-off run (7 threads, 33 minutes) then met setup and hold in every mode at both corners (setup slack 0.000 ns, hold +2.5 ps); it failed only on the pending row for slack, which no longer fails and is removed. 23 checks pass, and clocks, electrical and routing stay open on their rows (port register skew 67.9 ps, clock slew 130.1 ps at 69 pins, 17 data slews up to 326.5 ps at FF, the two M4 markers at memory pins). The views give a mean register arrival of 246.8 ps at SS, 203.9 ps at TT and 182.8 ps at FF.

The stage's check in shift mode reads -13.6 ps of setup from ``cmd_ready`` to ``u_command/out[203]`` before and after the swaps, with the constraints' shift-mode input delay (9.7 ns of 10 ns); sign-off times the slice's ports with its own budgets and passes shift mode.

Run slice-r16: the ninth pass's tree changes
--------------------------------------------

The ninth pass committed 40 um clusters for the clock gate split and a slew guard for the port register moves, unbuilt. Run slice-r16 built them on run slice-r14's placement in a second work area, through global routing with repair:

.. list-table::
   :header-rows: 1

   * - Global routing, placement parasitics for the clock figures
     - slice-r14
     - slice-r16
   * - Gate copies
     - 82
     - 111
   * - Hold buffers after the tree
     - 10,719
     - 4,856
   * - Port registers beyond 47.1 ps of the mean, worst
     - 15, 58.0 ps
     - 47, 61.9 ps
   * - Latest register at SS
     - 383.2 ps
     - 367.8 ps
   * - Flow's slack after global routing and its repair
     - -23.7 ps
     - -29.5 ps
   * - Wire
     - 572,086 um
     - 574,951 um

The guard keeps port registers off the upper tree nets, where run slice-r14's sign-off found its 69 clock slews, but it also keeps many of them far from the mean, and setup is worse. With run slice-r14e signed off on timing, the slice's tree stage went back to run slice-r14's (commit 7ce35b1), and run slice-r16 was not routed. The top keeps its 40 um grouping in a file of its own.

Run top-r22
-----------

Run top-r22 is the top's flow with the fixes of commit 7ffd292, on run slice-r14e's routed views, with the specification's BUFx4 RVT clock driver, built from the RTL in the second work area. The stitch renamed 16 nets. The gate split made 248 copies with the 40 um grouping (run top-r21: 168, split by count). The tree stage balanced the top's registers to 587.6 ps on average at SS (latest 669.1 ps), the control registers to 587.0 ps and the slices' pins to 349.2 ps; the hold repairs inserted 13,137 and 1,547 buffers (run top-r21: 7,223 and 2,773). The test_mode port, now free in the flow, could have drawn hold repair there, so commit bcae62a takes its hold paths out of the flow. Run top-r23, the same flow with that commit built to the tree stage in the second work area, gave the same tree and the same 13,137 and 1,547 hold buffers, so the test_mode paths were not the cause of the added buffers; what added them was not found.

Global routing had no overflow and 1,403,030 um of wire. Its new repair buffered 487 slew violations with 758 buffers, but the timing repair began at -339.4 ps (696 endpoints) and did not converge: after 1,340 iterations, some 20 minutes, it stood between -178 and -224 ps, so the run was stopped there. The worst path after the tree, with placement parasitics, runs from ``u_ingress/launch_data[0][237]`` through 700 um of buffered wire to ``u_ingress/slice_hdr_data[109]``, whose clock arrives 125.5 ps before the launching register's (456.5 against 582.0 ps).

Flat timing
-----------

``make flat_timing`` runs on the sign-off folders of runs top-r21 and slice-r14e. The first runs showed three faults in the script, each fixed before the runs below: it found 16 cell libraries at FF (the kit holds a second release of one), it printed the timer's slack in seconds as picoseconds, and it counted the control clock divider's register, which the port clocks ahead of the tree by design, into the skew.

Every mode and corner fails (``build/flat``, 3 sessions at a time, about 11 GB each). At SS in the functional mode, over 119,591 register and memory clock pins of ``clk``:

.. code-block:: text

   flat timing: worst setup slack -896.8 ps at u_bist/status[14]$_SDFFE_PN0N_/D
   flat timing: worst hold slack -94.0 ps at u_merge/turn[3]$_SDFF_PN0_/SI
   flat timing: u_clock/divided$_SDFF_PN0_ makes ctl_clk and is left out of the insertion and skew figures
   flat timing: clk at 119591 clock pins, insertion 461.6 to 790.9 ps (limit 595), skew 329.3 ps (limit 100)
   flat timing: clk earliest at u_ingress/slice_credits[1][0]$_SDFF_PN0_/CLK, latest at u_ingress/u_flit_skid/out_data[256]$_DFF_P_/CLK
   flat timing: ctl_clk at 367 clock pins, insertion 560.9 to 643.9 ps (limit 714), skew 83.0 ps (limit 100)

At FF the functional mode's clock reaches 323.3 to 613.3 ps, hold misses by 140.1 ps at ``u_bist/ready_far[0]``, and setup is unbounded at ``scan_out[0]``, on the scan output loops above. The control clock meets its limits in both corners. In shift mode the timer finds only 39,876 ``clk`` pins, as it propagates no clock through a clock gate whose test enable is held at 1. The project's scan checks on the same databases pass: the chain check at both levels, the shift simulation through all 16 chains of the slice (1,668 shift cycles) and of the top (14,986), and the four-state simulation (2,272 core cycles). Flat timing rests on a top that was built against the slice's tree views and a clock driver that the specification does not allow, so its figures describe run top-r21 only.

SLVT share
----------

``scripts/slvt_share.py`` (``make slvt_share``) counts the SLVT cells of the routed netlists: 10,209 of 72,494 cells in run slice-r14e (14.1%) and 11,284 of 67,864 at the top of run top-r21 (16.6%), 14.3% over the eight slices and the top, against 32%. Given a limit of 5% it fails on the slice, and given a file without cells it fails.

Next steps
----------

1. The top's tree: with the specification's driver the top's registers are at 587.6 ps on average and up to 669.1 ps, and the registers at the two ends of the slice header paths 125 ps apart. The trunk and the stages that cross the slice rows come first.
2. Run top-r22's global routing repair did not converge; the tree above and the slice header paths decide whether it can.
3. The top's DRC markers on M5 and M6, the router's three markers and the short at ``bist_fail``.
4. The unmatched registers of the top's RTL comparison, and the slices' scan inputs in the comparisons.
5. The slice's port register skew, clock slew and data slews.
