Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 85% and 70% of them. The slice is tested where it stands, through the top's testbench, and a slice mutant acts in all eight copies of the slice.

The first runs (commit 3ede2ab, in CI) caught 15 of 30 at the slice and 21 of 30 with 9 of 20 in control logic at the top. The survivors were single slots of the reorder tracker that the traffic never used in a given state, input FIFO entry 5 always holding an odd sequence number, ring write-index bits that never toggled, the ready queue never reaching 25 streams, and the clearing sweep's first addresses. The testbench then gained an ordering case that fills 88 slots with waiting records and drives a stream through the ready queue's head during long chains and flushes, a ring-stall case that wakes every stream of three slices with write indices near the wrap and every ring size, and a check that the sweep's first addresses read zero after a core reset.

At the top the survivors of commit 61c3998 were single tracker slots and drain states in slices other than slice 0, which only the ordering case in slice 0 reached, a ring flush condition, a deposit idle condition and BIST failures. The ring-stall run then gained two cases that act on every slice at once. In the first, two streams of each slice with a waiting limit of 0 take overflow records at odd sequence numbers while the ring port is held, until all 128 slots of every slice hold one and the receive port stalls. After the release both streams must read back with no waiting records, so a slot that loses its waiting flag leaves a count behind, and the flushes step through every slot with the current stream and the ready-queue head on different streams. In the second, a record 256 ahead of its stream's next sequence is found at the alias of the ready-queue head's key while a run of unmatched puts of the same slice is released ahead of it, and each of those must arrive without the overflow flag. Before these cases, a run on commit 74ba04e caught 24 of 30 and 14 of 20. With them the top catches 25 of 30, one short of the bar, and 19 of 20 in control logic, and the slice still catches 26 of 30 and 17 of 20. The ring-stall run grew from about 33,000 to 38,500 cycles, and the twelve runs took 19 s together.

The survivor in control logic was mutant 106, ``r1_valid`` stuck at 1 in ``r1_valid && r1_slot == 7'(i)`` for slot 110 of slice 0's reorder tracker. The release register loads the slot that the ready-queue head has found in every cycle, released or not, so the mutant clears the deposited bit of a record that the head has found but cannot take yet. The ordering run's slot cases in slice 0 then gained a fourth case. With 78 records waiting behind a missing one, a stream with a waiting limit of 0 takes 17 overflow records at every second number from 64 ahead of its next sequence, and its flush steps over the 64 missing numbers before it releases anything. Meanwhile 15 records of a second stream arrive, followed by that stream's next record, which is the 111th record held and so takes slot 110 while its stream waits at the head. The mutant then loses that record and the run stops with the stream's records still due::

   [13495] ERROR ordering: not settled after 4000 cycles: 0 headers and 0 puts of flits unsent, 0 beats and 16 records due
   [13495] ERROR ordering: stream 0.4: 16 records due, next at c000700000800180 sequence 36

Every control-logic mutant of this draw is now caught. The five survivors left are all in the draw over all modules, so the top stays at 25 of 30 there, one short of the bar. The ordering run grew from 9,249 to 9,937 cycles, and the twelve runs took 20 s together. The slice's mutants were not run again after this change.

Mutant 10 was taken up next. A ring based at host address 0 is legal, because its base only has to be aligned to the ring size. Until now only the resets run wrote to one, with a single record at index 0 of a stream that the core reset had cleared. The concern was that a half-filled beat at line address 0 might be the last of its group and then never be written. The slice's coalescer rules that out. A record leaves it with a group count of zero only when the same stream's next record was released in the following cycle, and a beat that holds the last record of a group is closed and is written at once.

The configuration run now ends with five groups in a ring at address 0, each followed by no traffic until the block is quiet. They are one record at index 1, one at index 0, two from index 1, three from index 255 across the wrap of a 4 KiB ring, and two from index 65535 across the wrap of a 1 MiB ring, whose counter lies at 0x100000. Every beat and counter add arrives. The group of two from index 1 leaves a single add of 2, so its record at byte 16 reached the ring writer with a count of zero. A probe bound into the ring writer, outside the testbench, showed that the record's successor followed in the next cycle, so the mutant had no idle cycle to act in, here or in any other run. The model's search for the stream of a stray record now prefers a stream with records due, because the model places every stream that was never written at address 0 as well.

