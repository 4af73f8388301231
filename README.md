# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. It is not signed off. Nine defects seen at the ports were mended in the RTL (runs, Thirteenth pass), and two more in the BIST controller (runs, Fourteenth pass), after the top was last laid out. The slice was laid out again from the current RTL with a port clock tap of its own branch and a split of wire-bound nets (run slice-r20). Its sign-off run met hold, clock slew, every electrical limit, IR drop, DRC, LVS and the netlist simulations, and missed setup by 5.1 ps on 6 input paths from `cmd_ready` and port register skew by 6.9 ps at SS (54.0 ps against 47.1 ps, the scan input lockup latches), besides the two router markers at memory pins (runs, Fifteenth pass). The cause of those markers was found where the stacked match memories meet. The flow now sets them apart and puts a clock buffer at each memory clock pin, whose slew reached 161.6 ps at TT in run slice-r19; run slice-r21, built so, routed with no marker and met setup in the functional mode after its ECO stage's swaps, and its final stage, views and sign-off are still to be run. The top reached GDS in run top-r21 and its first full sign-off run ended `SIGNOFF FAIL` with 12 checks passed; its misses stand in `signoff/pending`. Its clock tree has since been rebuilt (runs top-r24 to top-r26). Registers on the paths that crossed the die in one cycle and resistance-aware global routing took its timing after global routing from -363.0 ps on 943 endpoints before repair (run top-r26) to -51.5 ps on 146 endpoints before repair and -13.2 ps on 18 after it (run top-r27). The RTL was frozen at commit 38936c2; the changes since then, each with its reason from a run, are the merge's slice crossing (7befb97, 1a3d355, b1a3828), the ingress's launch registers (c57f75e), the reorder buffer's constant record bits (3e32efe), the phase flop, which toggles on its own instead of sampling the divider flop across the clock tree's insertion delay (2c04d70, a hold miss of 235.7 ps in run top-r17), the clock gate wrapper's ICGx4 SLVT cell in place of ICGx1 RVT (7cb985f, the slice's mean clock arrival at SS after its tree from 338.3 to 269.6 ps in runs slice-r12 and slice-r13, with SLVT tree buffers), and at the top the copies of the core reset's last synchronizer stage, the header buses' spare register for columns 2 and 3, the configuration sequencer's word and reply registers and the BIST status fields' register (af87e53, paths that missed setup by up to 784.4 ps after global routing in run top-r26), and the mends of the TAP's reset and update edge (4e57d2c, 052172f), the control clock's order in simulation (9198d73), the BIST controller's command hold, status word and start toggle (c78c0d0, 28e2abe, 80ed590) and its exit after an abort early in a run or in its flush (a08b4d7, 52e8a03) and the reorder tracker's skip, tag keys and stream write (87eef4d, 255f86a, cb3d748, f6b9d21), each for a defect seen at the ports.

![Slice routed (run slice-r20, `make slice_picture`)](doc/images/npm_slice_routed.png)

