Test
====

The matcher is tested through full scan of every flop outside the TAP, the synchronizers and the clock divider, through an at-speed memory BIST of all 56 SRAMs that is run from the TAP, and through an at-speed capture mode for launch-and-capture tests of the logic. The modes and their pin values are given in the Specification (Clocks, resets and modes). The flow stitches the scan chains and lockup latches after global placement. The chain figures below come from stitching the trial placements of the slice and the top.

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

There are 16 chains at the top, from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs through segment i of the top's own flops and then through chain i of every slice, in the order in which the slices are placed: slices 0, 1, 2 and 3 of the north row from west to east, then slices 7, 6, 5 and 4 of the south row from east to west. Each slice has 16 chains between its own ``scan_in`` and ``scan_out`` pins on its outer edge. At each level the flops are cut by placement into 16 sectors of equal flop count, and each chain runs out along one half of its sector and back along the other.

The scan flop, ``SDFHx1``, has only a QN output, so every stage inverts. The chain description records for each chain whether it inverts overall.

Each lockup latch is a ``DLLx1`` of the neighbouring flop's threshold voltage. At the top, each slice scan input is gated by an ``AND2x2`` with ``scan_en``: the chains shift through it, and in the other modes the slices' scan inputs are low, as the RTL ties them. A latch sits at every slice's scan input, inside the slice and clocked by the slice's own tree. A slice chain ends on its last flop, which drives ``scan_out`` directly: a latch there would launch on the falling edge, which leaves nothing of the port's half-period budget. Hold across a slice edge in shift is closed like that of every functional crossing, by the top's clock tree balance and hold repair, and sign-off checks it in the shift mode. At the top the control-clock flops come first in each segment, and a latch sits wherever a chain changes from them to ``clk``. In test the control clock is ``clk`` through the bypass multiplexer, on a branch of its own.

.. list-table:: Chains on the trial placements
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - slice
     - 16
     - 1,054 to 1,055
   * - top segments
     - 16
     - 1,542 to 1,550
   * - top, through all slices
     - 16
     - 9,982 to 9,983

A full chain takes about 100 us to load at 100 MHz. The scan shift simulation on the stitched netlists passed on every chain of both levels.

Every clock gate takes ``scan_en`` on its test enable, so all gated clocks run in shift. The TAP registers are not scanned, because the TAP is the test access, and ``trst_n`` clears them asynchronously. Neither are the synchronizers (``npm_sync``) and the reset synchronizers (``npm_reset_sync``), because they cross clock domains or need an asynchronous reset that the scan flops do not have. The control port's hold chain (``npm_port_hold``) has an asynchronous clear for the same reason. The clock divider's flop and the phase flop beside it (``npm_clock_divider``) are left out too, since the divider flop is clocked from the clock port ahead of the tree and ``test_mode`` bypasses its output. ``trst_n`` is held low in both scan modes, which keeps the TAP in Test-Logic-Reset and the BIST enable at 0, and ``rst_n`` and ``ctl_rst_n`` are held high, so the synchronizers settle in the first shift cycles. The SRAMs are not in the chains.

The stitch writes a chain description, one record a line:

.. list-table:: Chain description
   :header-rows: 1

   * - Record
     - Meaning
   * - ``design NAME``, ``level top|partition``, ``scan_enable NET``, ``chains N``
     - header lines
   * - ``chain I length L segment S inverting P scan_in[I] scan_out[I]``
     - chain I with its length, its own segment, and P = 1 when it inverts overall
   * - ``cell I POS NAME flop|latch|partition CLOCK``
     - the element at position POS of chain I and its clock
   * - ``crossing I POS FROM TO LATCH``
     - a clock change at position POS of chain I, with its lockup latch
   * - ``excluded NAME MODULE``
     - a register left out of the chains

Memory BIST
-----------

One BIST controller at the top runs March C- on all 56 memories at once, at the core clock. The scheme follows "Two Design-for-Testability Methods for Embedded Memories" (published in Chinese), section 2.2, Implementation: one controller shared by many memories, a March algorithm, sticky done and fail indicators, and failure diagnosis. The controller broadcasts one operation a cycle to the eight slices over a pipelined bus of equal latency. In each slice a collar applies the operation to the slice's seven memories, compares the read data, keeps a sticky fail bit for each memory and captures the memory and address of the slice's first failure, the lowest-numbered memory when several fail in the same cycle. An operation presented to the memory wrappers in cycle k gives its error in cycle k+3. The clear at the start of a run wins over an error in the same cycle. The two reorder-buffer memories have 128 words and skip addresses 128 to 255.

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

Background 0 is all zeros and background 1 all ones. Before a run the controller waits until the block has been quiet for 16 cycles. A run clears the fail bits and waits 32 cycles, applies 10 operations to each of 256 addresses in 2,560 cycles, and sets done 32 cycles after the last operation, about 2,640 cycles in all. Done and fail stay set until the next run starts, and after a run the block stays in BIST mode until enable is cleared.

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
     - 2 bits: 0 enable, 1 start. Capture-DR loads the register's current value.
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

