Fourteenth pass
===============

The work area held run slice-r18 at the start of this pass. The slice was laid out again from the current RTL (run slice-r19), after its clock tree stage's port clock tap had been rewritten, and the top was taken to global routing in a scratch work area on run slice-r18's views (run top-r28) to judge its flow ahead of the new slice views. Two BIST controller defects found while testing ``trst_n`` in BIST mode were mended at the top.

BIST controller: ``trst_n`` in BIST mode
----------------------------------------

``trst_n`` clears the start toggle and the enable together, so after an odd number of starts it looks like a start request arriving with the exit. The new cases of the BIST unit bench (``make bist_unit``) drop both at every skew from the toggle three cycles ahead of the enable to three behind, idle in BIST mode, at 4, 20, 35 and 1000 cycles into a run and at every cycle from 2,575 to 2,635 (the last operations, the flush and done); the top testbench's tap run pulses ``trst_n`` in BIST mode after one start, in a run's flush and early in a run with TCK stopped. The toggle itself started no run at any skew. Two other defects showed:

.. list-table::
   :header-rows: 1

   * - Defect
     - Seen before the mend
     - Mend
   * - an abort in the 32 cycles before a run's first operation skipped the exit sweep, since the exit state took over the count of the state it left and its clearing pulse at count 3 was passed
     - ``0 exit sweeps`` in the unit bench (28 errors); ``descriptor not cleared after trst_n with TCK stopped early in a run`` in the tap run
     - every move to the exit state starts the count at zero (commit a08b4d7)
   * - the controller ignored the enable in a run's flush, so an aborted run went on and set done
     - ``done was not set before the abort`` (446 errors); STATUS 0x00000005 after ``trst_n`` in the flush, where 0x00000001 is right
     - the flush leaves on a low enable, and done is set only with enable still high (commit 52e8a03)

The exit after a finished or aborted run now takes 32 cycles instead of 64. The Interface states that an aborted run leaves done clear, also in its last 32 cycles, and the Specification that the toggle's change at ``trst_n`` starts no run. After the mends ``make bist_unit`` passes (762 done rises checked), and so do the tap, bist and reset runs.

Surviving mutants
-----------------

The slice's four survivors (6, 94, 100 and 103 in the draw on commit b6b2321) were applied by hand to a copy of the RTL and all twelve runs repeated with a probe on every slice output: every output stream equals the clean RTL's in every cycle, so none of them can be caught from the top's ports (Mutant runs).

Slice 6's ``flag_wait`` write of slot 123 stuck at 0 (mutant 102 of the top's draw) survived because every record released from that slot in any run had waited, and the mutant runs start their registers at all ones. A case at the end of the ring-stall run now fills slots 118 to 127 of slice 6 with records that never waited; with the mutant it reports ``stream 6.2 record at c0007000604004a0: ... expected ...``, the record written with the overflow flag. The top's other three survivors were shown equivalent in the same way as the slice's (Mutant runs).

The function checks of the merged tree (``make ci`` in a clean clone of commit b4df40d with an empty HOME, 27 minutes, exit 0): the top 16 of 16 bench items, 98.7% of lines and 96.4% of branches, mutants 27 of 30 and 20 of 20; the slice 15 of 15, 98.8% and 98.1%, mutants 29 of 30 and 17 of 20. The bench figures are unchanged. The twelve runs now take 49 s at the top and 48 s in the slice, which sign-off notes against its 40 s guidance for the netlist simulation and mutant checks. ``duplicates --change`` found the wait until no header is accepted three times in the testbench, which is now one task.

Port clock tap of the slice
---------------------------

The first tree of this pass (run slice-r19a, the committed flow of commit b6b2321 from the RTL) moved 117 port registers up the tree one by one, each clock pin onto the input net of its leaf buffer and further while that seemed nearer the mean. The tap judged each move on the arrivals it had before the move and never estimated the parasitics again, so it reported 60.7 ps as its worst, while 50 clock pins now hung on one third-level net, up to 53 um from its BUFx24. After global routing that net gave ``cfg_data_q[15]`` 366 ps of clock slew and 108.8 ps of wire delay, and the slice's worst setup slack was -334.9 ps (run slice-r18 at the same point: -2.3 ps). Run slice-r19a was stopped at the start of its detailed routing, and the unreliable figures of the tap noted in the thirteenth pass have the same cause.

