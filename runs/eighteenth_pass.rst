Eighteenth pass
===============

At the start of this pass the work areas of earlier passes were gone: every stage of both levels was built again from the committed files. The slice was laid out once more from the current RTL with one change for its slew miss (run slice-r27), the top's logic checks were run on a scratch placement (run top-r38), and the top was laid out from the current RTL on run slice-r27's views (run top-r39).

Run slice-r27
-------------

Run slice-r27 is ``make slice_abstract`` from the RTL, main work area, flow of commit b1d090b. Up to the tree stage its flow is that of run slice-r26 (commit 9886958), and its global routing, ahead of repair, gave the same 665,398 um of wire. Synthesis took 1 min 46 s, placement 8 min 15 s and the tree stage 20 min 3 s.

Run slice-r26's one sign-off miss was the slew at ``u_tracker/place11628/A``, on a net that a BUFx2 LVT (``place11629``) drives to eight loads over 105 um, from the tracker's buffer registers to the descriptor unit and the four match ways. A scratch session routed run slice-r27's tree database globally as the flow does, without repair, and timed it at SS on the global route's parasitics: that pin read 268.0 ps, the other seven loads 254.7 to 260.5 ps, with 35.3 fF of wire. Once routed and extracted, run slice-r26 had read 364.1 ps there, 1.36 times as much. The repair after global routing aimed 10% under the 320 ps limit, at 288 ps, and left the net alone. 320 ps / 1.36 is 235 ps, so the repair now aims 30% under the limit (``SLEW_MARGIN`` in ``flow/npm_slice/pre_route.tcl``, commit b1d090b). On the same tree database, ``repair_design`` at 10% repaired 4 nets with 7 buffers and left 113 pins over 240 ps, up to 283.9 ps; at 30% it repaired 25 nets with 47 buffers and 5 resized cells and left none over 240 ps. The miss's driver became a BUFx3 with five of the eight loads, 5.8 fF of wire.

* Global routing: 665,398 um, no overflow. The repair: 25 slew nets (47 buffers, 5 resized cells); setup from -30.3 ps on 393 endpoints to 0.0 ps; 653 hold buffers, hold +10.0 ps. 29 min 38 s.
* Detailed routing, 13 threads: 22,796 markers after the first pass, then 2,996, 2,148, 39, 1 and 1, none after the seventh; 1 h 15 min 1 s, 29.8 GB at the peak.
* ECO stage, on its own extracted parasitics: the hold swaps found nothing to do (functional and capture modes at +5.3 ps); the setup swaps took the functional mode from -15.1 ps to 0.0 ps (594 cells one step faster in two rounds); the shift mode read -6.7 ps before and after its swaps (23 cells) in the flow's own check, which leaves the test pins free. The slew step found no input within 10 ps of 320 ps.
* Views, one corner to a session: mean register clock arrival 263.4 ps at SS, 214.9 ps at TT and 190.8 ps at FF (run slice-r26: 263.1, 214.6 and 190.5 ps). The edge band check passed on both abstracts.

