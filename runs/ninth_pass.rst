Ninth pass
==========

The work area of the eighth pass was gone, so both levels were built again from the committed files. The slice of this pass (run slice-r14) adds clock gate splitting to run slice-r13's flow and was taken through detailed routing, the ECO stage and its full sign-off. The top (run top-r21) was built on run slice-r14's tree views with a new tree setting and the clock pin's driver, and taken into detailed routing. Scratch trees on both placements measured the next changes, which are listed at the end.

Clock gate splitting
--------------------

The synthesized netlist has one clock gate for each enable, so a wide register hangs behind one gate. In the slice the input FIFO's eight entries (133 registers each) hold port registers, which the tree stage's port register moves cannot lift above their gate, and run slice-r13 left them up to 67.3 ps from the tree's mean. ``flow/clock_gate_split.tcl`` now copies every gate of more than 48 registers before the tree is built. The copies share the gate's clock, enable and test enable, and each drives one cluster of registers, found by halving along the longer side, from the cluster's centroid. In the slice, 49 of 345 gates gained 82 copies; at the top, 58 of 66 gates gained 168.

.. list-table::
   :header-rows: 1

   * - Slice tree on run slice-r14's placement
     - Without split (as slice-r13)
     - Split at 48
   * - Port registers moved up the tree
     - 123 of 183
     - 90 of 183
   * - Worst port register from the mean, tree stage
     - 67.3 ps
     - 38.4 ps
   * - Mean register arrival at SS, tree stage
     - 314.1 ps
     - 300.3 ps
   * - Hold buffers after the tree
     - 8,585
     - 10,719
   * - Area added by hold repair
     - 7.1%
     - 5.9%

Equivalence, LVS and the crossings check pass on the split netlist in run slice-r14's sign-off.

Run slice-r14
-------------

Run slice-r14 is run slice-r13's flow with the gate split (commits b950aa4 and a03ec40), built with ``make slice_abstract``. Synthesis to placement took 13 minutes, the tree stage 5 and global routing with its repair 9 (stage logs). Global routing had no overflow and 572,086 um of wire, and its repair left setup met with 481 more hold buffers and hold at +10.0 ps, on its margin. The tree views give a mean register clock arrival of 253.9 ps at SS, 209.2 ps at TT and 186.9 ps at FF (run slice-r13: 269.6, 219.9 and 194.8).

Detailed routing at 13 threads took 1 h 11 min 37 s and stopped at its twentieth pass with 2 markers, the two M4 spacing markers at match memory read-data pins of every run since slice-r1:

.. code-block:: text

   pass          0       1      2     3    4    5 ... 19
   markers  20,831   2,952  2,167    59   11   10 ...  2

The full sign-off run (``signoff run signoff/npm_slice.toml --record``, 8 threads) took 22 minutes and ended ``SIGNOFF OPEN`` with 23 checks passed, among them equivalence, LVS, DRC, crossings, grid, ir, the 24 netlist simulations and the mutants (28 of 30 and 17 of 20). Four stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run slice-r12e
     - Run slice-r14
   * - Setup at SS
     - -14.8 ps at ``cfg_data_q[26]``, 18 endpoints
     - -9.0 ps at the output ``rec_data[93]`` (32 of 354 outputs), -4.4 ps at ``u_tracker/vector_cur1[6]`` (1)
   * - Hold at FF
     - -14.6 ps at ``hdr_q[74]``
     - -2.0 ps at a scan input in the reorder tracker (12 endpoints, -9.3 ps in all)
   * - Port register skew at SS
     - 81.7 ps, 209 of 1,268 over 47.1 ps
     - 67.9 ps, 69 over (``u_config/cfg_rsp_data[18]``)
   * - Clock slew at TT
     - met
     - 130.1 ps against 60 ps at 69 register clock pins
   * - Data slew
     - 464.9 ps at SS, 149 scan enable pins
     - 328.5 ps at FF against 320 ps, 18 pins in the reorder tracker
   * - Router markers
     - 2
     - 2

The scan enable split closed the scan enable slews. The new clock slew misses are the port register moves of the tree stage: a register moved onto an upper tree net hangs on a long wire from a buffer placed for other sinks (``cfg_data_q[23]`` on ``clknet_5_21_0_clk_regs``, 102.8 ps at SS with placement parasitics). The worst port register, ``u_config/cfg_rsp_data[18]``, is clocked 68 ps after the mean.

Run top-r21
-----------

Run top-r21 was built on run slice-r14's tree views (``make top_route TOP_SLICE_VIEWS=cts``, 6 threads) with two changes, both decided on scratch trees of its own placement without timing repair:

* The tree builder took the clock gates for macros with their subtrees' insertion delay. It built them a tree of their own (226 sinks) beside the registers' tree (4,078 sinks) and delayed the registers' root by five buffers, some 125 ps, to meet the gates' tree. With ``-no_insertion_delay`` the gates and registers share one tree.
* The clock pin was driven by the neighbouring blocks' BUFx4 RVT in the constraints. It took 54.4 ps to the first buffers and left 140.3 ps of slew there, so the constraints of commit 2235328 gave it one of the tree's BUFx24 SLVT. The sign-off command's sdc check then failed at both levels in CI's run of commit 39ea64f (``driver/func: clk: driven by BUFx24_ASAP7_75t_SL, and the specification has BUFx4_ASAP7_75t_R``), so the change was taken out again at both levels. Run top-r21's tree, repair and routing, and the slice scratch figures with that driver below, rest on a clock driver that the specification does not allow.