The tap now moves late registers in groups (commit 52a1dae):

* Late port registers are grouped by their leaf net, split in halves along the longer side until each group holds at most eight.
* A group climbs while the level above, plus 25 ps for a tap buffer, is nearer the mean, and gets a BUFx12f on that level at its centroid.
* Then, with the parasitics estimated again each round, a tap whose group is more than 20 ps late climbs a level, and one more than 20 ps early gets a BUFx2 delay cell in front.
* A second pass takes the registers that the first pass's taps made late, since each tap loads the net above it, and the mean is taken afresh each round.

On the same placement the tree stage's reports read:

.. list-table::
   :header-rows: 1

   * - Tap
     - Port registers moved
     - Worst from the mean (SS, placement parasitics)
     - Clock slew at the port registers
   * - single moves (committed before)
     - 117
     - 60.7 ps as the tap reported it; 366 ps of slew after global routing
     - not measured
   * - groups on one level, no refinement
     - 129 on 13 taps
     - 71.0 ps, 108 beyond 40 ps
     - 32.2 ps
   * - groups refined, one pass, up to 23 registers a tap
     - 129 on 13 taps, 26 delay cells
     - 49.8 ps, 51 beyond 40 ps
     - 20.4 ps
   * - two passes, eight registers a tap (committed)
     - 180 on 36 taps, 72 delay cells
     - 12.4 ps of a mean of 326.0 ps
     - 18.8 ps

Sign-off counts every register on a port path, through logic as well (1,246 in this slice), while the tap moves only those reached through buffers alone (183), and its taps load the upper nets under the others. A fresh session on run slice-r19's tree database, with its own global routing (the flow's edge band, reserves and clock layers) and global-routing parasitics at SS, put 33 of the 1,246 more than 47.1 ps after the mean of 337.0 ps, up to +81.1 ps at ``u_config/cfg_rsp_data[16]``, under a first-level net that drove 40 loads. The same session on the flow's own global routing database gave the same figures.

A third form of the tap was then tried on the same placement in a scratch work area (``make slice_cts``): late registers of the full set go in groups of eight behind tap buffers, the taps of one region behind one of four branch buffers on the register tree's root net ``clk_regs``, and delay cells in front of each tap until its group is within 10 ps of the mean. The tree stage reported 232 registers on 32 taps with 127 delay cells, every port register within 20.9 ps of the mean and at most 19.3 ps of clock slew, and 11,920 hold buffers. Global routing in a session of its own, as above, put all 1,246 within 29.7 ps of the mean of 336.1 ps. That tap was committed after run slice-r19's sign-off (commit ffaa8d7), so run slice-r19 is not built with it.

Both trees give the memories' clock pins up to 184 ps of slew at SS with global-routing parasitics (``g_way[0].u_match``), where the memory tap hangs them on third-level nets; run slice-r18 hung them on fourth-level nets.

Run slice-r19
-------------

Run slice-r19 is the committed slice flow (``make slice_abstract``) from the RTL of commit b6b2321, whose slice is that of commit f6b9d21 and unchanged since, with the tap of commit 52a1dae, in the main work area. Its synthesis, floorplan and placement are those of run slice-r19a, which the stage hashes kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run slice-r19
     - Run slice-r18
   * - synthesis
     - 63,465 cells, 11,721.0 um2
     - 64,050 cells, 11,756.9 um2
   * - placement
     - 54% design utilization (12,822 um2), repair after placement from -147.2 ps at ``u_tracker/tag_valid[53]`` (1,357 endpoints) to 0.0 ps
     - 54%, from -141.0 ps
   * - tree stage (18 min)
     - port clock tap as above; setup repair from -127.9 ps (766 endpoints, a clock gate enable in ``u_tracker/u_ready``) to 0.0 ps; 9,769 hold buffers (+6.8% area)
     - no tap move; from -38.2 ps to -0.09 ps; 9,649 hold buffers
   * - global routing (29 min)
     - 678,051 um; setup repair from -82.2 ps (552 endpoints) to -18.4 ps (12 endpoints, ``u_command/out[117]``); 662 hold buffers, hold +10.0 ps; the flow's last figure -18.6 ps
     - 652,790 um; from -53.4 ps (459) to 0.0 ps; 969 hold buffers
   * - detailed routing (1 h 27 min at 13 threads, 29.5 GB)
     - 22,610, 3,330, 2,318, 47 and 4 markers after passes 0 to 4; 2 left
     - 22,134, 3,050, 2,120 and 34 after passes 0 to 3; 2 left
   * - ECO stage
     - setup in the functional mode -43.0 ps before and -43.1 ps after the swaps (811 cells one step faster), shift mode -65.2 ps; hold +5.4 ps
     - setup -15.6 to 0.0 ps, hold +5.0 ps

