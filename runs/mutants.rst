Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 85% and 70% of them. The slice is tested where it stands, through the top's testbench, with the mutants in ``u_slice0``.

The first runs (commit 3ede2ab, in CI) caught 15 of 30 at the slice and 21 of 30 with 9 of 20 in control logic at the top. The survivors were single slots of the reorder tracker that the traffic never used in a given state, input FIFO entry 5 always holding an odd sequence number, ring write-index bits that never toggled, the ready queue never reaching 25 streams, and the clearing sweep's first addresses. The testbench then gained an ordering case that fills 88 slots with waiting records and drives a stream through the ready queue's head during long chains and flushes, a ring-stall case that wakes every stream of three slices with write indices near the wrap and every ring size, and a check that the sweep's first addresses read zero after a core reset.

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

The slice's remaining survivors, and why no port shows them:

* An inverted bit of match way 2's address register inverts the address of every access, from the sweep, commands, lookups and BIST alike, so it only reorders the memory.
* Record bit 118 is stored in the reorder buffer, but the top drops record bits 127:117 at its merge port.
* The BIST collar's first-failure constant and a failure address bit need a failing memory, and the memory models never fail.
* ``order_empty`` stuck at 0: a done pulse always follows its slot's entry into the put-order queue, so the queue is never empty when a pulse arrives.
* The stream read-back clear and a read strobe under BIST change data that is loaded again before anything uses it.
