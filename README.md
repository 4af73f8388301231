# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. It is not signed off. The slice is routed to GDS, and its full sign-off run passes 18 checks and misses the ones listed in `signoff/pending` (run slice-r5, whose RTL came before the merge change). The slices now hold their merge items in their own registers and the central channel keeps only the merge's select points and lane registers, so the top routes globally without overflow against the slices' clock tree views (runs top-r15 and top-r16); its first detailed-routing pass left 37,804 markers, and that run was stopped. The RTL was frozen at commit 38936c2; the changes since then, each with its reason from a run, are the merge's slice crossing (7befb97, 1a3d355, b1a3828), the ingress's launch registers (c57f75e), the reorder buffer's constant record bits (3e32efe) and the phase flop, which toggles on its own instead of sampling the divider flop across the clock tree's insertion delay (2c04d70, a hold miss of 235.7 ps in run top-r17).

![Slice routed (run slice-r12, `make slice_picture`)](doc/images/npm_slice_routed.png)

![Top after its clock tree (run top-r19, `make top_picture`)](doc/images/npm_top_tree.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit b1a3828 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit b1a3828 |
| Header to first deposit beat | 14 cycles | 12 | testbench latency, commit b1a3828 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit b1a3828 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 29 and 17, top 28 and 19 | testbench of commit 3e32efe |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit b1a3828 |
| Slice setup and hold slack, every mode and corner | 0 | -5.0 ps setup at SS (1 endpoint, missed), hold met | slice-r5 sign-off |
| Slice clock insertion at SS, pin to registers | 595 ps overall, 300 ps planned inside a slice | 341.6 ps mean (missed) | slice-r5 views |
| Clock insertion and skew at SS | 595 ps (714 ps through the divider), 100 ps | top `clk` registers at 717.6 ps on average, 646.2 to about 800 ps; slice pins at 368.9 ps and 338.3 ps inside (missed) | top-r19 clock tree and slice-r12 views, placement parasitics |
| Slice static IR drop | 0.8% share of 3% | not measured in slice-r5; 0.938% in slice-r1 (missed) | slice-r1 sign-off |
| Slice DRC and LVS | clean, no class beyond a stock block's | DRC and LVS pass; 2 router markers at memory pins (missed) | slice-r5 sign-off |
| Slice netlist simulation | every run passes | 24 of 24 | slice-r5 sign-off |
| Slice utilization | 52% | 51.0% placed | slice-p7 |
| SLVT share | at most 32% | 9.8% slice, 16.8% top | slice-r1 routed, top-r6 clock tree |
| Cells, eight slices and the top | about 222,000 | 513,017 synthesized: 58,776 a slice and 42,809 at the top (missed) | slice-r9 and top-r16 synthesis |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 42,809 mapped, buffers included (missed) | top-r16 synthesis |
| Top routing, flat timing, top sign-off | see the specification | global route without overflow (1,381,396 um, top-r18); 37,804 markers after the first detailed-routing pass (top-r16); GDS and sign-off not reached | top-r16, top-r18 |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the mutant bars of both levels, coverage (99.1% of lines and 96.5% of branches at the top, commit 3e32efe), the Murphi models of the ordering protocol (`make model`), the full RTL of both levels with the control reset at power-on (design review R27), the netlist simulations of the routed slice, the testbench with its reference model and planted memory faults, the constraints of all four modes at both levels, scan stitching inside both placement flows with its chain check and shift simulation, the four-state simulation, the slice's memory clock tap, routing and GDS, and the slice's full sign-off run.

Open: the top's detailed routing, GDS and sign-off. The top's flow routes it globally without overflow against the slices' clock tree views (1,381,396 um in run top-r18, whose strip reserves now leave M2 and M4 their true capacities), and run top-r16's first detailed-routing pass left 37,804 markers, most on M2 to M4. Read from the paths of run top-r18's tree, the clock tree builder now ignores the slices as obstructions, groups the clock gates over 60 um at most, and the tree balance puts its delay cells at the tree's loads; with a second hold repair, run top-r19 meets hold at FF after its tree and misses setup by 75.6 ps on 81 endpoints at SS, with placement parasitics. The slice of the current RTL (run slice-r12) is routed to GDS with the two known router markers at memory pins, and its full sign-off run had passed 16 checks, the netlist simulations among them, and failed none when the pass ended before its timing checks reported; the sign-off figures in `signoff/pending` are those of run slice-r5, whose RTL came before the merge change: setup -5.0 ps on one endpoint, port register skew, scan enable slews, unbuffered scan outputs, the two router markers at memory pins, the grid and the random RTL comparison. Also open: the clock insertion of both levels (the top's registers at 717.6 ps on average and the slices' at about 707 ps, their pins at 368.9 ps and 338.3 ps inside, against 595 ps), the cell counts and flat timing. Each miss stands in `signoff/pending` with its figure, and runs, Fourth pass to Seventh pass, give causes and the next steps.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL: `npm.sv`, `top/` (the top's units), `slice/` (the partition), `common/` (clock gate, synchronizer and reset wrappers) |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the message protocol and the reorder tracker |
| `sdc/` | constraints, one file for each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each level, scan stitching |
| `scripts/` | floorplan, scan and four-state checks, flat timing, and a probe of how the timer applies the slice view's clock tree arcs |
| `signoff/` | sign-off configuration and limits of each level |
| `doc/` | specification, interface, design review, integration and test notes |
| `runs/` | table of flow runs and their records; `signoff.csv` holds the figures of the last recorded sign-off run of each level, written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of the flow. `make model` installs Debian's `rumur` if it is missing.

## Test

    make ci

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`, the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the placed slice's abstract views (ideal clock), and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It took 31.3 minutes in a clean clone of commit 9af4c10 with an empty HOME, with the slice's detailed routing running beside it, most of it the top's mutants. `make model` runs the Murphi models outside CI.

`make signoff` rebuilds both levels from the RTL to GDS and runs the sign-off command on each, then flat timing with clock insertion and skew over both levels in `sta` (`scripts/flat_timing.tcl`, for every mode at SS and FF), the scan chain check and shift simulation and the four-state simulation. It takes several hours and runs outside CI. The top's feed points for the drop analysis are generated from its power grid by `make bump_sources` into `signoff/npm_bumps.toml`.