When several slices fail first in the same cycle, the lowest-numbered slice is reported in bits 5:3, and bits 24:17 show all of them. Bits 24:0 cross to ``tck`` through a two-flop synchronizer from a register on ``clk``. Its done bit rises one cycle after the other fields have settled and falls before they change, so a capture that sees done also sees the final result. The same status can be read over AXI4-Lite in ``BIST_RESULT``. ``BIST_CTRL`` is cleared by ``trst_n`` and in Test-Logic-Reset reached through ``tms``.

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
     - The block lowers ``net_hdr_ready``, takes the flits still owed, lowers ``net_pld_ready`` and waits until every accepted put has been deposited and notified. The run then starts by itself. Every later update with enable and start set starts another run, and one made during a run takes effect when that run ends: done and fail are then cleared and another whole run follows.
   * - 4
     - wait in Run-Test/Idle
     - about 125
     - The run takes about 2,640 ``clk`` cycles, at 21.25 ``clk`` cycles per TCK.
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

The whole sequence takes about 210 TCK, about 4,400 ``clk`` cycles at 20 ns TCK, of which the run is about 2,640. The limit is 50,000 ``clk`` cycles. The testbench's bist run at commit 47c9f57 measures 3,291 ``clk`` cycles from the first TAP access to done seen through the TAP. The drain in step 3 takes as long as the traffic in flight needs, and none on a tester. Records that wait for a missing predecessor are discarded, and match and descriptor contents do not survive BIST, so software writes them again afterwards. Stream contexts are kept.

Clearing enable or asserting ``trst_n`` during a run aborts it, and the sweep of step 7 follows in either case. The bist run of the top-level testbench applies this sequence, and on the final netlist it gives the cycle count that is held to the limit.

Failing memories in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bist run also checks that failures are reported. When the testbench is built with ``NPM_MEMORY_FAULTS`` defined, as design.json does for the bench, the three memory models read cells through masks that the testbench sets from ``npm_memory_fault_pkg``. Without the define the models are unchanged. A cell is named by two parts of the model's instance name, the slice instance and the memory wrapper's instance, together with its address and bit, so the same name finds it on the RTL and on both netlists. The faults are planted after the run that starts during traffic, while the block is still in BIST mode, and each case is a further start with its own faults. They are removed before BIST mode ends.

.. list-table:: Planted faults
   :header-rows: 1

   * - Case
     - Stuck cells (slice, memory, address, bit, value)
     - Status
     - First failure
   * - 1
     - 3, reorder buffer low, 77, 21, 0; 0, match way 0, 200, 33, 0
     - 0x00129B5B
     - slice 3, memory 5, address 77, failing slices 0 and 3
   * - 2
     - 1, match way 2, 90, 17, 1; 1, reorder buffer high, 117, 40, 1; 3, descriptors, 90, 63, 1
     - 0x0014B48B
     - slice 1, memory 2, address 90, failing slices 1 and 3
   * - 3
     - 0, reorder buffer high, 40, 9, 1; 0, descriptors, 40, 5, 1
     - 0x00025103
     - slice 0, memory 4, address 40, failing slice 0

In case 1 the read r1 of M2 finds the reorder-buffer cell at address 77 before the match-way cell at address 200, so slice 3 is reported although slice 0 also fails. Address 77 has bit 3 set, which the 128-word memories still use. In case 2 both slices fail first on the read r0 of M1 at address 90, in the same cycle, so the lower slice is reported and the failing slices show both. Slice 1 fails again in M3 and M5, last in its high reorder buffer at address 117, and its first failure must still be reported. In case 3 two memories of slice 0 fail on the same read r0 of M1 at address 40, so the lower-numbered memory, the descriptors, is reported. Each case must report done with exactly the status in the table, in ``BIST_RESULT`` as well, with fail set in ``STATUS``, and its run must take at least the 2,560 cycles of its operations and stay under the limit. Each run takes about 3,290 cycles from the TAP access that starts it to done seen through the TAP.

At-speed capture
----------------

In capture mode ``test_mode`` is 1 and ``scan_en`` 0, and ``clk`` runs at 941.1 ps, so after a scan load two ``clk`` pulses at the core period launch and capture a transition (launch on capture). Since ``scan_en`` is static within each mode, it must settle between the last shift pulse and the launch pulse, and the tester leaves at least one shift period between them. The control registers run on ``clk`` through the bypass multiplexer and are timed at 941.1 ps as well, and the AXI4-Lite port is timed on ``clk`` with 470 ps. The capture mode is closed at the slow and fast corners with the same uncertainty as the functional mode (28 ps setup, 8 ps hold).

The SRAMs are outside the chains, and their outputs are not controlled in capture. Paths into and out of the macros are covered by the at-speed BIST instead. The block ships no test patterns. They are generated by the test engineers' ATPG from the scan netlist and ``npm_capture.sdc`` (see Integration, Hand-off views).