The configuration run grew from 5,295 to 6,273 cycles. On a loaded machine the twelve runs took 28.5 s together, against 27.1 s for the testbench of commit bb05015 measured at the same time. The mutant run kept the same five survivors::

   OPEN  mutants      1 of 2 items passed, 2529 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 10 (all): rtl/top/npm_ring.sv:53: 'open_closed | !rec_valid' stuck at 0 in 'open_closed | !rec_valid | !mergeable', in the logic of u_egress.u_ring.flush

The three BIST survivors were then answered with failing memories. The memory models gained masks that hold chosen cells at 0 or 1 when the testbench is built with ``NPM_MEMORY_FAULTS``, and the bist run gained two runs in BIST mode with planted cells (Test, Failing memories in the testbench). The bench already had its twelve runs, so the cases went into the bist run, and the faults are set from a package of the testbench at run time rather than from plusargs, which could not change between the runs of one simulation. The cells were chosen from the RTL of the survivors:

* Mutant 13 keeps ``check_1`` of slice 3's descriptor wrapper at 0, so that memory never reports. In the second case slice 3's only faulty cell is its descriptor at address 90, so the failing slices read 0x02 instead of 0x0A.
* Mutant 21 keeps ``captured`` of slice 1's collar at 0, so every later failure replaces the first. In the second case slice 1 fails first in match way 2 at address 90 on the read of M1 and last in its high reorder buffer at address 117 on the read of M5, so the status shows memory 6 and address 117.
* Mutant 25 holds bit 3 of the delayed BIST address in slice 3's low reorder buffer at 0. In the first case that memory fails first at address 77, which reads as 69.

The mutant run confirmed each of them::

   [21865] ERROR bist: BIST status 0004b48b with cells stuck at 1 in slices 1 and 3, expected 0014b48b     (13)
   [21865] ERROR bist: BIST status 0014eb8b with cells stuck at 1 in slices 1 and 3, expected 0014b48b     (21)
   [17768] ERROR bist: BIST status 00128b5b with slice 3 reorder buffer cell stuck at 0, expected 00129b5b (25)

The top now catches 28 of 30 over all modules and 19 of 20 in control logic. The two runs add about 6,600 cycles to the bist run, which takes 27 us instead of 19 us, and the twelve runs took 21 s together. At the slice the same testbench catches 28 of 30 and 17 of 20. Its failure address bit of match way 2 is now caught, and so is an inverted bit of that way's address register, because slice 1's planted cell then answers at address 91 and slice 3 fails first alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules
     - Control logic
   * - ``npm_slice``
     - 3ede2ab
     - 15 of 30
     - below 70%
   * - ``npm``
     - 3ede2ab
     - 21 of 30
     - 9 of 20
   * - ``npm_slice``
     - 61c3998
     - 26 of 30
     - 17 of 20
   * - ``npm``
     - 61c3998
     - 23 of 30
     - 14 of 20
   * - ``npm``
     - bb05015 without its slot 110 case
     - 25 of 30
     - 19 of 20
   * - ``npm``
     - bb05015
     - 25 of 30
     - 20 of 20
   * - ``npm``
     - ring at address 0, after bb05015
     - 25 of 30
     - 20 of 20
   * - ``npm``
     - planted memory faults, after 38936c2
     - 28 of 30
     - 19 of 20
   * - ``npm_slice``
     - planted memory faults, after 38936c2
     - 28 of 30
     - 17 of 20
   * - ``npm``
     - b6b2321
     - 27 of 30
     - 19 of 20
   * - ``npm``
     - highest-slots case, 20038d4
     - 27 of 30
     - 20 of 20
   * - ``npm_slice``
     - highest-slots case, 20038d4
     - 29 of 30
     - 17 of 20

The slice's remaining survivors, and why no port shows them:

