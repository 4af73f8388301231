Seventh pass
============

The build machine was replaced again before this pass, and every stage ran from the RTL: run slice-r12 for the slice, and against the views of its clock tree, run top-r18 with the old top and run top-r19 with the changes below. The figures are from the flows' own logs and from scratch sessions on their databases, named where they appear.

Slice run slice-r12
-------------------

Run slice-r12 has run slice-r11's RTL and flow (commit 0ff2320), with one change: the repair after global routing aims 10% under the slew limits (``SLEW_MARGIN`` in ``flow/npm_slice/pre_route.tcl``), since run slice-r5's sign-off found 36 scan enable pins at up to 326.4 ps against 320 ps that the repair had taken as met. Synthesis to the end of the tree stage took 51 minutes, and every figure up to there repeats run slice-r11: 552 hold buffers after the tree, and mean register clock arrivals in the tree views of 338.3 ps at SS, 263.1 ps at TT and 220.3 ps at FF.

Global routing had no overflow and 572,325 um of wire, as in run slice-r11. Its repair found 11 slew violations with the margin and buffered them, then met setup (0.000 ps, 695 endpoints before repair) and ended one endpoint short of the hold margin (``u_command/cmd_data[26]``, -10.7 ps in the repair's table); the stage took 54 minutes. The first detailed-routing pass took 45 min 23 s at 13 threads with the top's runs beside it and left 21,478 markers. Later passes left 3,275 (1 h 0 min), 2,303 (47 min), 113 (16 min), 4 and 2 markers, and the last 14 passes kept the same 2; detailed routing took 2 h 57 min 32 s in all, as the flow's limit of 20 passes ends it. The two markers are the M4 spacing markers at the read-data pins of match memories 1 and 3 (``way_rdata[102]`` and ``[34]``) that runs slice-r1 and slice-r5 left too, with 454,095 um of routed wire. Metal fill, extraction, the GDS and the routed views followed; in the routed views the slice clocks its registers 327.4 ps after its clock pin at SS on average, 254.4 ps at TT and 213.3 ps at FF, and the edge band of both abstracts holds only pins. The full sign-off run on the routed slice (``make signoff_slice THREADS=8``) had passed lock, placement, size, structure, design, equiv, lvs, crossings, parasitics, corners, macros, coverage, bench, power, drc and gatesim, and failed none, when the pass ended 33 minutes into it; mutants, rtl, grid, routing, ir and the timing checks had not reported, so no ``SIGNOFF`` verdict exists for this RTL and the figures in ``signoff/pending`` remain run slice-r5's.

Top run top-r18: region reserves
--------------------------------

Run top-r18 is run top-r17 again except that the strips' and ends' region reserves stop 3 um short of the slices and of the core's far sides (``flow/npm/slice_blockages.tcl``). From the router's source, the first and last gcell rows and columns of a region get the edge's capacity less a share of the reduction, which goes below zero on an edge that a slice's blockage leaves without capacity and is then held in a 16-bit field. The router's resource table confirms it:

.. list-table::
   :header-rows: 1

   * - Global-route resources after reserves
     - top-r17
     - top-r18
   * - M2
     - 37,070,947
     - 1,693,069
   * - M3
     - 2,517,536
     - 2,695,081
   * - M4
     - 37,938,678
     - 2,479,835

Run top-r18's global route had no overflow and 1,381,396 um of wire, with demands of 470,347 on M2, 424,109 on M3, 648,416 on M4, 220,397 on M5, 394,890 on M6 and 38,555 on M7; pin access took 676 s and routing 845 s. Its detailed routing was not run.

Top run top-r18: the clock tree read from its paths
---------------------------------------------------

Up to its tree stage run top-r18 repeats run top-r17: the registers at SS at 760.5 ps on average after balancing (42.9 ps at the divider flop, otherwise 652.8 to 864.1 ps), setup -94.4 ps at the enable of ``u_egress/u_deposit/u_flit_gate`` and hold -235.7 ps at the phase flop after 2,637 hold buffers. The stages of the clock paths, traced at SS on the tree database in a scratch session, show where the time goes:

* The latest register, ``u_core_reset/held`` at 864.1 ps, sits some 25 um from the clock pin. Its path runs through the six delay buffers (170 ps) that the tree builder put at the root of its register tree to match the clock gates' branches, then down the H-tree to the centre and out to x = 531 um, down to y = 135 um among the slices, and back up 386 um to a leaf beside the pin through two wire buffers (220 ps). With the slices as obstructions the builder moves a branch point that falls on a slice to the nearest free spot, and the leaves follow.
* The builder grouped the 58 clock gates in fours over up to 313 um, and a median register behind a gate of the payload buffer reaches its gate after three wire buffers and four delay buffers.
* The slices' branch reaches the slices' clock pins at about 357 ps before balancing (373.5 ps on run top-r19's placement) (five ``BUFx24`` over some 440 um), and each slice clocks its registers 338.3 ps after its pin. The balance then lifts the top to match, so the design's mean insertion cannot fall below about 695 ps at SS with these two trees, against 595 ps.

At FF in the functional mode the tree database has 2,889 endpoints below zero hold slack (-104.7 ns in all), half of them scan inputs in the payload buffer (1,462 endpoints, -46.0 ns), where chain neighbours sit under different clock gates. At SS 258 endpoints miss setup (-7.09 ns); the worst, -109.7 ps at ``u_config/slice_cfg_data[116]``, is launched 854.5 ps and captured 594.3 ps after the pin, and its data crosses the die with 169 ps of wire at the last stage.

A second hold repair on run top-r18's tree database (``repair_timing -hold``, both corners, the flow's margins) inserted 243 buffers and took hold from -235.3 ps and -103.8 ns in all to -38.3 ps and -178 ps, with setup unchanged at -109.7 ps. The log of the first call does not say why it stopped where it did; the tree stage now runs the second call after the first.

Scratch trees on run top-r18's placement, built without timing repair (``make``'s tree stage with ``NPM_TOP_REPAIR=0`` in a scratch work area), registers at SS:

