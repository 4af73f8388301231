First synthesis and the choice of STREAMS
=========================================

The first synthesis counted cells for each unit at full size, with Yosys mapping to the ASAP7 RVT library at SS and the slices as black boxes at the top. The figures are cells after mapping, buffers included, before placement.

.. list-table:: Slice at ``STREAMS`` = 64
   :header-rows: 1

   * - Unit
     - Cells
   * - reorder tracker, own logic
     - 39,015
   * - stream contexts
     - 6,638
   * - coalescer
     - 4,066
   * - tracker queues (put order, immediate, ready)
     - 7,527
   * - command queue and register
     - 2,382
   * - input FIFO
     - 2,122
   * - configuration port
     - 982
   * - match and way select
     - 624
   * - other front-end units and memory wrappers
     - 1,273
   * - slice, total
     - 67,164 (16,566 flops, 558 clock gates)

.. list-table:: Reorder tracker against ``STREAMS``
   :header-rows: 1

   * - ``STREAMS``
     - Cells
     - Flops
     - Clock gates
   * - 32
     - 33,287
     - 9,440
     - 416
   * - 64
     - 46,555
     - 13,227
     - 544
   * - 96
     - 60,209
     - 17,078
     - 672

.. list-table:: Top's own logic
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - deposit engine with payload buffer and command table
     - 25,339
     - 12,116
   * - merge lane, select points and slice-side buffers
     - 15,375
     - 6,407
   * - ring beats and counter adds
     - 5,724
     - 1,561
   * - ingress
     - 3,974
     - 1,814
   * - control, configuration path, BIST controller, TAP, clocks
     - 3,760
     - 1,343
   * - top, total
     - 54,172
     - 23,241

The flow's own hierarchical synthesis of the top (run top-p1) gives 76,029 cells, and of the slice at ``STREAMS`` = 32 (runs slice-p4 and slice-p5) 61,368 cells.

Each stream costs about 420 cells, so ``STREAMS`` moves a slice by about 13,000 cells over its accepted range. Every value from 32 to 96 leaves the block far above the 222,000 cells of the statement of work: at 32, eight slices and the top come to about 567,000 cells with the flow's counts. ``STREAMS`` is therefore set to 32, the value nearest the target, and the excess is recorded as open. Its causes are in the flop count: a slice holds about 13,300 flops against the 9,500 planned (the 128-entry tag array with its two compare keys, the immediate queue of 128 slot numbers, the free-slot list, the stream contexts and the merge-side output queues), and the top about 23,000 against 9,000 (the 32-flit payload buffer and 32-entry command table that 32 put numbers need, and the per-slice command and record buffers of the merge). The logic behind the flops is also heavier than estimated, at about 3.6 cells per flop in the slice. No function was cut and nothing was padded.
