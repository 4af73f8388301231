Thirteenth pass
===============

The work area was empty at the start of this pass. Nine defects at the ports were mended in the RTL, each with a test that failed before its mend and passes after it, and the documents were corrected where they contradicted the design or left a reader to guess. The slice was then laid out again from the RTL (run slice-r18) on the tracker of commit 4ee5057. A later tracker mend (commit f6b9d21) came after the run had started, so run slice-r18 is not of the current RTL. The top was not laid out.

Defects mended
--------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Level
   * - ``trst_n`` did not reset the TAP without ``tck`` edges
     - ``trst_n`` clears the TAP's state, instruction, BIST control register, start toggle and ``tdo`` asynchronously (commit 4e57d2c)
     - top
   * - the TAP loaded its parallel outputs on the rising ``tck`` edge leaving Update-IR and Update-DR
     - they load on the falling edge in Update-IR and Update-DR (commit 052172f)
     - top
   * - a skip wrote records that waited beyond its target
     - a skip marks no record and flushes only those below its target (commit 87eef4d)
     - slice
   * - two waiting records whose numbers agree in their low 8 bits were mixed up
     - one searchable slot for each key: a copy of a waiting number is written at once with the stale flag, and a record ahead of the span parks behind the record holding its key (commits 255f86a and f6b9d21)
     - slice
   * - a stream write to a stream that kept overflowing never completed while its traffic went on
     - records of the stream that arrive after the command wait in done stage one until the new context is loaded (commit cb3d748)
     - slice
   * - a match or descriptor command issued in BIST mode was erased by the exit sweep
     - the top holds such a command ahead of the command sequencer from the cycle after the controller leaves its functional state until it returns (commit c78c0d0)
     - top
   * - the BIST status word's done bit rose at the same edge as its final fields
     - a second stage on the done bit (commit 28e2abe)
     - top
   * - the BIST start was lost when the toggle reached ``clk`` two cycles before the enable
     - the toggle's change is taken two cycles late, so a lead of up to three cycles is tolerated (commit 80ed590)
     - top
   * - the control clock took ``clk`` registers' new values in zero-delay simulation
     - the divider flop is written with a blocking assignment, and sign-off's netlist simulation delays every flop's output by 10 ps and the divider's by 1 ps (commit 9198d73); the hardware is unchanged
     - top

The block's testbench cannot show the two BIST crossing defects, since in a zero-delay simulation the enable, the toggle and the status bits cross their synchronizers in the same cycle. A unit bench of the BIST controller (``tb/npm_bist_tb.sv``, ``make bist_unit``, part of ``make ci``) checks them: before the mends it reported ``done rises at the edge where the fields change`` on every run and ``run did not start`` with the toggle two to four cycles ahead, and after them it passes for leads from four cycles late to three early. The three-cycle bound is reasoned from the constraints (one core period on each path and a cycle of metastability), not taken from a timing run.

The function checks of the merged tree (``make ci`` in a clean clone of commit 8042782 with an empty HOME, 31 minutes beside run slice-r18's detailed routing) pass: the top 16 of 16 bench items, 98.6% of lines and 96.2% of branches, mutants 27 of 30 and 19 of 20; the slice 15 of 15 bench items, 98.8% of lines and 98.1% of branches, mutants 29 of 30 and 17 of 20. The bench figures are unchanged: 34.0 GB/s, 1062.6 M headers/s, deposit latency 12 cycles, BIST 3,291 cycles. The surviving mutants are listed as open: at the top the ring's flush condition, the deposit engine's idle, a bit of slice 3's free-slot encoder and the wait flag of one slot of slice 6; in the slice a clock gate's clock in the coalescer, the empty check of the put-order pop, the tracker's reply data for write commands and the register file's read in BIST mode. The Murphi models (``make model``, run at commit 96419b7 on the mends' own branch, not again on the merged tree) pass with the skip and the stream write as they now are: 1,255,301 states for the pipeline model and 5,040,041 for the message model, and each old rule fails its new check (findings F9 and F10 of the model results). They leave out copies and 8-bit aliases.

Area of the tracker mends
-------------------------

The key check in done stage one compares each new record's key with all 128 slots and the parked records need a second priority encoder, so the slice grew at synthesis from 58,236 to 64,050 cells and from 11,036.4 to 11,756.9 um2 (the tracker from 4,264.7 to 4,950.0 um2), commit dc4fa78's RTL against commit 4ee5057's, both synthesized by the committed flow in this pass.

Run slice-r18
-------------