The sign-off run (``signoff run signoff/npm_slice.toml --record``, 8 threads, 25 minutes, beside run top-r39's first stages), with the slew row gone from ``signoff/pending``, ended:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 366 s
   PASS  slack        72 of 72 items passed, 369 s
   PASS  clocks       20 of 20 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1520 s
   SIGNOFF PASS npm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup 0.0 ps and hold +5.3 ps in every mode and corner; mean clock latency 277.3 ps at SS, skew 62.8 ps, clock slew 36.2 ps, port register skew 24.9 ps against 47.1 ps; static drop 0.781% (5.46 mV) against 0.8%; no router marker, DRC (0 markers on the 52 windows checked) and LVS pass; the 24 netlist simulations, equiv, rtl, 29 of 30 mutants and 17 of 20 in control logic, 98.8% of lines and 98.1% of branches; 11,889.7 um2 of cells (62.1% of the core), 76,946 placed cells, 526,483 um of wire, 78.0 mW. ``runs/signoff.csv`` holds its figures.

The top's logic checks on a scratch placement (run top-r38)
------------------------------------------------------------

Every recorded top sign-off failed ``rtl`` on registers that the RTL and the netlist did not pair, 967 of them in run top-r21, not understood. Run top-r38 took the current RTL through the top's flow (commit b1d090b) to placement on run slice-r27's placement views, in a scratch work area, and ran ``signoff run signoff/npm.toml --only rtl,structure,equiv,crossings -D views=place`` on the placed database in place of a final one. It is a check of the logic only, not a layout.

* ``rtl``: 1,541 of 14,501 registers' next states differed, 1,488 registers unpaired, 357 of the RTL's and 84 of the netlist's without a partner, and 132 slice inputs differed. ``equiv``: 128 slice inputs differed. ``structure`` and ``crossings`` passed.
* The BIST controller's ``addr_near`` (eight 8-bit words, ``logic [7:0] addr_near [8]``) was in the netlist as ``addr_near[0][0]`` to ``addr_near[1][31]``: Yosys's memory passes merged the eight writes of each cycle into wide ports and widened the words to two of 32 bits, so the netlist's ``addr_near[1][0]`` was another bit than the RTL's. The header copies of the ingress, the ring writer's pending and open records, the record merge's output and the configuration sequencer's replies are arrays of the same kind, and the registers they feed could then not be paired either.
* The slice inputs that differed are the slices' ``scan_in`` pins. The RTL ties them low; the stitch drives them from the top's chains and from the slice before, which switch with the core's data. Sign-off compares a black box's inputs in the functional mode, with ``scan_en`` low.

Commit 16b8c86 maps each of the top's arrays to flops word by word ahead of the flow's memory passes (``SYNTH_CANONICALIZE_TCL``, ``flow/npm/synth_memories.tcl``), and puts an AND2 with ``scan_en`` in front of each of the 128 slice scan inputs after the stitch (``flow/npm/scan_in_gates.tcl``, through the top's own stitch hook). The slice's flow is unchanged. Placed again, the scratch top passed all four checks: ``rtl`` 7 of 7 items, ``equiv`` 7 of 7, ``structure`` 8 of 8 and ``crossings`` 10 of 10, each failing only on its stale row in ``signoff/pending``. The stitch put 14,206 flops in 16 chains of 7,683 to 7,684 with one lockup latch, and gated 128 slice scan inputs.

On the same scratch placement, ``signoff run signoff/npm.toml --only gatesim -D views=place`` built the bench on the synthesized and the placed netlist and passed all 24 of its runs (three random starts and all ones for each test, 75 minutes at 2 threads beside run slice-r27's detailed routing). Run top-r21's final netlist had not built, since its scan output buffers drove their own inputs; the flow has renamed those nets since run top-r22.

Run top-r39
-----------

Run top-r39 is ``make top_grt`` from the current RTL on run slice-r27's routed views, main work area, flow of commit 16b8c86 (the array mapping and the scan input gates), beside run slice-r27's sign-off.

* Synthesis 1 min 2 s, 43,156 cells of the top's own besides the eight slices (run top-r21: 42,809); floorplan 1 min 6 s; placement 8 min 38 s. The stitch put 14,206 flops in 16 chains of 7,683 to 7,684 with one lockup latch and gated the 128 slice scan inputs. The placement's setup repair ended at -21.0 ps at ``u_ingress/framing_event``.
* Tree stage: 6 branch buffers moved and 7 repeaters. The gate balance over 430 gates (100 delay cells), the leaf balance of 273 leaf buffers to the latest (506.9 ps, cap 530.2 ps; 1,113 delay cells), the gates again (143 delay cells) and the tree balance (26.0 ps at the port). The port clock balance left the 2,291 port registers from 13.8 ps before to 29.5 ps after their mean of 498.2 ps. Setup repair began at -268.7 ps on 305 endpoints and ended at -87.6 ps on 3, at ``u_ingress/framing_event`` again: the register sits at (327, 357) um beside the framing error counter that it enables, while its input logic lies at the west edge beside ``net_pld_last``, 480 um of path. Hold repair: 9,767 buffers, -5.0 ps left at a scan input of the control registers. 8 min 9 s.
* Global routing: 1,378,709 um with no overflow; usage 27.3% on M2, 15.3% on M3, 26.5% on M4, 6.3% on M5, 18.8% on M6 and 2.3% on M7. Its repair added 752 buffers on 414 nets for slew and load, took setup from 21 failing endpoints to +0.4 ps and added 1,105 hold buffers; hold ended at -17.1 ps at ``u_control/argument[3][7]/SI`` in the flow's two-corner session, where the fast corner alone gives the same path +108.4 ps. 50 min 20 s.

On its global-routing database, in scratch sessions of their own with the constraints read again:

* Both corners, SS: ``clk`` registers at 540.9 ps on average, 528.6 ps (10th percentile), 539.4 ps (median), 556.2 ps (90th percentile), latest 589.1 ps; the control clock's registers at 544.8 to 589.1 ps; the slices' clock pins at 277.7 to 280.0 ps, with the slices' own registers 263.4 ps further on at SS. The 2,291 port registers, measured as sign-off measures, lay from 18.3 ps before to 40.1 ps after their mean of 503.9 ps, none beyond 47.1 ps.
* The slow corner alone: setup -5.4 ps on the global route's parasitics.
* The fast corner alone, as sign-off reads it: hold -3.9 and -2.1 ps at ``u_ingress/u_flit_skid/skid_data[32]`` and ``[36]``, whose inputs come straight from ``net_pld_data[32]`` and ``[36]`` through one buffer; their registers are clocked 37 ps after the register that the budget counts from. The flow's repair had seen these paths over its 10 ps margin. A port budget counts from the register clocked nearest the mean (``at_mean_arrival``): with both corners loaded the flow picks one register for both, while sign-off, one corner at a time, picks one for each.

Commit 208fac4 takes every minimum port delay of ``clk`` and the control clock 20 ps harder for the repair after global routing (``flow/npm/port_hold_margin.tcl``, through ``flow/npm/pre_global_route.tcl``); the constraints that sign-off reads are unchanged. On run top-r39's tree database the first of the two paths went from +12.7 ps to -7.3 ps in the flow's view.

Run top-r40
-----------

Commit 5cd2703 makes the scan input gates take the scan enable net from the stitch's chain description: they had found it with the same lines as the stitch, which the duplicates check showed. The top's placement stage hashes that script, so run top-r40 is ``make top_grt`` again from the top's placement, main work area, flow of commit 5cd2703 (with commit 208fac4's port hold margin).

* Placement and tree stage: the stitch gave the same chains, the gates took the same enable net, and the placed and tree databases are run top-r39's (the same checksums in the stage logs): port registers from -13.8 to +29.5 ps about the mean of 498.2 ps, 9,767 hold buffers.
* Global routing: the same 1,378,709 um with no overflow, and the same slew and setup repair as run top-r39 (752 buffers on 414 nets, setup +0.4 ps). With the port hold margin the hold repair found 1,645 endpoints under its margin (run top-r39: 1,059) and placed 1,196 buffers; it ended at -37.1 ps at the control scan input that the two-corner session reads wrong (run top-r39: -17.1 ps; +108.4 ps with the fast corner alone). 59 min 19 s.

On its global-routing database, in scratch sessions with one corner loaded and the constraints read again, as sign-off reads them: setup -5.1 ps at SS; hold -2.9 and -2.1 ps at FF at the same two flit skid registers, ``skid_data[32]`` and ``[36]`` (run top-r39: -3.9 and -2.1 ps). The margin did not mend them, and why the repair left them was not found before this pass ended. They are a known miss of the top's layout, to be mended before or after its detailed routing.

CI
--

``make ci`` through ``.ci/run`` in a clean clone of commit 97e4714 with an empty HOME passed, exit 0, in 17 min 7 s, beside run top-r39's global routing. Both levels' bench, coverage and mutant checks passed (slice: 29 of 30 mutants and 17 of 20 in control logic), the unit bench passed, and the early checks of the placed slice and of the synthesized top (with the array mapping of commit 16b8c86) passed. The commits after it change the top's placement and global routing stages, which CI does not run, and the records.

Next steps
----------

* The two hold misses at the flit skid buffer with the fast corner alone (-2.9 and -2.1 ps on run top-r40's global route): why the repair with the port margin left them, and their mend. Then the top's detailed routing on run top-r40's global route, alone on the machine (about 4 h 15 min at 13 threads, run top-r30), then its final stage, ``signoff run signoff/npm.toml``, the flat timing over both levels (``make flat_timing``), the scan chain check and the four-state simulation, and the mends that they call for in this layout. The README's target table and ``signoff/pending`` then take the top's measured figures in place of run top-r21's.
* The placement's setup repair leaves ``u_ingress/framing_event`` between its input logic at the west edge and the counter it enables; global routing's repair met it in runs top-r39 and top-r40, with 0.4 ps to spare.
* The top's port registers lay up to 40.1 ps after their mean on run top-r39's global route, against 47.1 ps; detailed routing may move them.