.. list-table::
   :header-rows: 1

   * - Tree builder options added
     - before balancing: mean, latest
     - after balancing: mean, latest
   * - none (run top-r18)
     - 747.7, 867.9
     - 760.5, 864.1
   * - gates grouped over 60 um at most
     - 679.1, 815.8
     - 779.6, 901.9
   * - ``-balance_levels``; ``-sink_clustering_levels 2``
     - 747.7, 867.9 (both)
     - not read
   * - the top's sinks split into five nets by region, each from a buffer at its centroid
     - not read
     - 963.2, 1,118.8
   * - no obstruction awareness
     - 669.1, 745.5
     - 765.8, 834.9
   * - no obstruction awareness, gates grouped over 60 um
     - 621.4, 704.0
     - 723.1, 794.9

The split by region made the builder balance the five nets against each other with chains of delay buffers, and its H-tree in the 12 um central channel still doubled back. The last row became the flow's (``CTS_ARGS`` in ``flow/npm/config.mk``): without obstruction awareness the tree stage's placement moved buffers off the slices by at most 58.8 um.

Top run top-r19
---------------

Run top-r19 has two changes that the paths above call for.

* The phase flop (``u_clock/ctl_phase``) sampled the divider flop, which is clocked from the port ahead of the tree, some 820 ps before the phase flop; 33 delay cells left it 235.7 ps short of hold. From reset on the phase is the inverse of the divided clock, so the flop now toggles by itself (commit 2c04d70) and the delay cells are gone. The top's testbench passes all 16 runs, coverage meets its bar and the mutant bars are met with the same three survivors as before (``signoff run --only lock,design,bench,coverage,mutants`` in a scratch folder).
* The tree options of the last row above, a second hold repair, and delay cells for the tree balance placed at each of the top tree's loads. The balance had put one chain for all loads of the port's net next to the port, where it drove the wire to the tree's root: in run top-r19's first tree stage one cell delayed the registers by 102 ps, and the balance ended with the slices' pins at 439.0 ps and the registers at 777.8 ps on average (latest 866.0). That stage was stopped during its repair.

With the fix the tree stage of run top-r19 balanced in one round: slices' pins at 368.9 ps, registers at 717.6 ps on average (latest 805.8 ps), control registers at 733.0 ps, all at SS with placement parasitics. Its repair then met hold: setup repair left -44.6 ps (31 endpoints), the first hold repair found 10,564 endpoints and left -107.0 ps and -47.3 ns in all after 8,168 buffers, and the second found 3,725 and left one endpoint, -50.6 ps at a scan input of ``u_control/argument[1][1]``, after 6,895 more, 15,063 hold buffers in all and 72,153 cells. Read in scratch sessions on the stage's database with placement parasitics in the functional mode, hold is met at FF (no endpoint below zero, 39 within the 10 ps margin), and setup misses by 75.6 ps at SS on 81 endpoints (-1.03 ns), the worst at the ingress's slice header registers (``u_ingress/slice_hdr_data[106]``, launched 759.0 ps and captured 581.8 ps after the pin). The top's registers are clocked from 646.2 ps to about 800 ps at SS, against 652.8 to 864.1 ps in run top-r18. Its global route had no overflow and 1,397,414 um of wire (21 min 50 s for the stage); its detailed routing was not started, since its first pass alone takes longer than was left of the pass.

Slice tree: scratch reading
---------------------------

On run slice-r12's tree database, traced at SS without parasitics of routing: the slice's ungated registers hang behind four delay buffers (about 135 ps) that the tree builder put at the root of their tree to match the gated branches, and a gated branch of about 16 registers runs through its gate and two buffer levels. A scratch tree on run slice-r12's placement with the gates grouped over 20 um at most and without obstruction awareness moved the mean clock arrival of every register and memory pin before repair from 386.7 to 374.8 ps and the latest from 473.7 to 450.1 ps, as measured in that scratch session; not adopted, since the gain is small against the 338 ps that the slice spends.

Next steps
----------

1. The full sign-off run of the routed slice of run slice-r12's inputs; its figures replace run slice-r5's in ``signoff/pending``.
2. Clock insertion: the slice's tree (the gated branches' depth and the delay buffers that follow from it) and the slices' branch at the top, against 300 ps and 250 ps, since together they set the design's insertion delay.
3. The top's detailed routing on run top-r19, then GDS, its sign-off run and flat timing.