* Record bit 118 is stored in the reorder buffer, but the top drops record bits 127:117 at its merge port.
* The BIST collar's first-failure constant with bit 0 inverted shows only when the memory whose constant it is fails first in the reported slice, and neither case makes the drawn memory the first.
* ``order_empty`` stuck at 0: a done pulse always follows its slot's entry into the put-order queue, so the queue is never empty when a pulse arrives.
* The stream read-back clear and a read strobe under BIST change data that is loaded again before anything uses it.
* Mutant 6 inverts the clock at the gate of slot 113's tag register (``u_tracker.g_tag[113]``), which came with the clock gate wrapper's new cell. The gate's enable and the tag's data come from registers of the command stage, so the tag is written in the same cycles with the same value, half a cycle early. Only the search compares and the flush marking read the tag in the insert cycle. For the inserted slot the search vectors take the insert's own compare, and the flush marking can change the slot's member bit, which is read only together with the slot's valid bit. That bit stays clear from the insert until the record's hand-over, which clears the member bits in both designs. A scratch build with all 128 tag gates inverted ran the twelve runs with every slice output equal in every cycle to the clean RTL's (17,321 inserts, four of them with a member bit that differed), and a probe on the outputs caught an inverted bit of slot 1's sequence tag in three runs. The proof cannot settle it, since it compares the gate's pins and the inverted pin always differs.

The top's remaining survivors:

