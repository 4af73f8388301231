# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. It is not signed off. Nine defects seen at the ports were mended in the RTL (runs, Thirteenth pass), and two more in the BIST controller (runs, Fourteenth pass), after the top was last laid out. The slice was laid out again from the current RTL with a port clock tap of its own branch, a split of wire-bound nets, a clock buffer at each memory clock pin and the stacked match memories set apart (run slice-r21). Its sign-off run ended `SIGNOFF OPEN` with 26 checks passed: setup and hold in every mode and corner, port register skew, clock slew and skew, every electrical limit, routing with no marker, DRC, LVS and the netlist simulations. Its one miss is the static drop on VSS, 0.895% against the slice's 0.8%, at the two clock buffers of the lower reorder memory, which stand at the ends of their rows, 2.3 um from the next strap via (runs, Sixteenth pass). The top reached GDS in run top-r21 and its first full sign-off run ended `SIGNOFF FAIL` with 12 checks passed; its misses stand in `signoff/pending`. Its clock tree has since been rebuilt (runs top-r24 to top-r26). Registers on the paths that crossed the die in one cycle and resistance-aware global routing took its timing after global routing from -363.0 ps on 943 endpoints before repair (run top-r26) to -51.5 ps on 146 endpoints before repair and -13.2 ps on 18 after it (run top-r27). The current RTL was taken to global routing on run slice-r21's views in run top-r30 (-11.6 ps on one endpoint after repair); its detailed routing came down to 30 markers and was killed out of memory before it ended. The RTL was frozen at commit 38936c2; the changes since then, each with its reason from a run, are the merge's slice crossing (7befb97, 1a3d355, b1a3828), the ingress's launch registers (c57f75e), the reorder buffer's constant record bits (3e32efe), the phase flop, which toggles on its own instead of sampling the divider flop across the clock tree's insertion delay (2c04d70, a hold miss of 235.7 ps in run top-r17), the clock gate wrapper's ICGx4 SLVT cell in place of ICGx1 RVT (7cb985f, the slice's mean clock arrival at SS after its tree from 338.3 to 269.6 ps in runs slice-r12 and slice-r13, with SLVT tree buffers), and at the top the copies of the core reset's last synchronizer stage, the header buses' spare register for columns 2 and 3, the configuration sequencer's word and reply registers and the BIST status fields' register (af87e53, paths that missed setup by up to 784.4 ps after global routing in run top-r26), and the mends of the TAP's reset and update edge (4e57d2c, 052172f), the control clock's order in simulation (9198d73), the BIST controller's command hold, status word and start toggle (c78c0d0, 28e2abe, 80ed590) and its exit after an abort early in a run or in its flush (a08b4d7, 52e8a03) and the reorder tracker's skip, tag keys and stream write (87eef4d, 255f86a, cb3d748, f6b9d21), each for a defect seen at the ports.

![Slice routed (run slice-r26, `make slice_picture`)](doc/images/npm_slice_routed.png)

