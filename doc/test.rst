Test
====

The matcher is tested through full scan of every flop outside the TAP and the reset synchronizers, through an at-speed memory BIST of all 56 SRAMs that is run from the TAP, and through an at-speed capture mode for launch-and-capture tests of the logic. The modes and their pin values are given in the Specification (Clocks, resets and modes). The scan chains and lockup latches described here are inserted by the flow, which has not yet built them, so the chain figures below are estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``trst_n``
   * - shift
     - 1
     - 1
     - 10 ns (100 MHz)
     - 0
   * - capture
     - 1
     - 0
     - 941.1 ps
     - 0

There are 16 chains at the top, from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs through segment i of the top's own flops and then through chain i of every slice, in the order in which the slices are placed: slices 0, 1, 2 and 3 of the north row from west to east, then slices 7, 6, 5 and 4 of the south row from east to west. Each slice has 16 chains of equal length between its own ``scan_in`` and ``scan_out`` pins on its outer edge.

A lockup latch sits at every slice's scan input and scan output, inside the slice, because each slice has its own clock tree. A lockup latch also sits at every point where a top segment passes between flops of ``clk`` and flops of the control clock, which in test is ``clk`` through the bypass multiplexer on a branch of its own. The chain check lists each chain with its length and every such crossing with its latch.

Chains are ordered by placement within each level and balanced to within 5% in length at each level. With the Specification's flop estimates (about 15,400 a slice and 19,600 at the top) a slice chain is about 960 flops and a full chain about 1,230 + 8 x 960 = 8,900, or about 89 us to load at 100 MHz.

Every clock gate takes ``scan_en`` on its test enable, so all gated clocks run in shift. The TAP registers are not scanned, because the TAP is the test access, and neither are the reset synchronizers, because they need an asynchronous reset that the scan flops do not have. ``trst_n`` is held low in both scan modes, which keeps the TAP in Test-Logic-Reset and the BIST enable at 0, and ``rst_n`` and ``ctl_rst_n`` are held high, so the synchronizers settle in the first shift cycles. The SRAMs are not in the chains.

A scan shift simulation on the netlist, through every chain, is planned together with the chain insertion.

Memory BIST
-----------

One BIST controller at the top runs March C- on all 56 memories at once, at the core clock. It broadcasts one operation a cycle to the eight slices over a pipelined bus of equal latency. In each slice a collar applies the operation to the slice's seven memories, compares the read data, keeps a sticky fail bit for each memory and captures the memory and address of the slice's first failure. The two reorder-buffer memories have 128 words and skip addresses 128 to 255.

.. list-table:: March C-
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Background 0 is all zeros and background 1 all ones. A run is 10 operations on each of 256 addresses, 2,560 cycles, plus the synchronization of the start and the broadcast and compare pipeline, about 2,600 cycles in all.

TAP
~~~

The instruction register is four bits wide and captures 0001. Unused codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x14E50001, selected after Test-Logic-Reset
   * - 1000
     - ``BIST_CTRL``
     - 2 bits: 0 enable, 1 start
   * - 1001
     - ``BIST_STATUS``
     - 32 bits, captured in Capture-DR
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

.. list-table:: BIST status register
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done, sticky until the next start
   * - 1
     - fail, sticky until the next start
   * - 2
     - running
   * - 5:3
     - slice of the first failure
   * - 8:6
     - memory of the first failure: 0 to 3 match ways, 4 descriptors, 5 and 6 reorder buffer low and high
   * - 16:9
     - address of the first failure
   * - 24:17
     - slices with any failure, one bit per slice
   * - 31:25
     - zero

When several slices fail first in the same cycle, the lowest-numbered slice is reported in bits 5:3, and bits 24:17 show all of them. The same status can be read over AXI4-Lite in ``BIST_RESULT``.

Running a test
~~~~~~~~~~~~~~

The sequence starts from Test-Logic-Reset, with ``clk`` running at speed and ``test_mode`` and ``scan_en`` low. Data shift in and out least significant bit first.

.. list-table::
   :header-rows: 1

   * - Step
     - TAP operation
     - TCK cycles
     - Effect
   * - 1
     - TMS 0 to Run-Test/Idle
     - 1
     -
   * - 2
     - shift IR 1000 (``BIST_CTRL``)
     - 10
     - The IR shifts out 0001.
   * - 3
     - shift DR 11 (enable and start)
     - 7
     - The block lowers ``net_hdr_ready``, takes the flits still owed, lowers ``net_pld_ready`` and waits until every accepted put has been deposited and notified. The run then starts by itself.
   * - 4
     - wait in Run-Test/Idle
     - about 125
     - The run takes about 2,600 ``clk`` cycles, at 21.25 ``clk`` cycles per TCK.
   * - 5
     - shift IR 1001 (``BIST_STATUS``)
     - 10
     -
   * - 6
     - shift DR, 32 bits
     - 37
     - Status, repeated while done is 0.
   * - 7
     - shift IR 1000, then DR 00
     - 17
     - BIST mode ends. A 256-cycle sweep clears the match and descriptor tables and the reorder tags, and the receive readies rise.

The whole sequence takes about 210 TCK, about 4,400 ``clk`` cycles, of which the run is about 2,600. The limit is 50,000 ``clk`` cycles. The drain in step 3 takes as long as the traffic in flight needs, and none on a tester. Records that wait for a missing predecessor are discarded, and match and descriptor contents do not survive BIST, so software writes them again afterwards. Stream contexts are kept.

Clearing enable or asserting ``trst_n`` during a run aborts it, and the sweep of step 7 follows in either case. The bist run of the top-level testbench applies this sequence, and on the final netlist it gives the cycle count that is held to the limit.

At-speed capture
----------------

In capture mode ``test_mode`` is 1 and ``scan_en`` 0, and ``clk`` runs at 941.1 ps, so after a scan load two ``clk`` pulses at the core period launch and capture a transition (launch on capture). Since ``scan_en`` is static within each mode, it must settle between the last shift pulse and the launch pulse, and the tester leaves at least one shift period between them. The control registers run on ``clk`` through the bypass multiplexer and are timed at 941.1 ps as well. The capture mode is closed at the slow and fast corners with the same uncertainty as the functional mode (28 ps setup, 8 ps hold).

The SRAMs are outside the chains, and their outputs are not controlled in capture. Paths into and out of the macros are covered by the at-speed BIST instead. The block ships no test patterns. They are generated by the test engineers' ATPG from the scan netlist and ``npm_capture.sdc`` (see Integration, Hand-off views).