.. list-table::
   :header-rows: 1

   * - Scratch tree, mean arrival at SS (ps)
     - Slices' pins
     - Top registers before balancing
     - Latest register
     - Top registers after balancing
   * - As built in the eighth pass, gates split
     - 328.6
     - 628.3
     - 748.0
     - 634.7
   * - ``-balance_levels``
     - 328.6
     - 628.3
     - 748.0
     - 634.7
   * - gates clustered by ten over 100 um
     - 333.8
     - 696.5
     - 766.3
     - not balanced
   * - ``-no_insertion_delay``
     - 355.4
     - 557.0
     - 709.3
     - 610.2
   * - ``-no_insertion_delay`` and the clock pin's driver (run top-r21)
     - 296.6
     - 502.4
     - 654.8
     - 553.7
   * - as top-r21, gate clusters at most 40 um across
     - 296.6
     - 501.6
     - 616.5
     - 552.8

The slices' branch then took 296 ps to the slices' pins. In the scratch tree with the old driver, the trunk's 186 um wire took 52.5 ps and left 160.7 ps of slew at the centre buffer, and every later stage took 45 to 60 ps. The top's latest registers were the flit skid buffer's in the west end: split by count alone, one gate copy drove registers spread over 110 um, which the 40 um bound mends. Single stages of the tree that cross a slice row from the central channel to a strip take about 100 ps each.

The tree stage balanced the top's registers to the slices' at 553.7 ps on average (latest 700.4 ps), the control registers to 554.3 ps, and left the slices' pins at 296.0 ps. Setup repair left -39.5 ps at ``u_ingress/owed_flits[4][8]``; the two hold repairs inserted 7,223 and 2,773 buffers and met hold with the 10 ps margin (run top-r20: 11,913 buffers and -107.8 ps left). Global routing had no overflow and 1,433,547 um of wire. A comment line of the top's configuration that began with the placement heading had put the tree and routing settings into the placement stage's hash, so the stage was built twice with the same result (fixed in commit 1617357).

Detailed routing left 30,545 markers after its first pass (43 min at 6 threads) and 4,348 after its second (55 min), against 28,408 and 24,645 (a fifth into the second pass) in run top-r19. The later passes left 2,436, 66, 17 and 17 markers, and the router was in its seventh pass, of 30 at most, when this record was written. The run ends with the session, so the top has no GDS or sign-off run in this pass either, and the 17 markers were not examined.

Scratch work for the next pass
------------------------------

On run slice-r14's placement, scratch trees measured the slice's share of the same changes. Measured with the flow's placement parasitics at SS after the tree stage:

.. list-table::
   :header-rows: 1

   * - Slice tree
     - Mean
     - Latest
     - Port registers over 47.1 ps
     - Hold buffers
   * - slice-r14 (split by count)
     - 300.5
     - 383.2
     - 15, worst 58.0
     - 10,719
   * - ``-no_insertion_delay``
     - 295.5
     - 361.6
     - 0, worst 39.9
     - 9,366
   * - also clusters within 40 um, clock pin driven by a BUFx24 SLVT
     - 262.3
     - 333.5
     - 0, worst 37.5
     - 9,138
   * - the same, clock pin driven by a BUFx4 RVT
     - 295.0
     - 366.2
     - 0, worst 37.5
     - 9,138

The last configuration was built through global routing in a second work area (run slice-r15). Its global route had no overflow, but the repair left setup at -48.1 ps (``u_command/out[110]``, 470 endpoints, -10.3 ns in all), against met in run slice-r14. The shared tree brings the registers behind clock gates later than the free registers, as the builder no longer allows for a gate's subtree, so ``-no_insertion_delay`` is not taken into the slice's flow. The 40 um bound on gate clusters and a slew guard on the port register moves (a move stands only while every sink of the tree net stays under 45 ps at SS with placement parasitics) are committed for the next pass; the combination without ``-no_insertion_delay`` has not been built.

A timing ECO on run slice-r14's routed database was tried in a scratch session. ``repair_timing -sequence vt_swap`` crashed in the global router's callback (``grt::GRouteDbCbk::instItermsDirty``) even without the router started. Threshold voltage swaps made directly on the database (``swapMaster`` to the faster twin of every cell on the 135 setup paths under 10 ps, 169 cells) needed no wire change. The same session's incremental timing then read -392.2 ps, but a fresh session on the written database with the same extraction read setup met in the functional and shift modes, against -7.7 ps before (sign-off: -9.0 ps), with hold unchanged at -2.0 ps. The swaps are not yet in the ECO stage, and no sign-off run has seen them.

Next steps
----------

1. The top's detailed routing, GDS, sign-off and flat timing, on the slice of the next pass.
2. The slice's ECO stage with the threshold voltage swaps for setup, and a repair for the 12 scan-input hold misses of 2 ps.
3. Clock insertion, with the clock pin driven by a BUFx4 RVT as the specification has it: run top-r21's tree (with a BUFx24 SLVT driver) put the top's registers at 553.7 ps on average and up to 700.4 ps, the slices' pins at 296 ps and the slice's latest register at 333.5 ps with its pin driven by a BUFx24 SLVT, against 595 ps over both. The single stages that cross a slice row, and the trunk's wire, are the largest items.
4. The slice's remaining sign-off items: output budgets at ``rec_data``, port register skew (the clusters and slew guard above), the 18 data slews at FF and the two memory pin markers.