Run slice-r18 is the committed slice flow (``make slice_abstract``) from the RTL of commit 4ee5057, in the main work area: the tracker of the skip, key and stream write mends without the later mend of commit f6b9d21, and the top's RTL before the TAP and BIST mends, which the slice does not contain. Its figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run slice-r18
     - Run slice-r17
   * - synthesis
     - 64,050 cells, 11,756.9 um2
     - 58,229 cells
   * - placement
     - 54% design utilization (12,858 um2), repair after placement from -141.0 ps at ``u_tracker/tag_valid[96]``
     - 51.0%
   * - tree stage (23 min)
     - port clock tap: 183 port registers, no move, worst 27.9 ps from the mean of 314.5 ps; setup repair from -38.2 ps (644 endpoints) to -0.09 ps (1); 9,649 hold buffers (+5.0% area)
     - 90 moves, worst 38.4 ps from 300.3 ps
   * - global routing (25 min)
     - 652,790 um; setup repair from 459 failing endpoints to 0.0 ps; 969 hold buffers, hold +10.0 ps
     - -4.2 ps after the repair, 484 hold buffers
   * - detailed routing (1 h 32 min at 13 threads, 30.0 GB)
     - 22,134, 3,050, 2,120 and 34 markers after passes 0 to 3; 2 left
     - 2 left
   * - ECO stage
     - setup in the functional mode -15.6 ps to 0.0 ps, hold +1.5 to +5.0 ps with 3 registers one step slower; shift mode setup 0.0 ps, hold +7.1 ps
     - setup -4.5 to 0.0 ps, hold -7.4 to +1.1 ps

The worst paths after placement and after the tree start at ``u_tracker/r1_check`` and pass the new encoder of parked slots (``u_unpark_encode``) into ``u_tracker/tag_valid``, 28 cells deep (+11.0 ps with ideal clocks after the placement repair). The placement of the current RTL (commit 020487f, a scratch work area, ``make slice_place``) starts its repair at -147.2 ps at ``u_tracker/tag_valid[53]`` on the same paths and ends it at 0.0 ps, at 54% utilization. In run slice-r18 the repairs and the ECO stage closed them, but they have the least margin in the slice, and a register between the encoder and the tag update would be the first change if a later run misses there.

The full sign-off run was made from a checkout of commit 4ee5057 (``signoff run signoff/npm_slice.toml``, 8 threads, 28 minutes), so that the RTL, netlist and layout it compares are one design. It was not recorded into ``runs/signoff.csv``, since the current RTL differs. It ended ``SIGNOFF FAIL`` with 24 checks passed:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   FAIL  electrical   25 of 26 items passed
           fail pending/*: nothing fails under the pending row npm_slice:electrical: remove the row
   FAIL  clocks       20 of 21 items passed
           fail pending/*: nothing fails under the pending row npm_slice:clocks: remove the row
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:g_way[1].u_match/macro and way_rdata[102] ...
   FAIL  record       17 of 21 items passed
           fail cell_area_um2: 11885, recorded as 11195 (within 224)
   SIGNOFF FAIL npm_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: routing

Clocks and electrical failed only because their pending rows no longer had a miss to cover, and the record check because run slice-r17's recorded figures are of the earlier tracker; both rows are removed from ``signoff/pending``. Figures against run slice-r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r18
     - slice-r17
   * - setup, every mode and corner
     - 0.0 ps
     - 0.0 ps
   * - hold
     - +5.0 ps (FF)
     - +1.1 ps
   * - port registers from the mean at SS
     - 40.8 ps, none of 1,273 over 47.1 ps
     - 66.1 ps, 28 of 1,268 over
   * - clock slew at TT
     - 28.2 ps
     - 130.5 ps at 69 pins
   * - data slews over 320 ps
     - none
     - 82
   * - mean clock arrival at SS, skew
     - 281.3 ps, 75.7 ps
     - 261.6 ps
   * - cell area, routed utilization
     - 11,885.4 um2, 62.1%
     - 11,195.4 um2, 58.8%
   * - static IR drop
     - 0.75%
     - 0.53% (run slice-r12e)
   * - mutants (the bench of commit 4ee5057)
     - 27 of 30, 15 of 20
     - 28 of 30, 17 of 20

The port registers and the clock slew pass because the tree stage's port clock tap moved no register this time: the tree builder left every port register it finds within 40 ps of the mean, where run slice-r17's tree needed 90 moves up the tree and those moves loaded the upper tree nets. The data slews pass because the fanout limit of run slice-r17 was taken out of the flow (commit 76cdce2). The mutant figures are those of the testbench at commit 4ee5057; the tests added later for the parked slots (commit 340f884 and after) bring the merged tree to 29 of 30 and 17 of 20.

Port clock tap, a diagnostic
----------------------------

A scratch tree of the earlier RTL (commit dc4fa78, its own work area) was used to try a tap that moves a late register's leaf buffer or clock gate up the tree instead of its clock pin, over every port register that sign-off counts (through logic as well, 1,246 found). In the tree stage the tap reported its worst port register 42.8 ps from the mean after 9 moves and 78 delay buffers, but a fresh session on the database it wrote (SS, placement parasitics, the same constraints) put 309 port registers more than 47.1 ps late, up to 82.0 ps, behind a leaf net whose delay had grown to 109 ps. The committed tap on the same tree had reported 38.4 ps where the fresh session read 82.4 ps, so the tap's own figures after its moves are not to be trusted; the cause was not found. The trial was not committed.

Next steps
----------

1. Slice: lay out the current RTL (commit f6b9d21's tracker) again with the committed flow, and run its sign-off with ``--record``. If the parked slots' paths into ``u_tracker/tag_valid`` miss, a register between the encoder and the tag update is the change to judge at placement.
2. Top: the TAP, BIST and control clock mends change its RTL; build it again from the RTL on the new slice views, with detailed routing judged against run top-r27's passes (resistance-aware routing for 30% of the nets, or 10%).
3. The surviving mutants listed above get tests.