The full sign-off run (``signoff run signoff/npm_slice.toml --record``, 8 threads, 29 minutes) was made in the main work area on the tree of commit b4df40d, whose slice RTL and flow are those the run was built from:

.. code-block:: text

   FAIL  slack        68 of 72 items passed
           fail setup/func/SS: -0.042991 ns (at least 0), cmd_ready to u_command/out[112]$_DFFE_PP_/D; 41 of 27979 endpoints miss, by 0.7108 ns in all
   FAIL  clocks       11 of 20 items passed
           fail port_skew/func/SS/clk: 0.072986 ns (at most 0.047055), u_config/cfg_rsp_data[16]$_DFF_P_/CLK at 0.3554, mean 0.2824; 42 of 1270 port registers over
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:g_way[1].u_match/macro and way_rdata[102] ...
   SIGNOFF FAIL npm_slice (not signed off): 24 passed; failed: slack, clocks; open: routing

The setup miss is the same in every mode at SS (TT and FF meet): ``cmd_ready`` enters with its 641 ps budget, passes two buffers, a NOR2 and a BUFx24 that drives the load enable of the command register's bits, and the AO21x2 in front of each bit then takes 151 ps. After global routing these paths were at -18.4 ps, and the ECO stage's threshold voltage swaps cannot shorten a net. The port registers that miss are those that the tap does not move (it moves only registers reached through buffers alone) under the first-level net that its taps loaded, as the global-routing session above showed, with ``u_config/cfg_rsp_data[16]`` 73.0 ps after the mean at SS, 65.7 ps at TT and 61.7 ps at FF. Figures against run slice-r18:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r19
     - slice-r18
   * - setup
     - -43.0 ps at SS (41 endpoints), 0.0 ps at TT and FF
     - 0.0 ps
   * - hold
     - +5.4 ps (FF)
     - +5.0 ps
   * - port registers from the mean at SS
     - 73.0 ps, 42 of 1,270 over 47.1 ps
     - 40.8 ps, none of 1,273
   * - clock slew
     - 30.6 ps
     - 28.2 ps
   * - mean clock arrival at SS, skew
     - 282.4 ps, 120.9 ps
     - 281.3 ps, 75.7 ps
   * - cell area, routed utilization
     - 12,161.4 um2, 63.2%
     - 11,885.4 um2, 62.1%
   * - cells, synthesized and placed
     - 63,458 and 80,714
     - 64,043 and 77,232
   * - static IR drop
     - 0.55%
     - 0.75%
   * - electrical, DRC, LVS, netlist simulation (24 runs), mutants
     - pass
     - pass


Top on run slice-r18's views (run top-r28)
------------------------------------------

Run top-r28 is the top's committed flow of commit b6b2321 from the RTL (``make top_grt``, before the BIST controller mends of this pass) on run slice-r18's routed views, in a scratch work area, with one change to judge: resistance-aware global routing for 10% of the nets instead of 30%. It ran beside the slice's stages and is not a layout of the current RTL.

