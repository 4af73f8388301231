# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. The slice is signed off and the block is not. The slice, laid out from the current RTL with the flow of commit b1d090b (run slice-r27), ends its sign-off `SIGNOFF PASS` with all 27 checks passed. The top of the current RTL, laid out on that slice's views, has stopped after global routing (run top-r40, flow of commit 5cd2703), with no overflow and every signal and clock net routed globally on M7 and below. Its detailed routing, GDS, sign-off and the flat timing over both levels have not been run. The last top laid out to GDS, run top-r21, was built from commit 2235328, before the mends of the defects seen at the ports (runs, Thirteenth and Fourteenth pass), and carries none of them; its sign-off ended `SIGNOFF FAIL` with 12 checks passed. No finished layout of the whole block holds the current RTL. The RTL was frozen at commit 38936c2; the changes since then, each with its reason from a run, are the merge's slice crossing (7befb97, 1a3d355, b1a3828), the ingress's launch registers (c57f75e), the reorder buffer's constant record bits (3e32efe), the phase flop, which toggles on its own instead of sampling the divider flop across the clock tree's insertion delay (2c04d70, a hold miss of 235.7 ps in run top-r17), the clock gate wrapper's ICGx4 SLVT cell in place of ICGx1 RVT (7cb985f, the slice's mean clock arrival at SS after its tree from 338.3 to 269.6 ps in runs slice-r12 and slice-r13, with SLVT tree buffers), and at the top the copies of the core reset's last synchronizer stage, the header buses' spare register for columns 2 and 3, the configuration sequencer's word and reply registers and the BIST status fields' register (af87e53, paths that missed setup by up to 784.4 ps after global routing in run top-r26), and the mends of the TAP's reset and update edge (4e57d2c, 052172f), the control clock's order in simulation (9198d73), the BIST controller's command hold, status word and start toggle (c78c0d0, 28e2abe, 80ed590) and its exit after an abort early in a run or in its flush (a08b4d7, 52e8a03) and the reorder tracker's skip, tag keys and stream write (87eef4d, 255f86a, cb3d748, f6b9d21), each for a defect seen at the ports.

![Slice routed (run slice-r27, `make slice_picture`)](doc/images/npm_slice_routed.png)

