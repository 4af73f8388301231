Design review
=============

Before design work started, the architecture of the block was checked by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the slice boundary and the corners, the clock and power plans, and the ordering hazards of the reorder tracker. Each fault below was shown with a failing case, and the architecture was changed as the fix column says. Changes to the architecture made later were checked in the same way (R15 to R20). A case stays open until the test or run named for it passes. The testbench runs are those of the top-level testbench, and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Merge pins at the same place on every slice put three 268-bit lanes side by side beside each merge stage, 804 wires against 437 tracks of the 12 um channel.
     - high
     - One lane along the channel with a select point under each column, registered after columns 1 and 3.
     - track count (Specification, Floorplan), top global route
   * - R2
     - The seven macros need 277.2 um of pin edge and the west and east edges of a 116 um square slice give 232 um before halos.
     - high
     - Slice outline from a macro plan in which every pin edge faces logic, halos included, with the die derived again.
     - slice floorplan run, floorplan check in CI
   * - R3
     - A 116 um square slice at 52% leaves 0.065 um2 for each cell beside the macros and scan flops.
     - medium
     - Slice size from the first synthesis at 52%, utilization counted as cells, taps and macros over the core.
     - slice floorplan run, floorplan check in CI
   * - R4
     - A done pulse in the drain's miss cycle is compared with the stored next sequence before its write-back, so the stream never becomes ready and its records fill every slot.
     - high
     - Next sequence advances only at release, done pulses and configuration writes compare with the drain's live key, and the write-back is bypassed into that compare.
     - ``make model``, done_alternate run
   * - R5
     - Advancing the next sequence at insert releases arrivals 5, 7, 6 in that order.
     - high
     - As R4, only a release advances the next sequence.
     - ``make model``, ordering run
   * - R6
     - With two or four streams interleaved in one slice, each chain end wastes a cycle, the backlog fills the slots and in-order records leave flagged. Lowest-first selection starves high streams.
     - high
     - The drain searches the current key and the ready-queue head's key each cycle and serves ready streams round robin.
     - workload run
   * - R7
     - Records that skip the slots still wait 7 to 16 cycles for their done pulse in S5, cutting one window to about one put in eight.
     - high
     - Every record takes a slot, reserved in S0 (see R16).
     - workload run, farslice run
   * - R8
     - One lost put lets its stream take all 128 slots, other streams then leave out of order, and after the sequence wraps old records are released as current.
     - high
     - Per-stream waiting limit, a cap of 96 waiting records in a slice, overflow flag beyond a reorder span of 96, stale flag behind, and a skip command that flushes the stream past the lost put.
     - ordering run, ``make model``
   * - R9
     - An unsynchronized BIST enable steers the SRAM input registers on ``clk``, traffic runs on during BIST, and an aborted run leaves enabled descriptors with wild bases.
     - high
     - Enable and start synchronized into ``clk`` with case analysis on the synchronizer, traffic drained before a run, and a clearing sweep after every finished or aborted run.
     - bist run, tap run, crossings check
   * - R10
     - Back-to-back 32-byte puts at offset 16 need two beats each, half the stated rate.
     - high
     - None in the design: beats are 32-byte aligned, a put crossing N+1 lines takes N+1 beats, and the full rate is stated for aligned payload. The unaligned rate N/(N+1) is measured.
     - workload run, unaligned run
   * - R11
     - The header credit loop is four cycles against a 4-entry FIFO, so one more register drops one window below full rate.
     - medium
     - 8-entry slice input FIFO, loop counted in the budget.
     - farslice run, loop budget (Specification, Budgets)
   * - R12
     - A 72-bit command cannot hold a 64-bit address with its other fields, and a stream context with a 64-bit ring base needs about 87 bits, not 64.
     - medium
     - Bit layouts fixed in the interface and the slice boundary (87-bit command, 195-bit record piece, 104-bit context), with flops and lanes counted again.
     - config run, slice floorplan run
   * - R13
     - Each top chain enters its first slice from a top segment without a lockup latch.
     - medium
     - Lockup latch at every slice scan input and at each change between ``clk`` and the bypassed control clock. A latch at the slice's scan output launched on the falling edge and missed the port budget (run slice-p6), so the slice chains end on a flop and the shift-mode hold across slice edges is left to the top's tree balance and hold repair.
     - scan chain check, sign-off shift mode
   * - R14
     - Typical-only SRAM views give 63 ps of hold with derate and uncertainty, above a flop's clock to output at FF, so every SRAM input fails hold.
     - medium
     - SRAM clock pins on a tap about 40 ps ahead of their input registers, inside the skew limit.
     - slice clock tree run, hold report at FF
   * - R15
     - An overflowing record leaves a gap in its stream at which the stream stops for good.
     - high
     - An overflow flushes the stream: waiting records leave in sequence order past the missing numbers, with the gap flag.
     - ordering run
   * - R16
     - A stalled ring port holds records while commands keep leaving, so a record finds no free slot or its done pulse arrives for a slot that was never written.
     - high
     - A reorder slot is reserved before the command can leave, and headers wait in the input FIFO when none is free.
     - ring_stall run
   * - R17
     - After a core reset in the middle of a put, its leftover flits pair with the puts that follow.
     - high
     - The interface requires the sender to discard puts begun before the reset, and the ingress never accepts a flit ahead of its header.
     - resets run
   * - R18
     - BIST requested while a put's payload is still arriving waits for the put to finish while both readies are low, and never starts.
     - medium
     - Headers are held first and owed flits are still accepted before ``net_pld_ready`` falls.
     - bist run
   * - R19
     - Reset assertion reaches the synchronous logic straight from the asynchronous synchronizer flops, on an untimed path.
     - medium
     - Two flops without reset after each synchronizer, so assertion and release are both timed.
     - timing of the reset path in every mode
   * - R20
     - Sixteen put numbers do not cover the 17-cycle put-number loop at one put per cycle.
     - medium
     - 32 put numbers, command table entries and payload buffer flits.
     - workload run, loop budget (Specification, Budgets)
   * - R21
     - Several streams of one slice, each inside its own waiting limit, fill the slice's cap of waiting records, and the next record of another stream overflows although its sender kept every rule (Murphi messages model, finding F5).
     - medium
     - The interface states that traffic never overflows only when the limits of a slice's streams add up to 96 or less.
     - ``make model``, ordering run
   * - R22
     - A flush that lasts while any record of its stream waits never ends under steady reordering, and a skip applied as a jump at the end of a flush strands a waiting record (Murphi pipeline model, findings F6 and F7).
     - high
     - A flush ends when the next sequence passes the furthest record that waited when it began, and a skip flushes the records below its target.
     - ``make model``, ordering run
   * - R23
     - A put number reused before its done pulse reaches the slice gives the slice more undeposited records than its put-order FIFO holds (Murphi messages model, finding F3).
     - medium
     - None needed in the design: the done line is three registers and a reused number needs at least eight cycles to reach the slice's insert. The specification keeps that order.
     - ``make model``, done_alternate run
   * - R24
     - Records held behind a stalled ring port count as waiting, so under long back-pressure in-order records can take the overflow flag, although their order is kept.
     - medium
     - None yet. The flag then means that the stream reached its limit. Counting only records whose predecessor has not been deposited would need another search.
     - ring_stall run (open)
   * - R25
     - The first synthesis gives slices of about 61,000 cells (156.7 um square at 52%) and a top of 54,000 to 76,000 cells, so the planned 120 by 122 um slice and the 580 by 290 um die do not hold.
     - high
     - The die is derived from the slice's abstract as a 2:1 rectangle, and the cell counts stay open (runs, first synthesis).
     - slice and top placement runs
   * - R26
     - Read through Yosys, the ring assembly's indexed part-select with a one-bit base (``open_data[110*half +: 110]``) left the upper record of every two-record ring beat at zero, while Verilator on the RTL wrote it. The synthesized netlist would have lost every second record of a line (found by the mutant run's check with no mutant on).
     - high
     - The two halves are written in separate branches, so every reader of the RTL builds the same logic.
     - mutant runs of the top; the testbench on the RTL as Yosys reads it passes ordering, config, done_alternate and errors
   * - R27
     - With both resets asserted at power-on the control clock divider is stopped, so the control-domain registers keep their power-up values until the resets are released and the control clock starts. Their synchronous reset then takes a few control cycles to reach them, and in that time the AXI4-Lite port can show a write response or read data that no transfer asked for. Every netlist simulation of sign-off's slice run fails on it at cycle 112, from random and from all-ones start states (run slice-r1).
     - high
     - The AXI4-Lite handshake outputs and the command request are gated by a four-flop chain on the control clock, cleared asynchronously by the control reset request, which opens at the edge at which the control registers leave reset. The divider and the reset synchronizers are unchanged.
     - sign-off netlist simulation (gatesim) of the routed slice under the new top RTL, random and all-ones start states
   * - R28
     - In the first floorplan (16 and 20 um strips, 4.15 um column channels) the top's cells took only 22% of its rows, but its nets between the strips had about 200 vertical tracks in each column channel and no horizontal layer over the slices. Global routing kept its overflow after 30 extra passes, 93% of it over the slices, where only M7 is left to the top (run top-r1).
     - high
     - The strips are 30 um, the west end 36.144 um and the column channels 11.868 um, within the 12 um limit and on a 0.192 um step, so the top's tracks meet every slice alike. The die grows to 767.34 by 383.67 um, and the bump grid to 15 by 8 sites.
     - top global route
   * - R29
     - With the divider flop on the register tree, the control clock started only after the whole tree's insertion, and the control registers were clocked at 1,343 ps at SS against 714 ps, some 600 ps after the ``clk`` registers that they exchange data with (run top-r1).
     - high
     - The divider flop leaves the clock net before the tree is built and is fed from the port through delay cells that clock the control registers as late as the ``clk`` registers on average. It and the phase flop are no longer scanned, since a chain through a flop clocked ahead of the tree missed hold by 362 ps.
     - top clock tree stage, flat timing