![Top routed (run top-r21, flow/npm/picture.tcl on its final database)](doc/images/npm_top_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit b1a3828 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit b1a3828 |
| Header to first deposit beat | 14 cycles | 12 | testbench latency, commit b1a3828 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit b1a3828 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 29 and 17, top 27 and 20 | function checks of commit b4df40d (`make ci`) |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit b1a3828 |
| Slice setup and hold slack, every mode and corner | 0 | setup 0.0 ps, hold +5.4 ps | slice-r26 sign-off |
| Slice clock insertion at SS, pin to registers | 595 ps overall, 300 ps planned inside a slice | 276.8 ps mean at SS in sign-off, skew 61.9 ps, port registers within 24.4 ps of the mean against 47.1 ps, clock slew 36.5 ps at register pins (ideal pin); memory clock pins 24.7 to 28.4 ps of slew at SS after global routing in run slice-r22 (own measurement); 300.5 ps with the pin driven by a BUFx4 RVT, latest 383.2 ps, placement parasitics | slice-r26 sign-off, slice-r22 global-routing database, slice-r14 scratch measurement |
| Clock insertion and skew at SS | 595 ps (714 ps through the divider), 100 ps | flat over both levels, registers at 461.6 to 790.9 ps, skew 329.3 ps (missed); after the top's global routing on M7 and below, top `clk` registers at 536.2 ps on average, 523.9 to 547.9 ps from the 10th to the 90th percentile and up to 567.3 ps, port registers from 18.5 ps before to 31.1 ps after their mean, slice clock pins at 277.7 to 279.4 ps with the slices' registers 262.9 ps further on, control clock registers at 545.9 to 589.3 ps, global-routing parasitics (not signed off) | flat timing of top-r21 with slice-r14e, top-r36 global routing |
| Slice static IR drop | 0.8% share of 3% | 0.778% (5.45 mV) | slice-r26 sign-off |
| Slice DRC and LVS | clean, no class beyond a stock block's | DRC and LVS pass, no router marker | slice-r26 sign-off |
| Slice netlist simulation | every run passes | 24 of 24 | slice-r26 sign-off |
| Slice utilization | 52% | 54% placed; 62.0% routed, 11,874.5 um2 of cells and 2,764.3 um2 of memories in a 23,743.2 um2 core, which at 52% would need 28,152 um2 (missed) | slice-r21 placement and sign-off |
| SLVT share | at most 32% | 14.1% slice, 16.6% top, 14.3% over the eight slices and the top | slice-r17 and top-r21 routed netlists, `make slvt_share` |
| Cells, eight slices and the top | about 222,000 | 550,473 synthesized (63,458 a slice, 42,809 at the top) and 682,480 placed (76,827 a slice, 67,864 at the top) (missed) | slice-r21 and top-r21 sign-off |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 42,809 mapped, buffers included (missed) | top-r16 synthesis |
| Top routing, GDS, sign-off | see the specification | GDS with 3 router markers; `SIGNOFF FAIL`, 12 checks passed: setup -896.8 ps, hold -140.1 ps, 1,330 slews over 320 ps, port register skew 174.0 ps, DRC and LVS fail (missed) | top-r21 sign-off |
| Top routing layers | signals and clock on M1 to M7, M8 and M9 for the supply | signals on M2 to M7 and the clock on M5 to M7 since commit 329c41b; global routing with no overflow (M7 at 2.6% of its tracks); detailed routing and sign-off not yet run on it | top-r36 global routing |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the mutant bars of both levels, coverage (98.7% of lines and 96.4% of branches at the top, commit b4df40d), the Murphi models of the ordering protocol (`make model`), the full RTL of both levels with the control reset at power-on (design review R27), the netlist simulations of the routed slice, the testbench with its reference model and planted memory faults, the constraints of all four modes at both levels, scan stitching inside both placement flows with its chain check and shift simulation, the four-state simulation, the slice's memory clock tap and memory clock buffers, routing with no marker and GDS, the slice's supply grid, the slice's timing and clock slew in every mode and corner with threshold voltage swaps in its ECO stage (runs slice-r21, slice-r22 and slice-r26), its port register skew (runs slice-r21 and slice-r26), the slice's static drop (runs slice-r22 and slice-r26), the slice's full sign-off run, and the top's GDS and first full sign-off run (run top-r21).

Open: the slice's sign-off, the top's layout of the current RTL and its sign-off. Run slice-r26 (the current RTL) ends its sign-off `SIGNOFF OPEN` with 26 checks passed and one open: one buffer input, u_tracker/place11628/A, at 328.4 ps of slew at SS against 320 ps, on a net that a BUFx2 drives to eight loads across the tracker, the descriptor unit and the match ways. The ECO stage's slew step took that driver to SLVT, which had mended the same net in run slice-r22's layout (328.6 to 295.6 ps) but not in this one (364.1 to 328.4 ps); the net needs a stronger driver or a split, which needs routing. Run slice-r26 met the port register skew (24.4 ps) that run slice-r22 missed at a scan input lockup latch (47.2 ps): the slice's port clock tap measured each register's rising edge late, where sign-off takes the active edge (the falling one for these latches) midway between early and late, and it now takes sign-off's measure (commit 9886958); the top's port clock balance does too. The top now routes every signal and clock net on M7 and below, with M8 and M9 for the supply. With the clock held to M7, the tree stage moves the tree builder's branch buffers into the strips and channels, puts repeaters on long branch nets and balances every leaf buffer to the latest (`flow/npm/clock_corridors.tcl`). Run top-r36 (the current RTL on run slice-r22's views) routed globally with no overflow, met setup after its repair (+0.039 ps) and ended its hold repair at -16.7 ps on one scan input in the flow's two-corner session (+109.0 ps with the fast corner alone), with its port registers within 31.1 ps of their mean. The slice's fixes replace its views, and its detailed routing was not run. The top was last laid out to GDS in run top-r21, whose sign-off fails setup by 896.8 ps and hold by 140.1 ps, has 1,330 slews over 320 ps, 174.0 ps of port register skew, loops at its scan outputs that stop its netlist simulations, DRC markers on M5 and M6 and one short, and leaves 967 registers of the RTL unmatched; runs top-r22 to top-r37 carry the fixes. Also open: the clock insertion over both levels against 595 ps, the cell counts and flat timing. Each miss stands in `signoff/pending` with its figure, and runs, Fourth pass to Seventeenth pass, give causes and the next steps. `flow/npm/pre_detail_route.tcl`, which let the top's signals onto M8, is no longer in the flow; the flow of commit bce33bf runs it.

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

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`, the BIST controller's unit bench (`make bist_unit`, the two crossings that the block's zero-delay simulation cannot show), the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the placed slice's abstract views (ideal clock), and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It took 25 minutes in a clean clone of commit 8a26ba1 with an empty HOME, beside the slice's global and detailed routing, most of it the top's mutants. `make model` runs the Murphi models outside CI.

`make signoff` rebuilds both levels from the RTL to GDS, the slice through its ECO stage on the routed database (`flow/npm_slice/eco.tcl` and the threshold voltage swaps of `flow/npm_slice/eco_vt.tcl`), and runs the sign-off command on each, then flat timing with clock insertion and skew over both levels in `sta` (`scripts/flat_timing.tcl`, for every mode at SS and FF), the scan chain check and shift simulation and the four-state simulation. It takes several hours and runs outside CI. The top's feed points for the drop analysis are generated from its power grid by `make bump_sources` into `signoff/npm_bumps.toml`.
