Specification
=============

The notified-put matcher takes notified puts from the network, writes each payload into host memory at the address that its window gives, and writes one 16-byte notification record for each put into a ring in host memory. A put is matched on its window and tag, and a put that matches no entry goes to its window's anonymous stream. Records of an ordered stream are written in sequence order whatever the order in which the fabric delivers the puts, and no record is written before the last beat of its payload has been accepted. The ports, registers and data layouts are given in Interface.

Design
------

The block is a top level, ``npm``, and eight identical hardened partitions, ``npm_slice``, in ASAP7 at 1.0625 GHz. Each slice owns one eighth of the windows and all of their match, descriptor and ordering state. Payload never enters a slice.

A header is accepted at the west edge, steered to its slice by a hash of its window, and given a put number in arrival order. Its flits follow on their own channel into a payload buffer at the east edge. The slice matches the header, reserves a reorder slot for its record, and sends a deposit command (start address, beat count, last byte, drop) to the egress. Commands of all slices meet in one merge lane that runs along the central channel, and the egress holds them in a table indexed by put number.

The egress deposits puts strictly in put-number order. It streams each put's flits through one byte rotator to the deposit port, and when the last beat of a put has been accepted it pulses the done line of that put's slice and frees the put number. Because deposits complete in arrival order, a done pulse tells a slice which of its records now has its payload in host memory. The slice's reorder tracker then releases records in stream order, its coalescer packs them into 64-byte ring lines, and the record pieces return through the same merge lane to the egress. The egress writes them as ring beats and, once those have been accepted, the counter add that announces them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 941.1 ps, 10 ns in scan shift
     - the datapath, every slice and SRAM, the BIST controller
   * - ``ctl_clk``
     - ``clk`` divided by two, generated at the output of the test bypass multiplexer
     - 1882.2 ps
     - the AXI4-Lite slave and the control registers
   * - ``tck``
     - port ``tck``
     - 20 ns, asynchronous
     - the TAP

The divider flop and its bypass multiplexer sit in one wrapper next to the clock entry. With ``test_mode`` high the multiplexer selects ``clk``, so in scan shift and at-speed capture the control registers run on ``clk`` and must close at 941.1 ps. ``ctl_clk`` is synchronous to ``clk`` and every transfer between the two domains is timed, not synchronized. A control-domain level is seen for two core cycles and a one-cycle core pulse can fall between two control edges, so each transfer is qualified by the divider phase: a core pulse bound for the control domain is held until the next control edge. The block drives ``ctl_phase``, a registered copy of the phase, so that the AXI4-Lite master can align its own divided clock.

The ``tck`` domain holds only the TAP. The BIST enable and start bits cross into ``clk`` through two-flop synchronizers. The BIST status crosses back through synchronizers as well, and its done bit is set only after the other fields are final, so a capture that sees done also sees the final result.

Each reset (``rst_n``, ``ctl_rst_n``, ``trst_n``) is asserted asynchronously on a two-stage synchronizer in its own domain and released through it. Two flops without reset follow each synchronizer, and all other logic uses their output as a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Assertion therefore reaches the logic two to four cycles after the pin falls and release four to five cycles after it rises, and both travel on timed paths in every mode. The core reset is registered once more at each slice input.

A reset of one domain alone acts as follows (Interface, Clocks and resets, gives the exact outcome at the ports):