* Synthesis to the tree stage took 23 minutes. After the tree's balancing the slices' clock pins were clocked at 316.2 ps on average at SS and the top's 14,243 ``clk`` registers at 583.3 ps (latest 629.3 ps), the control registers at 588.6 ps, with placement parasitics. The timing repair of the tree stage ended at -56.0 ps of setup on 10 endpoints (scan inputs of the deposit buffer) and placed 11,951 hold buffers, ending at -20.3 ps on the scan input of ``u_bist/command_hold``.
* Port registers on the tree database (SS, placement parasitics, every register reached from a ``clk`` port through logic): two more than 47.1 ps from the mean, the ``out_valid`` registers of the two skid buffers at -62.0 and -63.2 ps, and none late (run top-r27's tree: 159 late, up to +93.0 ps).
* One register clock pin, ``u_bist/idle_far[1]``, hung on a fifth-level tree net beside six leaf buffers, 92 um from its BUFx24, with 119 ps of clock slew at SS against the 60 ps limit at TT. The tree stage now moves such a register to the nearest leaf buffer of its net (commit 4a2788a); on this database that is the only one.
* Global routing (1 h 30 min at 6 threads, 5.0 GB): no overflow after 13 extra iterations, 1,381,054 um of wire (run top-r27: 1,381,690 um). Its repair fixed 468 slews with 827 buffers and started the setup repair at -110.8 ps on 202 endpoints, against run top-r27's -51.5 ps on 146 with 30% of the nets resistance-aware. It ended at -32.1 ps on 50 endpoints (run top-r27: -13.2 ps on 18), the same input paths from ``net_hdr_data`` to ``u_ingress/owed_flits``, and its hold repair placed 2,596 buffers and ended at +3.8 ps.

The lower share of resistance-aware nets is not taken: its repair leaves more than twice the setup miss, and the flow keeps 30%. Whether it would shorten detailed routing was not measured.

The tree is balanced on placement parasitics, with clock wires taken as M5, and global routing undoes much of that balance. On run top-r28's tree database, in a session of its own (SS, the flow's constraints and layer values), the top's ``clk`` registers read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - 10th percentile
     - Median
     - 90th percentile
     - Latest
   * - placement, as the tree stage balanced them
     - 584.3 ps
     - 535.6 ps
     - 589.9 ps
     - 613.1 ps
     - 629.9 ps
   * - global routing of the same database (the flow's obstructions, reserves and clock layers, 30% resistance-aware, no repair)
     - 546.2 ps
     - 473.1 ps
     - 536.4 ps
     - 616.1 ps
     - 645.1 ps
   * - global routing stage's database, after its repairs
     - 548.9 ps
     - 472.5 ps
     - 536.5 ps
     - 616.5 ps
     - 10,153 ps (a ``tck`` register seen through the TAP)

So the spread comes from the routes of the clock nets, not from the repairs. On the repaired database 1,292 of the 2,600 registers reached from the ports were more than 47.1 ps after the mean and 161 more than 47.1 ps before it (the TAP's 110 ``tck`` registers among them), and 267 register clock pins saw more than 60 ps of slew at SS. The worst setup path, from ``net_hdr_data[81]`` to ``u_ingress/owed_flits[6][8]`` (-57.6 ps), is timed against a reference register clocked at 604 ps while its capture register is clocked at 419 ps. The tree's upper nets are long: ``clknet_3_7_0_clk`` gives its two loads 150 ps of slew with placement parasitics and 230 ps with global routing, where the slices' obstructions send the wire round them. Run top-r21's sign-off (174.0 ps of port register skew) and its flat timing (registers clocked from 461.6 to 790.9 ps) showed the same.

Next steps
----------

1. Slice: run slice-r20 from the tree stage with the branch tap (the flow's next run rebuilds from there, since the tap is an input of that stage), and its sign-off with ``--record``. The memories' clock slew on the third-level nets is to be read in that run's sign-off.
2. Top clock: balance the tree on global-routing parasitics, or give the long upper nets repeaters so that their delay no longer depends on the detours round the slices, and judge it by the spread of register arrivals after global routing (run top-r28: 473.1 to 616.1 ps between the 10th and 90th percentiles). A trial of ``repair_clock_nets -max_wire_length 100`` on run top-r28's tree put 30 buffers on 27 nets and moved the mean arrival with placement parasitics from 584.3 to 622.6 ps; its global routing was stopped, as it slowed the slice's detailed routing.
3. Top: build it from the RTL on the new slice views with that tree, with 30% of the nets resistance-aware, then detailed routing (more than three hours at 13 threads in run top-r27), the final stage and the full sign-off run.