* The ring's flush condition with ``open_closed | !rec_valid`` stuck at 0. While no record is offered, the merge register presents zeros, which name the lower half of line address 0. A closed beat already fails the merge test, so the mutant keeps only an open beat at line address 0 that holds its upper half alone. That is the record at byte 16 of a ring based at address 0 with a group count of zero, which the slice gives only when the same stream's next record, at byte 32, was released in the following cycle. That record flushes the beat unchanged when it reaches the ring writer, so only the cycle of one ring write moves, and the interface gives no timing for ring writes. In the testbench the two records reach the ring writer in consecutive cycles, so the mutant never acts.
* The deposit engine's idle term ``pending_last == 3'd0`` stuck at 1. ``pending_last`` counts the last beats held in the deposit port's queue, so it is never nonzero while the queue is empty. The term is redundant, but the proof did not finish in its time.
* Bit 2 of the value after the step for bit 5 (``group_index[g] = 3'(b)``) in group 9 of slice 3's free-slot encoder, stuck at 1. That value already has bit 2 set whenever one of bits 5 to 7 of the group is set, so the mutant changes it only when none of them is. The steps for bits 4 to 0 then replace it if any of those bits is set, and a group with no bit set is never selected, because the encoder takes the lowest group that has one. The encoder's outputs are therefore equal for every input, but the proof did not finish on the whole design.

The descriptor memory's BIST read check in slice 3, the collar's first-failure flag in slice 1 and a failure address bit of slice 3's low reorder buffer survived here as well until the memories could fail, and are now caught.

In CI's run of commit b950aa4 the slice caught 28 of 30 and 17 of 20: mutant 102, the match memory wrapper's BIST read strobe ``bist_valid`` stuck at 1 in ``bist_valid & ~bist_we`` in the high reorder buffer's read enable, survived beside 94 and 99, although RTL and testbench are those of commit 7280b0e, whose run caught 18 of 20. Whether the draw or the outcome differed between the two runs was not examined. The mutant is of the kind listed above, a read strobe under BIST whose data is loaded again before use. The top caught 28 of 30 and 19 of 20 (survivors 9, 13 and 100).

A weakness found while examining mutant 6: inverting a bit of slot 113's stored sequence tag also leaves every output equal in all twelve runs, because no run looks up a record held in slot 113 by its tag. A stuck-at mutant on that tag would survive for this reason, and a case that looks a record up in slot 113 is still to be written.

The top's run on commit b6b2321 caught 27 of 30 and 19 of 20. Besides the ring flush (9), the deposit idle term (13) and the free-slot encoder bit (14) listed above, mutant 102 survived in control logic: the waiting-flag update of slot 123 in slice 6's reorder tracker (``dh_go && dh_slot == 7'(i)``) stuck at 0, so the flag keeps its start value. A probe in a scratch copy of the tracker showed that every record any run released from that slot by a hit was a waiting one, so a flag that starts at 1, as in the mutant runs, never differed. The ring-stall run then gained a case that puts records at their key into slice 6's highest slots. With the ring port held, two streams with a waiting limit of 0 take 126 overflow records, and 20 more streams one record at their next sequence each. The held port absorbs 8 records before the drain stops, and the rest take the slots upwards in header order, so the records at their key sit in slots 118 to 127, and slot 123 gets one for any 3 to 22 absorbed records. Once the port opens they are released by hits. With the mutant the one in slot 123 counts the slice's waiting records down past 0, and a record sent one ahead of its key then takes the overflow flag::

   [42720] ERROR ring_stall: stream 6.2 record at c0007000604004a0: 0000107e0000cf49000882d696020002, expected 0000107e0000cf49000802d696020002

The same message came from the mutated design of the sign-off run and from the RTL with the update removed by hand for that slot of slice 6. With the flag starting at 0 the every-slot case already fails, because stream 6.1 reads back one waiting record. The ring-stall run grew from 39,675 to 42,811 cycles, and the twelve runs took 44 s together on a loaded machine. The top now catches 27 of 30 and 20 of 20, and the slice 29 of 30 and 17 of 20, with its survivors 6, 94, 100 and 103 of the kinds listed above.

Probes in a scratch copy of the ring writer and the deposit engine found, in all twelve runs, no cycle with an open beat that its group had not closed and no record offered, and none with a last beat counted while the deposit queue was empty. The three survivors over all modules are therefore left as they are.

The slice's run on commit b6b2321 caught 29 of 30 and 17 of 20, with four survivors::

   note: survivor 6 (all): rtl/common/npm_clock_gate.sv:8: u_tracker.u_coalescer.g_entry[0].gate.clk inverted at pin CLK of u_tracker.g_tag[113].gate.gate
   note: survivor 94 (control): rtl/slice/npm_tracker.sv:342: u_tracker.order_empty stuck at 0 in '~order_empty', in the logic of u_tracker.order_pop
   note: survivor 100 (control): rtl/slice/npm_tracker.sv:674: u_tracker.cfg_apply stuck at 0 as the condition of 'scfg_rdata[103:0] <= '0;', in the logic of u_tracker.scfg_rdata
   note: survivor 103 (control): rtl/slice/npm_rf_128x64.sv:46: g_way[0].u_match.bist_valid stuck at 1 in 'bist_valid & ~bist_we', in the logic of u_tracker.u_buffer_high.read_next

Survivor 6 is the tag gate of slot 113. The coalescer's gate appears in the note only because the clock net carries the name of its input. Each mutant was applied by hand to a copy of the RTL, and the twelve runs were repeated with a probe, bound in outside the testbench, that printed every output of every slice whenever it changed. All runs pass, and the output streams of every slice equal the clean RTL's in every cycle of every run. None of the four can be caught through the top's ports, so no test was added for them:

* Survivor 6 acts in the ordering run, where slot 113 is inserted 16 times and the flush marking sets a different member bit at 8 of those inserts. The slot's valid and parked bits are clear at every insert and stay so until the record's hand-over, which clears the member bit in both designs. Slot 113 is inserted 14 more times in the ring-stall run, with no difference.
* Survivor 94 needs a done pulse while the put-order queue is empty. At the slice's ports that is a pulse for a put that the slice never deposited, which the slice's ``done`` port excludes (Specification, Slice boundary), and the probe never saw the queue empty with a pulse owed.
* Survivor 100 shows only when a stream read's reply starts without the read being applied, which takes a second command at the slice's ports while a stream write or skip still waits. The top's sequencer sends the next command only after the four reply words of the last one.
* Survivor 103 adds reads of the high reorder buffer in BIST mode between March operations. The compare samples the read data two cycles after an operation's read, before an added read's data arrives, and the release path loads the read data only after a read of its own.