![Top routed (run top-r21, flow/npm/picture.tcl on its final database)](doc/images/npm_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit b1a3828 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit b1a3828 |
| Header to first deposit beat | 14 cycles | 12 | testbench latency, commit b1a3828 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit b1a3828 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 29 and 17, top 27 and 20 | function checks of commit b4df40d (`make ci`) |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit b1a3828 |
| Slice setup and hold slack, every mode and corner | 0 | setup -5.1 ps at SS on 6 paths from `cmd_ready` (missed), hold +5.6 ps | slice-r20 sign-off |
| Slice clock insertion at SS, pin to registers | 595 ps overall, 300 ps planned inside a slice | 282.2 ps mean at SS in sign-off, skew 102.4 ps, port registers up to 54.0 ps from the mean against 47.1 ps (missed, the scan input lockup latches), clock slew 29.5 ps at register pins (ideal pin); memory clock pins up to 161.6 ps of slew at TT in run slice-r19 (missed, own measurement); 300.5 ps with the pin driven by a BUFx4 RVT, latest 383.2 ps, placement parasitics | slice-r20 sign-off, slice-r19 routed database, slice-r14 scratch measurement |
| Clock insertion and skew at SS | 595 ps (714 ps through the divider), 100 ps | flat over both levels, registers at 461.6 to 790.9 ps, skew 329.3 ps (missed); top `clk` registers at 531.1 ps on average, 488.7 to 553.6 ps from the 10th to the 90th percentile and up to 602.7 ps, slice clock pins at 262.5 to 264.1 ps, global-routing parasitics | flat timing of top-r21 with slice-r14e, top-r29 global routing |
| Slice static IR drop | 0.8% share of 3% | 0.69% | slice-r20 sign-off |
| Slice DRC and LVS | clean, no class beyond a stock block's | DRC and LVS pass; 2 router markers at memory pins (missed) | slice-r20 sign-off |
| Slice netlist simulation | every run passes | 24 of 24 | slice-r20 sign-off |
| Slice utilization | 52% | 54% placed; 63.0% routed, 12,097.5 um2 of cells and 2,764.3 um2 of memories in a 23,743.2 um2 core, which at 52% would need 28,580 um2 (missed) | slice-r19 placement, slice-r20 sign-off |
| SLVT share | at most 32% | 14.1% slice, 16.6% top, 14.3% over the eight slices and the top | slice-r17 and top-r21 routed netlists, `make slvt_share` |
| Cells, eight slices and the top | about 222,000 | 550,473 synthesized (63,458 a slice, 42,809 at the top) and 706,416 placed (79,819 a slice, 67,864 at the top) (missed) | slice-r20 and top-r21 sign-off |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 42,809 mapped, buffers included (missed) | top-r16 synthesis |
| Top routing, GDS, sign-off | see the specification | GDS with 3 router markers; `SIGNOFF FAIL`, 12 checks passed: setup -896.8 ps, hold -140.1 ps, 1,330 slews over 320 ps, port register skew 174.0 ps, DRC and LVS fail (missed) | top-r21 sign-off |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the mutant bars of both levels, coverage (98.7% of lines and 96.4% of branches at the top, commit b4df40d), the Murphi models of the ordering protocol (`make model`), the full RTL of both levels with the control reset at power-on (design review R27), the netlist simulations of the routed slice, the testbench with its reference model and planted memory faults, the constraints of all four modes at both levels, scan stitching inside both placement flows with its chain check and shift simulation, the four-state simulation, the slice's memory clock tap, routing and GDS, the slice's supply grid and static IR drop (0.69%, run slice-r20), the slice's timing in every mode with threshold voltage swaps in its ECO stage (runs slice-r14e and slice-r17), the slice's full sign-off run, and the top's GDS and first full sign-off run (run top-r21).

Open: the top's layout of the current RTL and its sign-off, and the slice's last setup and port register misses. Run slice-r20 (the current RTL) misses setup by 5.1 ps at SS on 6 input paths from `cmd_ready` through a 35-load net that the tree stage's wire split did not reach, and its scan input lockup latches, which the port clock tap leaves out, reach 54.0 ps from the mean against 47.1 ps at SS. Run slice-r21 carries the memory clock buffers and the memories set apart; it stopped in its ECO stage, before sign-off. The top was last laid out in run top-r21, whose sign-off fails setup by 896.8 ps and hold by 140.1 ps, has 1,330 slews over 320 ps, 174.0 ps of port register skew, loops at its scan outputs that stop its netlist simulations, DRC markers on M5 and M6 and one short, and leaves 967 registers of the RTL unmatched. Runs top-r22 to top-r29 carry the fixes. With its clock on M5 to M8 and balanced on M7 estimates, run top-r29 (the current RTL on run slice-r19's views) spread its registers after global routing from 488.7 to 553.6 ps between the 10th and 90th percentiles, against 473.1 to 616.1 ps in run top-r28, and its repair after global routing ended at -13.0 ps of setup on 22 endpoints; 260 of its 2,490 port registers were still more than 47.1 ps after the mean, since the top has no port clock tap yet. Also open: the clock insertion over both levels against 595 ps, the cell counts and flat timing. Each miss stands in `signoff/pending` with its figure, and runs, Fourth pass to Fifteenth pass, give causes and the next steps.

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

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`, the BIST controller's unit bench (`make bist_unit`, the two crossings that the block's zero-delay simulation cannot show), the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the placed slice's abstract views (ideal clock), and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It took 31 minutes in a clean clone of commit c28e928 with an empty HOME, beside a detailed routing run, most of it the top's mutants. `make model` runs the Murphi models outside CI.

`make signoff` rebuilds both levels from the RTL to GDS, the slice through its ECO stage on the routed database (`flow/npm_slice/eco.tcl` and the threshold voltage swaps of `flow/npm_slice/eco_vt.tcl`), and runs the sign-off command on each, then flat timing with clock insertion and skew over both levels in `sta` (`scripts/flat_timing.tcl`, for every mode at SS and FF), the scan chain check and shift simulation and the four-state simulation. It takes several hours and runs outside CI. The top's feed points for the drop analysis are generated from its power grid by `make bump_sources` into `signoff/npm_bumps.toml`.
