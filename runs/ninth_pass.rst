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
