# Buea-NPM: notified-put matcher

The notified-put matcher takes notified puts from a supercomputer network, writes each payload into host memory at the address that its window gives, and writes a 16-byte notification record for each put into a ring, in sequence order for each stream whatever order the fabric delivers them in. It is one block, `npm`, with eight hardened `npm_slice` partitions, built in ASAP7 at 1.0625 GHz with 56 SRAM macros, full scan and memory BIST. It is not signed off: both levels are placed, and nothing is routed yet.

![Top level placed against the slice's views (run top-p4)](doc/images/npm_placed.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload throughput, aligned minimum-size puts | 34.0 GB/s | 34.0 | testbench workload, commit 47c9f57 |
| Header rate | 1062.5 M/s | 1062.6 | testbench workload, commit 47c9f57 |
| Header to first deposit beat | 14 cycles | 13 | testbench latency, commit 47c9f57 |
| March C- on all 56 memories through the TAP | under 50,000 cycles | 3,291 | testbench bist, commit 47c9f57 |
| Mutants caught, slice and top | 85% of 30, 70% of 20 in control logic | slice 26 and 17, top 23 (missed) and 14 | CI run of commit 61c3998 |
| Unaligned rate, 1, 2 and 4 flits | N/(N+1), listed | 0.500, 0.667, 0.800 | testbench unaligned, commit 47c9f57 |
| Slice placed setup slack at SS, func and bist | no worse than -47 ps at placement | +0.4 ps | slice-p7 |
| Top placed setup slack at SS, func and bist | no worse than -47 ps at placement | -37.8 ps | top-p4 |
| Slice utilization | 52% | 51.0% | slice-p7 |
| SLVT share | at most 32% | 12.6% slice, 23.3% top | slice-p7, top-p4 |
| Cells, eight slices and the top | about 222,000 | about 519,000 (missed) | slice-p7 and top-p4 syntheses |
| Top's own cells | 28,000 planned, 42,000 at sign-off | 55,043 mapped, buffers included (missed) | top-p4 synthesis |
| Insertion delay, skew, IR drop, hold, DRC, LVS | see the specification | not measured yet | |

## Status

Closed: the interface and specification, all twelve testbench runs on both levels, the slice's mutant bars, the Murphi models of the ordering protocol (`make model`), the full RTL of both levels, the testbench with its reference model, the constraints of all four modes at both levels, placement of the slice on its macro plan and of the top on its floorplan, scan stitching with lockup latches and its chain check and shift simulation on trial placements.

Open: the top's mutant count (below the sign-off bars; runs, Mutant runs), the cell counts (the top's own logic and the block total), scan stitching inside the placement flow, the early memory clock tap, and every stage after placement: clock trees of record, routing, GDS and the sign-off checks that need them. Each miss stands in `signoff/pending` with its figure.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL: `npm.sv`, `top/` (the top's units), `slice/` (the partition), `common/` (clock gate, synchronizer and reset wrappers) |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the message protocol and the reorder tracker |
| `sdc/` | constraints, one file for each level, with the mode from `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each level, scan stitching |
| `scripts/` | floorplan, scan and four-state checks |
| `signoff/` | sign-off configuration and limits of each level |
| `doc/` | specification, interface, design review, integration and test notes |
| `runs/` | table of flow runs and their records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of the flow. `make model` installs Debian's `rumur` if it is missing.

## Test

    make ci

This runs, for both levels, `signoff run --only lock,design,bench,mutants`, the slice's flow through placement with `signoff run --early` on the placed database and the floorplan check, the slice's clock tree and abstract views, and `signoff run --early` on the top's netlist synthesized against them. `.ci/run` calls it as `make -k -j 3 ci`, so the function checks and the slice flow run side by side and every check reports. It takes about 40 minutes, most of it the top's mutants. `make model` runs the Murphi models outside CI.
