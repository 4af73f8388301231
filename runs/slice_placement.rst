Slice placement, runs slice-p1 to slice-p7
==========================================

The slice was taken through synthesis, floorplan and placement with the real RTL, scan flops swapped in after the floorplan, the 5% derates and 10% on the memories, and 28 ps of setup uncertainty. The clock was ideal in every run.

Run slice-p1 missed setup by 228.5 ps (TNS -460,882 ps). Two causes were found in the paths. The flop swap had tied each scan input to its own flop's data input as a placeholder, so every data path ended twice, once at the scan input with its setup time. Scan inputs now take the flop's own output until the chains are stitched, which loads them as a chain will. The flow also repaired nothing between placement and the clock tree, so a setup repair of the worst 10% of endpoints was added after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS func (ps)
     - TNS func (ps)
   * - slice-p1
     - first placement
     - -228.5
     - -460,882
   * - slice-p2
     - scan inputs from the flop's own output, setup repair after placement
     - +1.1
     - 0

Runs slice-p3 to slice-p5 re-derived the core from each new synthesis, because the RTL changed between them. The outline comes from the run-4 synthesis: 8,540.7 um2 of cells, 946.7 um2 more for the scan flops, 2,764.3 um2 of memories and 88.4 um2 of taps make 12,340.1 um2, which needs 23,731 um2 at 52%. The core is 154.548 by 153.63 um (23,743 um2) in a die of 156.7 by 155.8 um. Run slice-p5 placed at 51.9% utilization, 12.7% SLVT and +2.1 ps of setup slack in func and bist. The worst paths in the last runs ran through the tracker:

::

   slice-p3  u_tracker/dr_stream[2] -> u_tracker/tag_valid[*]/D    26 levels  arrival 890.4 ps  required 889.2 ps
   slice-p5  u_tracker/u_order/read_ptr[2] -> u_tracker/count_b[5]  22 levels  slack +2.1 ps

These paths leave nothing for the clock tree and routing, so the drain loop is being restructured with per-slot compare vectors held in registers. Hold at FF misses by 16.8 ps at ideal clocks, at the memory inputs (u_descriptor/macro, u_tracker/u_buffer_low/macro), as the design review predicted. The clock tree with the early memory tap has not been built, so that fix is not yet shown.

Run slice-p6 took the RTL of commit 47c9f57 through placement with the scan chains stitched after global placement. Setup missed by 85.4 ps, at ``scan_out[0]``: the chain's last stage is the lockup latch, which opens on the falling edge, and the port's 470 ps budget at the core period leaves it less than half a cycle. The report also showed 936 ps slews on the scan enable pins of the stream contexts, so the enable tree was not buffered after the chains were connected. Both belong to the scan work: the output budget of ``scan_out`` outside scan shift, and the order of stitching and design repair. The stitching hook was taken out of the slice's placement again, and run slice-p7 placed the same RTL without it.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - WNS func (ps)
     - Worst endpoint
   * - slice-p6
     - stitched after global placement
     - -85.4
     - ``scan_out[0]``
   * - slice-p7
     - not stitched
     - +0.4
     - ``u_tracker/free[28]``

Run slice-p7 is the placement of record: 51.0% utilization, 12.6% SLVT of 57,498 cells, every register a scan flop (13,331), and setup met at SS in func and bist with 0.4 ps to spare. Its worst paths start at ``u_tracker/r1_valid`` and end on the free-slot bits, in the release's slot bookkeeping rather than in the drain loop.

Not run: clock tree, routing, chain stitching in the flow, hold repair.