* ``rst_n`` clears every core register, including the BIST controller, and loses the puts in flight without notifying them. Each slice then sweeps its 256 match sets and 256 descriptors, one entry a cycle, and clears its reorder tags. The receive readies and the AXI4-Lite address and data readies stay low from assertion until the sweep has ended, because the commands started through AXI4-Lite are applied by the slices.
* ``ctl_rst_n`` returns the control registers and the AXI4-Lite slave to their reset values while traffic continues. A configuration command already passed to the core completes.
* ``trst_n`` returns the TAP to Test-Logic-Reset and clears the BIST control register. In BIST mode this ends the mode, aborts a run in progress and starts the clearing sweep. Outside it, traffic is not affected.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST enable
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` at 941.1 ps, ``ctl_clk``, ``tck``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk`` at 10 ns, ``tck``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` at 941.1 ps, ``tck``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` at 941.1 ps, ``ctl_clk``, ``tck``

The BIST enable is the synchronized bit of the TAP's BIST control register, not a port, so ``func`` and ``bist`` hold it by case analysis on the synchronizer output. In the slice it is the ``bist_en`` port, which is registered at the input like every other port, and the case analysis is repeated on that register's output.

Top level
---------

Ingress
~~~~~~~

The ingress sits at the west end. Both receive channels enter through registered skid buffers, since each ready must leave a flop to meet the 420 ps input budget. In the first cycle after acceptance the ingress computes the slice, ``window[2:0] ^ window[5:3] ^ window[8:6] ^ {1'b0, window[10:9]}``, takes the next of 32 put numbers (5 bits) in arrival order, and takes one credit of that slice. In the second it launches the header with its put number on the header bus of the slice's row. A header whose slice has no credit, or that finds no free put number, waits at the head of the ingress and holds every header behind it, because put numbers follow arrival order.

Each slice has an 8-entry input FIFO, and a credit counter for each slice at the ingress keeps it from overflowing. A slice returns one ``hdr_credit`` pulse for each header it pops. Put numbers return from the egress in order, one for each put whose deposit is complete, so the ingress keeps them as a simple count of numbers in flight.

The ingress counts flits from each header's length, ceil(L/32), and never accepts a flit ahead of its header. ``net_pld_ready`` is high only while accepted headers are owed flits, or in the cycle in which such a header is accepted. The ingress computes each flit's last bit from that count and sends it with the flit. A flit whose ``net_pld_last`` disagrees increments ``FRAMING_ERRORS`` and is otherwise handled by the count. A put of length 0 owes no flit. Flits go east on the payload bus in the south strip under credits from the 32-flit payload buffer.

When BIST mode is entered the ingress lowers ``net_hdr_ready`` first and keeps accepting the flits that accepted headers still owe. Only when no flit is owed does it lower ``net_pld_ready``. Lowering both at once would leave a put without its payload and the drain would never finish.

Header and payload buses
~~~~~~~~~~~~~~~~~~~~~~~~

There are two header buses, one in the north strip for slices 0 to 3 and one in the south strip for slices 4 to 7. Each carries the header, its put number and a valid for each slice of its row, and reaches the slice's outer edge one cycle after launch. The credit pulses return beside them. The payload bus runs east in the south strip with 256 data bits, the last bit and a valid, registered about every 130 um (one register under each column), and the payload credits return on the same path.

Egress
~~~~~~

The egress fills the east end. Its payload buffer holds 32 flits with their last bits, and its command table holds one deposit command for each of the 32 put numbers, written in any order by the merge. The deposit engine takes put numbers in order. For each it waits until the command is present, then reads that put's flits from the buffer, passes them through the byte rotator and drives ``host_dep_*``. The first beat covers the line of the start address A, the strobes are cut at A and at the last byte given by the command, and a put whose payload crosses one line more than it has flits takes one extra beat, which the rotator fills from the flit it holds. A drop command reads and discards its flits and writes no beat. A command with a beat count of 0 writes nothing.

When the last beat of a put has been accepted (or at once for a dropped or empty put), the engine pulses the ``done`` line of the put's slice and returns the put number to the ingress. A slice receives its done pulses in its own put order, because the put order of one slice is a subsequence of the arrival order.

Record pieces from the merge are packed into 256-bit ring beats. Two pieces of the same 32-byte half-line share one beat. A line that closes with an odd number of records leaves a beat with only one 16-byte half strobed. A piece whose counter field is not zero closes its line, and the egress queues a counter add of that value to the address R + S, found from the record's address and the ring size code because the ring base is aligned to its size. ``host_cnt_valid`` is raised only after every ring beat that the add counts has been accepted.

Merge
~~~~~

The merge is one lane along the central channel. Each cycle it can carry one deposit command (87 bits) and one record piece (195 bits), each with its own valid and ready, about 290 wires with the grant signals. Under every column a select point sits directly below that column's merge pins and passes either the lane from the west or one of the column's two slices. So no section of the channel ever carries more than one lane. The lane is registered after column 1 and again after column 3, at the west side of the egress, so a command reaches the command table two cycles after it leaves its slice at most. A grant token visits the columns in turn and gives each slice a fair share, and each slice's own order is kept.

Every slice output leaves a flop and its ready enters one, so each select point holds one command and one record piece for each of its slices. That holding register lets the slice see ``cmd_ready`` and ``rec_ready`` a cycle late without losing a transfer. The select cells take about 15% of each channel section.

Control and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the registers sit in the north strip on ``ctl_clk``. A write to ``COMMAND`` sends a configuration message to the target slice on the configuration bus, which runs on ``clk`` in both strips: the low 18 bits of ``COMMAND`` and then ``ARG0`` to ``ARG3`` in five consecutive cycles. The slice applies the command in one cycle taken from its header pipeline and returns four result words, which land in ``RESULT0`` to ``RESULT3`` before ``STATUS`` bit 4 falls. One command is outstanding at a time.

TAP and BIST controller
~~~~~~~~~~~~~~~~~~~~~~~

The TAP runs on ``tck`` and holds the instruction register, IDCODE, BYPASS, the 2-bit BIST control register and the 32-bit BIST status register (Interface, Memory BIST and the TAP). The BIST controller runs on ``clk`` at the top. Once the ingress has drained the block, it steps through March C- and broadcasts one operation a cycle (write or read, data background, address) to all eight slices over a pipelined bus of equal latency to every slice. It collects each slice's sticky fail bits and first failure, and when several slices report their first failure in the same cycle, the lowest-numbered slice is captured. A finished or aborted run ends with the clearing sweep in every slice, and only then do the receive readies rise.

Slice boundary
--------------

Every slice input goes straight into a flop and every slice output leaves a flop, except the clock and the scan chains. The top registers both sides of each crossing, so a slice port has half a period on each side. Because a ready cannot pass through a flop and still answer in the same cycle, ``cmd_ready`` and ``rec_ready`` are permits: a slice may send one item in the cycle after a cycle in which the permit was high, and the top takes every item so sent.

.. list-table:: ``npm_slice`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous core reset from the top, active low, registered again at the input
   * - ``hdr_valid``, ``hdr_data[127:0]``, ``hdr_put[4:0]``
     - in
     - Header and its put number, written into the 8-entry input FIFO
   * - ``hdr_credit``
     - out
     - One-cycle pulse for each header popped from the input FIFO
   * - ``cfg_valid``, ``cfg_data[31:0]``
     - in
     - Configuration words: the low 18 bits of ``COMMAND``, then ``ARG0`` to ``ARG3``, in five consecutive cycles
   * - ``cfg_rsp_valid``, ``cfg_rsp_data[31:0]``
     - out
     - Four result words in consecutive cycles once the command is applied (zero for writes)
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[86:0]``
     - out, in, out
     - Deposit command to the merge
   * - ``rec_valid``, ``rec_ready``, ``rec_data[194:0]``
     - out, in, out
     - Record piece to the merge
   * - ``done``
     - in
     - One-cycle pulse when the oldest deposited put of this slice has its last beat accepted
   * - ``clear``
     - in
     - One-cycle pulse that starts the clearing sweep of match and descriptor tables and reorder tags
   * - ``ready``
     - out
     - High when no clearing sweep runs; the sweep also starts by itself after reset
   * - ``idle``
     - out
     - High when the input FIFO and pipeline are empty and no deposited record waits for release or sits in the coalescer
   * - ``bist_en``
     - in
     - BIST mode: the collars own the memory ports
   * - ``bist_valid``, ``bist_we``, ``bist_bg``, ``bist_addr[7:0]``
     - in
     - One March operation for all seven memories: write or read, data background, address
   * - ``bist_clear``
     - in
     - Clears the sticky fail bits and the failure capture at the start of a run
   * - ``bist_fail[6:0]``
     - out
     - Sticky fail bit for each memory
   * - ``bist_fail_mem[2:0]``, ``bist_fail_addr[7:0]``
     - out
     - Memory and address of this slice's first failure
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - Scan; ``scan_out`` is driven low in the RTL and the chains are stitched in the flow

