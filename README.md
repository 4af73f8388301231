# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. It is not signed off. The slice is routed to GDS, and its full sign-off run passes every check but the six listed as open (run slice-r1). The top is placed with its scan chains and clock tree; pin access at the slices' edge band passes, but its global routing overflows around the central channel, where the slices' port registers, the merge's select points and its lane registers take about 57% of the rows by an estimate from their cells' areas (runs top-r10 to top-r14), so it has no GDS yet. The RTL is frozen at commit 38936c2: a later RTL change needs a reason from a report, a review or a failing test.

![Slice routed (run slice-r1)](doc/images/npm_slice_routed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit 47c9f57 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit 47c9f57 |
| Header to first deposit beat | 14 cycles | 13 | testbench latency, commit 47c9f57 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit 47c9f57 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 28 and 17, top 28 and 19 | testbench of commit 4893e38 |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit 47c9f57 |
| Slice setup and hold slack, every mode and corner | 0 | -22.7 ps setup, -91.5 ps hold (missed) | slice-r1 sign-off |
| Slice clock insertion at SS, pin to registers | 595 ps overall, 300 ps planned inside a slice | 331.7 ps mean (missed) | slice-r1 views |
| Clock insertion and skew at SS | 595 ps (714 ps through the divider), 100 ps | top `clk` registers 288 to 777 ps, mean 696; control registers 676 to 701; slice pins 368 and 331.7 inside (missed) | top-r6 clock tree, placement parasitics |
| Slice static IR drop | 0.8% share of 3% | 0.938% (missed) | slice-r1 sign-off |
| Slice DRC and LVS | clean, no class beyond a stock block's | LVS passes; 2 router markers and 266 M5.W.3 markers at pins (missed) | slice-r1 sign-off |
| Slice netlist simulation | every run passes | 24 of 24 | slice-r1 sign-off, RTL and testbench of 4893e38 |
| Slice utilization | 52% | 51.0% placed | slice-p7 |
| SLVT share | at most 32% | 9.8% slice, 16.8% top | slice-r1 routed, top-r6 clock tree |
| Cells, eight slices and the top | about 222,000 | 519,458 synthesized, 701,100 placed (missed) | slice-r1 routed, top-r6 clock tree |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 55,066 mapped, buffers included (missed) | top-r6 synthesis |
| Top routing, flat timing, top sign-off | see the specification | not reached: the top's global routing overflows over the slices (record and command buses) | top-r10, top-r12, top-r14 |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the mutant bars of both levels, coverage (97.9% of lines and 95.2% of branches at the top), the Murphi models of the ordering protocol (`make model`), the full RTL of both levels with the control reset at power-on (design review R27), the netlist simulations of the routed slice, the testbench with its reference model and planted memory faults, the constraints of all four modes at both levels, scan stitching inside both placement flows with its chain check and shift simulation (passing on the routed slice), the four-state simulation, the slice's memory clock tap, routing and GDS, and the slice's full sign-off run.

Open: the top's routing, GDS and sign-off. Its pin access at the slices' edge band passes since the slice keeps the band for its pins, but global routing overflows, 95% of it over the slices, on the record and command buses between the slices and the merge, which the 12 um central channel cannot carry; after its tree the top misses setup by 199.3 ps at SS and hold by 158.0 ps at SS and 149.5 ps at FF at scan inputs, with its registers' clock arrivals 210 ps apart (run top-r14, with its clock gates balanced). Setting the port registers beside their pins made the overflow and setup worse and was taken out again (run top-r12). Also open: the slice's sign-off misses of run slice-r1 until a newer routed slice is signed off (run slice-r4's detailed routing could not converge against its own edge band; with that fixed, run slice-r5 routed in 3 h 23 min and left the 2 router markers at memory pins that run slice-r1 left; its GDS, views and sign-off run are next), the slice timing view's check of the scan input latches, which allows no borrowing, the clock insertion of both levels (about 100 ps over the limit), the cell counts and flat timing. Each miss stands in `signoff/pending` with its figure, and runs, Third pass and Fourth pass, give causes and the next steps.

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

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`, the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the placed slice's abstract views (ideal clock), and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It took 39.7 minutes in a clean clone of commit e2c72e5 with an empty HOME, with the slice's global and detailed routing running beside it, most of it the top's mutants. `make model` runs the Murphi models outside CI.

`make signoff` rebuilds both levels from the RTL to GDS and runs the sign-off command on each, then flat timing with clock insertion and skew over both levels in `sta` (`scripts/flat_timing.tcl`, for every mode at SS and FF), the scan chain check and shift simulation and the four-state simulation. It takes several hours and runs outside CI. The top's feed points for the drop analysis are generated from its power grid by `make bump_sources` into `signoff/npm_bumps.toml`.