![Top routed (run top-r21, flow/npm/picture.tcl on its final database)](doc/images/npm_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit b1a3828 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit b1a3828 |
| Header to first deposit beat | 14 cycles | 12 | testbench latency, commit b1a3828 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit b1a3828 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 29 and 17, top 27 and 20 | function checks of commit b4df40d (`make ci`) |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit b1a3828 |
| Slice setup and hold slack, every mode and corner | 0 | setup 0.0 ps, hold +5.3 ps | slice-r27 sign-off |
| Slice clock insertion at SS, pin to registers | 595 ps overall, 300 ps planned inside a slice | 277.3 ps mean at SS in sign-off, skew 62.8 ps, port registers within 24.9 ps of the mean against 47.1 ps, clock slew 36.2 ps at register pins (ideal pin); memory clock pins 24.7 to 28.4 ps of slew at SS after global routing in run slice-r22 (own measurement); 300.5 ps with the pin driven by a BUFx4 RVT, latest 383.2 ps, placement parasitics | slice-r27 sign-off, slice-r22 global-routing database, slice-r14 scratch measurement |
| Clock insertion and skew at SS | 595 ps (714 ps through the divider), 100 ps | flat over both levels, registers at 461.6 to 790.9 ps, skew 329.3 ps (missed); after the top's global routing on M7 and below, top `clk` registers at 540.9 ps on average, 528.6 to 556.2 ps from the 10th to the 90th percentile and up to 589.1 ps, port registers from 18.3 ps before to 40.1 ps after their mean, slice clock pins at 277.7 to 280.0 ps with the slices' registers 263.4 ps further on, control clock registers at 544.8 to 589.1 ps, global-routing parasitics (not signed off) | flat timing of top-r21 with slice-r14e, top-r39 global routing |
| Slice static IR drop | 0.8% share of 3% | 0.781% (5.46 mV) | slice-r27 sign-off |
| Slice DRC and LVS | clean, no class beyond a stock block's | DRC and LVS pass, no router marker | slice-r27 sign-off |
| Slice netlist simulation | every run passes | 24 of 24 | slice-r27 sign-off |
| Slice utilization | 52% | 54% placed; 62.1% routed, 11,889.7 um2 of cells and 2,764.3 um2 of memories in a 23,743.2 um2 core, which at 52% would need 28,181 um2 (missed) | slice-r21 placement, slice-r27 sign-off |
| SLVT share | at most 32% | 14.1% slice, 16.6% top, 14.3% over the eight slices and the top | slice-r17 and top-r21 routed netlists, `make slvt_share` |
| Cells, eight slices and the top | about 222,000 | 550,820 synthesized (63,458 a slice, 43,156 at the top) and 683,432 placed (76,946 a slice in run slice-r27, 67,864 at the top in run top-r21) (missed) | slice-r27 sign-off, top-r39 synthesis, top-r21 sign-off |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 43,156 mapped, buffers included (missed) | top-r39 synthesis |
| Top routing, GDS, sign-off | see the specification | GDS with 3 router markers; `SIGNOFF FAIL`, 12 checks passed: setup -896.8 ps, hold -140.1 ps, 1,330 slews over 320 ps, port register skew 174.0 ps, DRC and LVS fail (missed); the top of the current RTL stopped after global routing (run top-r40), and has no GDS and no sign-off | top-r21 sign-off (commit 2235328), top-r40 global routing |
| Top routing layers | signals and clock on M1 to M7, M8 and M9 for the supply | missed: no top of the current RTL has been routed in detail or signed off. Run top-r40 (flow of commit 5cd2703) routed every signal and clock net globally on M2 to M7, the clock on M5 to M7, with no overflow and M7 at 2.3% of its tracks, and stopped there. The last finished top layout is run top-r21, built from commit 2235328 | top-r40 global routing |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the mutant bars of both levels, coverage (98.7% of lines and 96.4% of branches at the top, commit b4df40d), the Murphi models of the ordering protocol (`make model`), the full RTL of both levels with the control reset at power-on (design review R27), the testbench with its reference model and planted memory faults, the constraints of all four modes at both levels, scan stitching inside both placement flows with its chain check and shift simulation, the four-state simulation, the slice's memory clock tap, memory clock buffers and supply grid, the slice's layout and sign-off: run slice-r27 passes every check of the sign-off command (`SIGNOFF PASS`, 27 checks), among them setup and hold in every mode and corner, every slew within 320 ps, port register skew, clock slew, the static drop, routing with no marker, DRC, LVS, the netlist simulations and the comparison with the RTL; and the top's logic against its RTL on a placement of the current RTL (run top-r38): sign-off's rtl, equiv, structure, crossings and netlist simulation checks pass there, which no signed-off top shows yet; and the top's GDS and first full sign-off run, on an earlier RTL (run top-r21).

Open: the top's layout of the current RTL from detailed routing on, its GDS and sign-off, and the flat timing over both levels. Run top-r40 stopped after global routing with no overflow; on the global route's parasitics the top's tree kept its port registers within 40.1 ps of their mean against 47.1 ps (run top-r39). With the fast corner alone, as sign-off reads it, two inputs of the flit skid buffer miss hold by 2.9 and 2.1 ps on run top-r40's global route; the flow's hold margin on port paths (commit 208fac4) did not mend them. The top's detailed routing took 4 h 15 min for 8 passes at 13 threads in run top-r30 and must run alone on the machine, since its router reached 49 GB. Until a top of the current RTL is signed off, the top's rows in `signoff/pending` give run top-r21's figures; run top-r38 shows that its unpaired registers, its slice input differences and its netlist simulations no longer fail on the current flow. Also open: the clock insertion over both levels against 595 ps and the cell counts. Each miss stands in `signoff/pending` with its figure, and runs, Fourth pass to Eighteenth pass, give causes and the next steps. `flow/npm/pre_detail_route.tcl`, which let the top's signals onto M8, is no longer in the flow; the flow of commit bce33bf runs it.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL: `npm.sv`, `top/` (the top's units), `slice/` (the partition), `common/` (clock gate, synchronizer and reset wrappers) |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench, reference model and the BIST controller's unit bench |
| `model/` | Murphi models of the message protocol and the reorder tracker |
| `sdc/` | constraints, one file for each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each level, scan stitching |
| `scripts/` | floorplan, scan and four-state checks, flat timing, the SLVT share, and a probe of how the timer applies the slice view's clock tree arcs |
| `signoff/` | sign-off configuration and limits of each level |
| `doc/` | specification, interface, design review, integration and test notes |
| `runs/` | table of flow runs and their records; `signoff.csv` holds the figures of the last recorded sign-off run of each level, written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of the flow. `make model` installs Debian's `rumur` if it is missing.

## Test

    make ci

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`, the BIST controller's unit bench (`make bist_unit`, the two crossings that the block's zero-delay simulation cannot show), the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the placed slice's abstract views (ideal clock), and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It took 17 minutes in a clean clone of commit 97e4714 with an empty HOME, beside the top's global routing, most of it the top's mutants. `make model` runs the Murphi models outside CI.

`make signoff` rebuilds both levels from the RTL to GDS, the slice through its ECO stage on the routed database (`flow/npm_slice/eco.tcl` and the threshold voltage swaps of `flow/npm_slice/eco_vt.tcl`), and runs the sign-off command on each, then flat timing with clock insertion and skew over both levels in `sta` (`scripts/flat_timing.tcl`, for every mode at SS and FF), the scan chain check and shift simulation and the four-state simulation. It takes several hours and runs outside CI. The top's feed points for the drop analysis are generated from its power grid by `make bump_sources` into `signoff/npm_bumps.toml`.