.. list-table:: Deposit command (87 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - put number
   * - 68:5
     - start byte address A
   * - 80:69
     - beat count, 0 for a put of length 0
   * - 85:81
     - byte index in its beat of the last payload byte, (A + L - 1) mod 32
   * - 86
     - drop: read and discard the flits, write no beat

.. list-table:: Record piece (195 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - record
   * - 187:128
     - record byte address bits 63:4
   * - 191:188
     - ring size code
   * - 194:192
     - counter add: the number of records of the closed line, on its last piece, else 0

Slice
-----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Input FIFO, passed through when empty. Parse, reserve a reorder slot, form the match set ``window_index ^ tag[7:0] ^ tag[15:8]`` and the descriptor index ``window_index``, and load them into the SRAM input registers.
   * - S1
     - The four match ways and the descriptor table sample their input registers at the end of the cycle.
   * - S2
     - Read data arrive. The four tag and parity compares, the way select (lowest hitting way) and the stream number finish in this cycle, with the descriptor beside them.
   * - S3
     - Deposit address A = base + offset, bounds and enable check, beat count, byte index of the last byte, record flags.
   * - S4
     - Command into the output queue and out to the merge.
   * - S5
     - Record written into its reserved slot of the reorder buffer and tag array, slot pushed into the put-order FIFO.

The SRAM input registers load at the end of S0 and the macros sample them one edge later, at the end of S1, so S1 is a full cycle of setup for the macros and S2 starts with the read. A header is popped in S0 only when a reorder slot is free and the command output queue (5 entries) has room for every header in S1 to S4, and from then on it moves one stage a cycle. Back-pressure from the merge and a full reorder buffer therefore hold headers in the input FIFO, and the FIFO's credits hold the ingress. Because the slot is reserved before the command can leave, a record never waits for a slot after its put has started to deposit, and its done pulse always finds it.

A configuration command takes one S0 cycle. A header that reads the match table in an earlier cycle sees the old entry, and one that reads it later sees the new one.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Holds
   * - match ways
     - ``fakeram7_256x34``
     - 4
     - valid, window index, tag, stream, parity (Interface, match entry)
   * - window descriptors
     - ``fakeram_256x64``
     - 1
     - base, size code, enable, anonymous stream
   * - reorder buffer
     - ``fakeregfile_128x64``
     - 2
     - 128 records, low and high 64 bits

Each macro sits behind its wrapper (``npm_ram_256x34``, ``npm_ram_256x64``, ``npm_rf_128x64``). Every macro input is driven straight from a register. The BIST multiplexer selects that register's next value, so no multiplexer sits between the register and the macro pin on the tight S2 path. Read data go straight to the compare logic and are also tapped by the BIST comparator. The clearing sweep writes an invalid entry to all four ways of each match set and a disabled descriptor to each window index, one address a cycle for 256 cycles, and clears the reorder tags. ``ready`` is low while it runs.

Reorder tracker
~~~~~~~~~~~~~~~

Every record takes a slot, because it must wait for its done pulse whatever its order. A tag array of 128 entries in flops holds the stream, the sequence and the valid, deposited and immediate bits of each slot, and the record itself sits at the slot's address in the reorder buffer. A FIFO of slot numbers in the slice's own put order turns each done pulse into the deposited bit of the slot at its head.

At that done pulse the record is classified against its stream's next expected sequence N, with d = (q - N) mod 2^16:

* A record of an arrival-mode stream, or a stale one (d >= 2^15, stale flag), goes to the immediate queue.
* With d = 0 the stream joins the ready queue, unless it is already queued or being drained.
* With 0 < d < 96, the stream under its waiting limit and the slice under 96 waiting records, the record waits and is counted.
* With d >= 96 below the stale range, or with the stream at its limit or the slice at 96 waiting records, the record takes the overflow flag and the stream starts a flush.

The slice-wide cap of 96 is the 128 slots less the 32 puts that can be in flight. Without it, waiting records of several streams could take every slot, and the missing predecessors they wait for would then find no slot in S0, which stalls the whole ingress for good.

N advances only when a record is written. The compare uses the drain's live key, and the drain's write-back of N to the stream context is bypassed into it, so a done pulse that lands while the drain moves off a stream still finds the right N. This closes the lost wake-up at the end of a chain.

Drain
~~~~~

The drain keeps the current stream's next sequence in a register and searches the tag array each cycle for two keys: (current stream, its next sequence, deposited) and the same for the stream at the head of the ready queue. On a hit it releases from the current stream. On a miss it takes the head of the immediate queue if there is one, and otherwise the ready-queue head, whose key was searched in the same cycle, so the end of a chain costs no cycle. A stream leaves the drain when its key misses, and it rejoins the ready queue at the tail when a later done pulse makes it ready, so ready streams are served in turn. Search, slot select, reorder-buffer read address and the increment of N close in one cycle, and this loop releases one record a cycle while any record is ready. N is written back to the stored context one cycle after the stream leaves the drain.

The immediate queue holds slot numbers in done order and is 128 deep, so it cannot overflow. Its records are written whenever the current stream's key misses.

While a stream flushes, the drain steps its N over one missing number in each cycle in which its key misses and the stream still has waiting records. The next record written carries the gap flag. The flush ends when no waiting record remains, and normal ordering resumes from the N reached. A skip command flushes the stream in the same way and then sets N to its target when the target lies ahead. A stream write or skip that arrives while its stream is being drained waits until the stream leaves the drain, so it takes effect between two records.

Streams
~~~~~~~

``STREAMS`` (default 64, accepted 32 to 96) stream contexts of 104 bits are held in flops behind one clock gate per stream: next expected sequence, ring write index, ring base, ring size code, mode, waiting limit, waiting count and flushing bit (Interface, stream context). This parameter moves the slice's size most, and it is set from the first synthesis.

Coalescer and counter updater
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coalescer holds one open 64-byte line of the stream being released. A record goes into the line at ring address R + 16 * (W mod S/16), and W is incremented. The line is closed when it is full, when the next record belongs to another stream, or when the release path goes idle. It leaves as one record piece per record (record, its address bits 63:4 and the ring size code), and the counter updater puts the number of records of the line in the counter field of the last piece. ``idle`` is high only when the coalescer is empty.

BIST collar
~~~~~~~~~~~

Each slice's collar owns the seven memory ports while ``bist_en`` is high. It applies every broadcast operation to all seven memories, and the reorder-buffer halves ignore addresses from 128 up. It compares read data with the expected background, keeps a sticky fail bit for each memory, and captures the memory and address of the slice's first failure. ``bist_clear`` clears them at the start of a run.

Ordering models
---------------

The ordering rules are model-checked in Murphi (``make model``) at sizes scaled down to the point where requests still collide. The pipeline model follows one slice's reorder tracker cycle by cycle with 2 streams, 4 slots, 2 puts in flight and sequence numbers modulo 8, so the reorder span of 96 becomes 3 and the stale boundary becomes 4. It holds the tag array, the put-order FIFO, the immediate and ready queues, the drain's live key and its registered write-back, S4 and S5 of the header pipeline, and configuration writes and skips. It leaves out payload, addresses, the match, the coalescer and the host ports, which it reduces to checks on each released record. It checks that every slot has one owner, that records of an ordered stream leave in order with the right flags, that no wake-up is lost, and that with traffic stopped every record whose predecessors have left can still leave. A switch restores the done compare against the stored N only, which is the design before the lost wake-up was found.

Decisions taken in writing the model are part of this specification: on a miss the drain serves the immediate queue before the ready-queue head, a flush steps over one missing number a cycle, a skip or stream write pending on a flushing stream is applied when the flush ends, and a header offered to a stalled S4 stays in the input FIFO. Each counterexample found becomes a run of the testbench.

Test structures
---------------

The block has full scan with 16 chains at the top. Top chain i runs through segment i of the top's own flops and then through chain i of each slice in placement order (slices 0 to 3, then 7 to 4), and each slice has 16 chains of equal length. A lockup latch sits at each slice's scan input and output and wherever a top segment passes between ``clk`` and the bypassed control clock. The TAP registers and the reset synchronizers are not scanned, and every clock gate takes ``scan_en`` on its test enable. Test gives the chains, the BIST procedure and the capture mode as the test engineers use them.

Floorplan
---------

Die and strips
~~~~~~~~~~~~~~

The die is a 2:1 rectangle of about 580 by 290 um, with the network port on the west edge, the host and counter ports on the east edge, and the AXI4-Lite port, the TAP, the scan ports, ``clk`` and ``rst_n`` on the north edge. The eight slices stand in two rows of four. Slice s sits in the north row at column s for s < 4 and in the south row at column s - 4 otherwise, with column 0 at the west. The north row is placed R0 and the south row MX, so every slice's outer edge faces a strip and its inner edge faces the central channel.

The slices use M1 to M6. Over them the top has only M7, which runs north-south, so all east-west wiring of the top runs in the strips and the central channel on M4 and M6, at 48 nm and 64 nm pitch, 36.5 tracks for each micron of height.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
     - East-west wires
   * - north strip
     - about 11 um
     - control registers, AXI4-Lite slave, TAP, BIST controller, reset synchronizers, clock divider, north header bus, configuration and BIST buses
     - about 300
   * - central channel
     - 12 um
     - merge select points and lane registers, done, ready and idle lines, clock H-tree
     - about 325
   * - south strip
     - about 19 um
     - south header bus, payload bus, configuration and BIST buses
     - about 520
   * - west end
     - 24 um
     - ingress, network pins
     -
   * - east end
     - 56 um
     - egress, host and counter pins
     -
   * - column channels
     - about 3.4 um
     - clock trunk between columns 1 and 2, north-south control wires
     -

The width is four slices of 122.5 um, the two ends and three column channels: 4 x 122.5 + 24 + 56 + 3 x 3.4 = 580 um. The west end is set by the turn of the buses into the strips. About 400 wires turn south of the ingress (south header bus, payload bus and their credits), against 875 tracks on M5 and M7 in 24 um. The east end is set by the egress, about 6,300 um2 of cells with the 32-flit payload buffer in flops, which fills 56 um by 290 um to about 40%.

The height is two rows of 124.2 um, the 12 um channel and the two strips. That leaves 29.8 um for the strips, or 1,085 tracks. Shared in proportion to their wires, the strips get about 11 um (400 tracks for about 300 wires) and about 19 um (690 tracks for about 520 wires), so each is at about 75% of its tracks. The central channel has 437 tracks (250 on M4, 187 on M6) for one merge lane of about 290 wires, 8 done lines, 16 ready and idle lines and the clock, about 325 in all, which is 74%. The rest of each section goes to the pins of the select cells and the supply vias. If the merge had one lane for each column, three lanes (about 870 wires) would run side by side beside each select point, which no 12 um channel holds.

Slice outline and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The slice core is about 120.3 by 122.0 um (14,683 um2), inside an outline of 122.5 by 124.2 um. Utilization counts cells, taps and macros over the core. The seven macros take 2,764 um2 (four of 8.93 by 42 um, one of 16.72 by 42 um and two of 8.36 by 33.6 um), and 52% of the core leaves 4,871 um2 for standard cells and taps. That holds the estimate of 26,000 cells with about 9,500 scan flops of 0.3645 um2 (3,463 um2), the other 16,500 cells at an average of about 0.08 um2 (1,320 um2) and about 70 um2 of taps. The first synthesis replaces the estimate, and the outline follows it (see Budgets).

Every macro has all its pins on one long side, on M4, and the seven need 277.2 um of pin edge facing logic. The slice's west and east edges give 244 um before halos, so the macros cannot all stand along them. The macro plan places them in three columns with every pin edge facing one of two logic regions:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation, pins facing
   * - match ways 0 and 1
     - stacked in the west corner of the outer edge
     - MY, east
   * - match ways 2 and 3
     - stacked in the east corner of the outer edge
     - R0, west
   * - descriptor table
     - centre of the outer edge
     - R0, west
   * - reorder buffer, low half
     - centre, back to back with the high half, 16.2 um above the inner edge
     - R0, west
   * - reorder buffer, high half
     - centre, back to back with the low half
     - MY, east

The match and descriptor SRAMs thus sit nearer the outer edge, where headers enter, and the reorder buffer nearer the inner edge, where records leave. The west logic region faces 159.6 um of pin edge and the east region 117.6 um. Each macro has a 3 um halo, and an 8 um band in front of each pin edge is kept at half density for the pin escape and the hold buffers. The strip along the inner edge holds the record and command output registers. Macros obstruct only M1 to M4, so M5 and M6 pass over them.

.. list-table:: Slice pins (R0)
   :header-rows: 1

   * - Edge
     - Pins
   * - outer (north)
     - ``hdr_*``, ``hdr_credit``, ``cfg_*``, ``cfg_rsp_*``, ``bist_*``, ``clear``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - inner (south)
     - ``cmd_*``, ``rec_*``, ``done``, ``ready``, ``idle``, ``clk`` at the centre
   * - supply
     - ``VDD`` and ``VSS`` on the M6 straps

Every slice has its merge pins at the same place on its inner edge, so each select point sits directly below its column's two slices.

Clock and power
---------------

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge above the column channel between columns 1 and 2, the centre of the slice array (about 274 um from the west edge, since the east end is wider than the west). A trunk runs south in that channel to the central channel, where an H-tree reaches each slice's clock pin at the centre of its inner edge. The north and south slices of a column have their clock pins facing each other across the channel, so one branch serves both. The top's own flops in the strips and ends are balanced to the slice flops.

The insertion budget is 250 ps for the top, from the pin to a slice clock pin, and 300 ps inside a slice, against the limit of 595 ps to every flop and SRAM clock pin. Skew is at most 100 ps over all of them. The control clock's divider flop and bypass multiplexer add one stage, and its insertion stays under 714 ps. Its flops are balanced with the ``clk`` flops they exchange data with, within the same skew.

The SRAM clock pins hang on the slice's register tree at a tap about 40 ps ahead of their input registers. The macros' views are typical only, so their 50 ps hold becomes 55 ps with the 10% derate and 63 ps with the 8 ps hold uncertainty. An LVT scan flop at FF gives about 35 ps clock to output at an SRAM pin's load (about 45 ps for RVT), so without the tap every macro input would miss hold by about 28 ps. With the tap, 40 + 35 - 63 leaves 12 ps before on-chip variation on the short, unshared end of the tree, and hold repair at FF adds buffers in the half-density band where needed. The same 40 ps go to the read path in S2: read data arrive 218 x 1.1 - 40 = 200 ps after the register clock, and the compare and way select have the rest of the 941.1 ps period less the 28 ps setup uncertainty and the capture flop's setup. The tap uses 40 ps of the 100 ps skew.

Power grid
~~~~~~~~~~

A slice has M1 and M2 rails along its rows and M5 and M6 straps, with its supply pins on the M6 straps. The top has an M8 and M9 mesh fed from bumps on a 50 um grid with ``VDD`` and ``VSS`` alternating, about 11 by 5 sites centred on the die, and M7 straps that come down onto the slices' M6 pins and the rails of the top's own rows.

The limit is 3% static drop per rail at 1.25 times the greater of the workload power and the BIST power. Static drop scales with current, so this is 3 / 1.25 = 2.4% at the measured power. The drops of the two levels add, and the share is 1.6% for the top, whose mesh carries the whole block's current from the bumps to the slice pins, and 0.8% for a slice, which carries only its own. The macros draw 4 mW for each 256x34 and 256x64 macro and 5 mW for each 128x64 macro, 30 mW a slice and 240 mW for the block. The logic power comes from the activity of the testbench's workload run, and the drop is analyzed at the greater of that and the BIST run. Neither has been measured yet.

Budgets
-------

Latency
~~~~~~~

A header accepted at edge t, with no other traffic and every ready high, has the first beat of its put valid at edge t+13, one cycle inside the limit of 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Registered at
     - Work
   * - ingress
     - 2
     - t+1, t+2
     - slice, put number and credit, then launch on the row's header bus
   * - transport
     - 1
     - t+3
     - header bus to the slice input register
   * - slice S0 to S4
     - 5
     - t+4 to t+8
     - FIFO and SRAM input registers, macro sample, match, address, command output
   * - merge
     - 2
     - t+9, t+10
     - lane registers after column 1 and after column 3 (columns 2 and 3 pass only the second)
   * - egress
     - 3
     - t+11 to t+13
     - command table, deposit engine with payload buffer read, rotator and ``host_dep_*`` output register

The flits of the put reach the payload buffer about five cycles after they are accepted, well before the deposit engine needs them at t+12. If the global route needs a spare register on the header bus to the farthest column, the latency becomes 14, at the limit, so that register is the last resort.

Loops
~~~~~

.. list-table::
   :header-rows: 1

   * - Loop
     - Length
     - Against
   * - header credit to the farthest slice: credit taken, launch, slice input register, pop with ``hdr_credit``, top register, counter update
     - 6 cycles, 8 with a spare register on each leg
     - 8 FIFO entries
   * - put number: taken at t+1, last beat of a one-flit put accepted at t+14, return pulse, transport, counter update, reuse at t+18
     - 17 cycles, 18 with a spare register
     - 32 put numbers
   * - payload credit: flit accepted at t, in the buffer about t+5, read at t+12, credit back at the ingress about t+17
     - about 18 cycles
     - 32 flits
   * - reorder slots: puts not yet deposited in one slice
     - at most 32
     - 128 slots, so at least 96 hold deposited records

One put per cycle to one slice needs as many FIFO entries as the credit loop is long, and one put per cycle overall needs as many put numbers as the put-number loop is long. Sixteen put numbers would fall one short of the 17-cycle loop. With 32, the 15 spare numbers also let the host hold ``host_dep_ready`` low for up to about 15 cycles before the network port stalls, and the payload buffer has the same margin. The command table has one entry for each put number.

The track budgets of the strips and the central channel are derived under Floorplan.

Cells and flops
~~~~~~~~~~~~~~~

The first estimates were 26,000 cells for a slice and 14,000 for the top's own logic, about 222,000 in all. Counted unit by unit at ``STREAMS`` = 64, the flops come out higher:

.. list-table:: Flops by unit (estimate)
   :header-rows: 1

   * - Unit
     - Slice
     - Unit
     - Top
   * - stream contexts, 64 x 104
     - 6,660
     - payload buffer, 32 x 257
     - 8,220
   * - reorder tags, 128 x 24
     - 3,070
     - command table, 32 x 82
     - 2,620
   * - input register and FIFO, 9 x 133
     - 1,200
     - ingress skid buffers, steering, counters
     - 1,140
   * - put-order, immediate and ready queues
     - 1,500
     - payload bus registers
     - 1,030
   * - header pipeline S0 to S5
     - 900
     - merge lane and select point registers
     - 2,840
   * - SRAM input registers
     - 540
     - egress rotator, host port skids, ring beats, counter queue
     - 2,900
   * - drain, coalescer, output registers
     - 1,000
     - control, TAP, BIST controller
     - 800
   * - configuration, sweep, BIST collar
     - 500
     -
     -
   * - total
     - about 15,400
     - total
     - about 19,600

At about 1.3 combinational cells per flop the slice comes to about 35,000 cells and the top to about 45,000. The slice's standard cells would then need about 7,300 um2, and at 52% its core would grow to about 19,300 um2 (about 139 by 139 um) and the die in proportion. ``STREAMS`` is the first lever: each stream costs about 42 um2 of cells, 81 um2 of core at 52%, and 32 streams bring the core to about 16,700 um2. The first synthesis gives the counts that replace these estimates, and the outline, the die and ``STREAMS`` are then set from them.

Vt mix
~~~~~~

Synthesis maps to LVT cells, and timing repair may use SLVT where a path needs it, mainly the S2 compare and way select and the drain loop. SLVT must stay at or below 32% of cells at each level. The share has not been measured yet.
