Interface
=========

The matcher is seen through its network receive port, three host write ports, an AXI4-Lite control port and a 1149.1 test access port. This document gives every port, register and data layout that a user or a testbench needs. Cycle counts are in periods of `clk` unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 941.1 ps (1.0625 GHz). Every port below except AXI4-Lite and the TAP is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, asserted asynchronously.
   * - ``ctl_phase``
     - out
     - High in the `clk` cycle that ends on a rising edge of the control clock, and high while both resets hold the divider stopped. The AXI4-Lite master uses it to align its own divided clock.
   * - ``tck``, ``trst_n``
     - in
     - Test clock (20 ns, asynchronous) and test reset, active low.

The control clock is `clk` divided by two inside the block. The divider stops only while both ``rst_n`` and ``ctl_rst_n`` are low. Its rising edge coincides with the rising edge of `clk` that ends a cycle in which ``ctl_phase`` is high. AXI4-Lite signals are sampled and launched on those edges only, so the master sees a 1882.2 ps clock.

The core and control resets are each released through a synchronizer in their own domain and then pass two further flops without reset before they reach any logic. Assertion therefore takes effect two to four cycles after the pin falls, and release four to five cycles after it rises. The control reset passes a synchronizer on `clk` first, so its release takes up to eight control-clock cycles. A pulse of either must last at least four cycles of its domain. ``trst_n`` acts on the TAP at once, also while ``tck`` is stopped, and ``tms`` must be high while it rises.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every core register: ingress, egress, merge, slices (reorder tags, stream state, contexts) and the BIST controller. Puts in flight are lost and are not notified. Then each slice clears all 256 match sets and 256 window descriptors, one per cycle. ``RESULT0`` to ``RESULT3`` are cleared as well. ``net_hdr_ready``, ``net_pld_ready``, ``axil_awready``, ``axil_wready`` and ``axil_arready`` stay low from assertion until the sweep ends (270 cycles after release at most). The AXI4-Lite readies rise at the first control-clock edge at which ``net_hdr_ready`` rises or is already high; when BIST mode holds ``net_hdr_ready`` low after the sweep, they rise at the control-clock edge at which it would otherwise have risen. Host ports drop valid in the first cycle of reset and do not raise it again until traffic comes. A configuration command in progress may be carried out after the sweep or lost, and STATUS bit 4 falls either way. With enable still set in ``BIST_CTRL``, the block enters BIST mode again after the sweep, and whether a run then starts without a new start is not specified.
   * - ``ctl_rst_n``
     - Returns the control registers and the AXI4-Lite slave to reset values. The AXI4-Lite readies, ``axil_bvalid`` and ``axil_rvalid`` are low from assertion until the control registers leave reset, also at power-on while the control clock is still stopped. An AXI4-Lite transfer in progress is lost without response. A configuration command already passed to the core completes. Traffic continues.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset with IDCODE selected, clears the BIST control register and so aborts a running BIST (see Memory BIST). Test-Logic-Reset reached through ``tms`` does the same. Traffic is not affected otherwise.

After a core reset the sender must discard every put begun before it. The first header and the first flit accepted afterwards belong to the same new put. A flit is never accepted ahead of its header: ``net_pld_ready`` is high in a cycle only when accepted headers still owe flits after the edge that starts it, so a put's first flit is accepted one cycle after its header at the earliest.

In the first cycle after a reset ends (its ready is high again), a transfer on that port is accepted as in normal operation.

Port timing
~~~~~~~~~~~

Each budget is the time that the neighbouring block takes outside this one, counted from the mean clock arrival at the port registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``net_*``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``host_dep_*``, ``host_ring_*``, ``host_cnt_*``, ``ctl_phase``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``axil_*``
     - control clock, ``clk`` in shift and capture
     - 750 ps, 470 ps on ``clk``
     - 750 ps, 470 ps on ``clk``
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 470 ps
     - 470 ps

``test_mode`` and ``scan_en`` are static in each mode. The three resets are asynchronous.

Network receive port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``net_hdr_valid``, ``net_hdr_ready``
     - in, out
     - Header handshake. A header is accepted on a rising edge at which both are high.
   * - ``net_hdr_data[127:0]``
     - in
     - Notified-put header (layout below).
   * - ``net_pld_valid``, ``net_pld_ready``
     - in, out
     - Payload flit handshake.
   * - ``net_pld_data[255:0]``
     - in
     - One 32-byte payload flit. Byte ``i`` is bits ``8i+7:8i``.
   * - ``net_pld_last``
     - in
     - Marks the last flit of a put.

Valid must stay high, with its data unchanged, until accepted. Both readies leave a flop, and the block registers every input, so the network block may treat each channel as a two-entry skid buffer.

A put of length L bytes carries ceil(L/32) flits. Flit k holds payload bytes 32k to 32k+31, and bytes past L in the last flit are ignored. A put of length 0 carries no flit and writes only its notification. Flits of one put follow those of the put before it, whatever the order of headers and flits on the two channels. The block counts flits from the length. A flit whose ``net_pld_last`` differs from that count increments ``FRAMING_ERRORS`` and is otherwise treated as the count says. At most 8 accepted headers owe flits: ``net_hdr_ready`` is low in a cycle that follows one in which 7 or more were owed.

The block sustains one header and one flit per cycle when every put is 32-byte aligned at the host (see Deposit writes). The testbench's workload run at commit 47c9f57 measures 34.0 GB/s of payload and 1062.6 M headers/s.

.. list-table:: Header layout
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - window
     - Window number, 0 to 2047.
   * - 26:11
     - tag
     - Match tag.
   * - 42:27
     - sequence
     - Sequence number in the matched stream, modulo 2^16.
   * - 74:43
     - offset
     - Byte offset in the window.
   * - 90:75
     - length
     - Payload length in bytes, 0 to 65535.
   * - 106:91
     - source
     - Source identifier, carried to the record.
   * - 127:107
     - user
     - User data and flags, carried to the record unchanged.

Steering
~~~~~~~~

A window belongs to slice ``window[2:0] ^ window[5:3] ^ window[8:6] ^ {1'b0, window[10:9]}``, and is entry ``window[10:3]`` (the window index) of that slice's descriptor table. Streams are numbered inside their slice, 0 to ``STREAMS``-1 (``STREAMS`` is 32).

Matching
~~~~~~~~

The slice looks up set ``window_index ^ tag[7:0] ^ tag[15:8]`` in its four-way match table. A way hits when its entry is valid, has correct parity, and holds the header's window index and tag. The lowest hitting way gives the stream. With no hit the put goes to the window's anonymous stream, named in its descriptor, and its record carries the anonymous flag. An entry with a parity error never hits, and a parity error in any way of the set, valid or not, sets the parity flag of the record.

Deposit writes
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``host_dep_valid``, ``host_dep_ready``
     - out, in
     - Beat handshake. A beat counts as written when accepted.
   * - ``host_dep_addr[63:0]``
     - out
     - Byte address of the beat, a multiple of 32.
   * - ``host_dep_data[255:0]``
     - out
     - Data, byte ``i`` at address ``host_dep_addr + i``.
   * - ``host_dep_strb[31:0]``
     - out
     - Byte enables.

A put with window base B and offset O starts at byte address A = B + O. It is written as beats to the 32-byte lines from ``A & ~31`` to ``(A + L - 1) & ~31``, in ascending order, with the strobe of each byte set exactly where the byte lies in [A, A+L). Host byte ``a`` receives payload byte ``a - A``. A put of N flits therefore takes N beats when A is a multiple of 32 and N+1 beats when its payload crosses N+1 lines, so an unaligned stream of N-flit puts runs at N/(N+1) flits per cycle. Puts are deposited in the order in which their headers were accepted, across all slices.

A put is dropped, with its flits read and discarded and no beat written, when its window is disabled or when O + L exceeds the window size. Its record is still written, with the disabled or bounds flag, or both when the window is disabled and the put also falls outside it. Dropped puts and puts of length 0 complete in put order too.

From a header accepted at edge t, with no other traffic and every ready high, the first beat of its put is valid at edge t+12 on every slice. The limit is t+14 (figure ``deposit_latency_cycles``).

Ring writes and counter atomics
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``host_ring_valid``, ``host_ring_ready``
     - out, in
     - Ring beat handshake.
   * - ``host_ring_addr[63:0]``
     - out
     - Byte address, a multiple of 32.
   * - ``host_ring_data[255:0]``
     - out
     - One or two records. The record at address ``a`` is bits ``128*(a[4])+127 : 128*(a[4])``.
   * - ``host_ring_strb[31:0]``
     - out
     - Byte enables, in 16-byte halves.
   * - ``host_cnt_valid``, ``host_cnt_ready``
     - out, in
     - Counter atomic-add handshake.
   * - ``host_cnt_addr[63:0]``
     - out
     - Byte address of the 64-bit counter, a multiple of 8.
   * - ``host_cnt_data[63:0]``
     - out
     - Value to add, 1 to 4 in bits 2:0.

Every put gives one 16-byte record in the ring of its stream. A stream with ring base R (aligned to its size S) and write index W writes its next record at R + 16 * (W mod S/16) and then increments W. Records are gathered in groups within a 64-byte line. A group is closed when its line is full, when the next record that the slice releases belongs to another stream, or when no record follows in the next cycle. The block writes the group's records as ring beats and then adds their number to the stream's counter at address R + S, the first byte past the ring. Only adjacent records of one 32-byte half-line share a beat, so a beat may carry a single strobed record. The counter add is presented only after every earlier ring beat has been accepted. The host must keep the order in which it accepts beats and adds across the three ports.

A record is written only after the last deposit beat of its put has been accepted. Records of one ordered stream are written in sequence order (see Ordering).

.. list-table:: Record layout (16 bytes)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - sequence, as received
   * - 31:16
     - tag
   * - 42:32
     - window
   * - 49:43
     - flags: 43 anonymous, 44 disabled, 45 bounds, 46 stale, 47 overflow, 48 gap, 49 parity
   * - 56:50
     - stream
   * - 63:57
     - zero
   * - 79:64
     - source
   * - 95:80
     - length
   * - 116:96
     - user
   * - 127:117
     - zero

Ordering
~~~~~~~~

Each stream is ordered or arrival-ordered (its mode bit). An arrival-ordered stream writes its records in the order of their deposits, which is header order. Records with the anonymous flag are written in arrival order whatever their stream's mode, and N does not move, since their sequence numbers belong to the senders' own streams. An ordered stream keeps a next expected sequence N, which advances only when a record is written. A record with sequence q, once deposited, is handled by d = (q - N) mod 2^16:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - d = 0
     - Written next. Records N+1, N+2 and so on follow as they are deposited.
   * - 0 < d < 96, the stream holds fewer waiting records than its limit and the slice fewer than 96
     - Waits for its predecessors.
   * - 96 <= d < 2^15, or the stream holds its limit of waiting records, or the slice holds 96
     - Overflow: the record waits with the overflow flag, and the stream is flushed.
   * - d >= 2^15
     - Stale: written at once with the stale flag. N does not move.

A flushed stream writes its waiting records in sequence order, stepping over one missing sequence number per cycle, until N passes the furthest record that was waiting when the flush began. An overflow during the flush moves that end further, and records deposited beyond the end wait as usual. The first record written after one or more missing numbers carries the gap flag. A record far ahead therefore costs its slice one release cycle for each number stepped over. A skip command flushes the records below its target in the same way. Records at or beyond the target keep waiting, and N becomes the target when it lies ahead. A stream write sets the waiting limit at once, flushes every waiting record of the stream, and then loads the new context, so no record is left behind the new N. Records of the stream deposited after the stream write arrives are classified against the new context. The slice's 96 counts every waiting record without the overflow flag.

The tracker searches on the low 8 bits of the sequence. A record 256 or more ahead of N can therefore be found early at an alias of its number, and it is then written with the overflow and gap flags and N continues from the alias. A stream holds one record for each value of the low 8 bits. A record deposited while an earlier record of its stream with the same low 8 bits waits, or is due next, is written at once with the stale flag when it lies less than 96 ahead of N, as a copy behind N is. One 96 or more ahead waits with the overflow flag, so the stream is flushed, and it is written after the earlier record, when N next reaches a number with the same low 8 bits, with the overflow and gap flags. Several such records that wait at once are written one at each such number, in any order among themselves. Records held behind a stalled ring port count as waiting, so under long back-pressure in-order records can take the overflow flag, although their order is kept.

Senders must keep every put of an ordered stream within 96 sequence numbers of the first one not yet delivered (the reorder span). Such senders never meet the alias above. Traffic never overflows when the waiting limits of each slice's streams add up to 96 or less and no stream has more puts sent and not yet notified than its limit and the span allow. A waiting limit of 0 makes every record that arrives ahead of its turn overflow, and a limit above 96 acts as 96.

A slice holds at most 128 records between match and release. When all 128 slots are taken, headers wait in the slice's input FIFO and the receive port is stalled through credits. Because records that wait for a predecessor take at most 96 of the slots, a missing predecessor always finds one.

Stream numbers in match entries and descriptors should be below ``STREAMS``. A record whose stream number is ``STREAMS`` or more is written in arrival order to stream 0's ring, with its own number in the stream field, and stream commands to such a number complete at once and return zeros.

AXI4-Lite control port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``
     - in, out, in
     - Write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - Write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - Write response, always OKAY (0)
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``
     - in, out, in
     - Read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - Read data, always OKAY (0)

Addresses are byte addresses of 32-bit words, and bits 1:0 are ignored. Unmapped addresses read as zero and ignore writes. A write updates only the bytes whose strobe is set. The slave accepts a write address and write data independently and performs the write once it holds both. It answers one transfer at a time. A write goes first, unless the previous transfer was a write and a read is waiting. The readies stay low until the core has opened after a core reset (every slice ready) and while ``ctl_rst_n`` is asserted.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E504D01
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 ready (clearing sweep done and no BIST mode), 1 BIST mode (from the cycle after enable reaches the core, through the drain, until the exit sweep has ended), 2 BIST done, 3 BIST fail, 4 command busy (the command request or its acknowledge is set)
   * - 0x0010 to 0x001C
     - ``ARG0`` to ``ARG3``
     - RW
     - Command arguments, 128 bits, ``ARG0`` lowest
   * - 0x0020
     - ``COMMAND``
     - RW
     - 3:0 opcode, 6:4 slice, 15:8 index, 17:16 way. A write starts the command. Bits 17:0 are stored and read back, bit 7 included, and bits 31:18 read as zero.
   * - 0x0030 to 0x003C
     - ``RESULT0`` to ``RESULT3``
     - RO
     - Data returned by a read command, ``RESULT0`` lowest
   * - 0x0040
     - ``HEADERS``
     - RO
     - Headers accepted since core reset, modulo 2^32
   * - 0x0044
     - ``FRAMING_ERRORS``
     - RO
     - Flits whose last bit disagreed with the length, since core reset
   * - 0x0048
     - ``BIST_RESULT``
     - RO
     - Copy of the TAP's BIST status register

A write to ``ARG0`` to ``ARG3`` or ``COMMAND`` while a command is busy is held until the command finishes, and reads are answered meanwhile. ``STATUS`` bit 4 falls when the command has completed and, for a read, ``RESULT`` holds the data. ``RESULT0`` to ``RESULT3`` are on the core clock, reset by ``rst_n`` and loaded only by the read opcodes. The other registers reset to zero with ``ctl_rst_n``.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Index
     - Arguments or result
   * - 1
     - ``MATCH_WRITE``
     - set, way
     - match entry in bits 32:0 of ``ARG``, with bit 7 forced to zero
   * - 2
     - ``MATCH_READ``
     - set, way
     - match entry in bits 33:0 of ``RESULT``, parity included
   * - 3
     - ``DESC_WRITE``
     - window index
     - descriptor in bits 63:0 of ``ARG``
   * - 4
     - ``DESC_READ``
     - window index
     - descriptor in bits 63:0 of ``RESULT``
   * - 5
     - ``STREAM_WRITE``
     - stream
     - stream context in ``ARG``, applied once the stream's waiting records are written
   * - 6
     - ``STREAM_READ``
     - stream
     - stream context in ``RESULT``, with its state. The read does not wait for the drain, so while the stream is being drained, N and the write index can lag the records already written by a few.
   * - 7
     - ``SKIP``
     - stream
     - target sequence in bits 15:0 of ``ARG``

Opcodes 0 and 8 to 15 do nothing and complete at once without reaching a slice. Stream commands to a stream past the table complete at once as well. Every other command is sent to its slice and answered with four words. A match or descriptor command waits while the clearing sweep runs or BIST mode is on, so one issued in BIST mode is applied after the exit sweep. The slice applies it in one cycle taken from its header pipeline. The slice's first reply word to a match or descriptor read is taken 5 cycles after the last command word, counted between the edges that take them at the slice ports. A ``SKIP`` completes when the drain reaches its target. ``STATUS`` bit 4 falls at most d + 28 cycles after a ``STREAM_WRITE`` is written to ``COMMAND``, where d is the distance from N to the number at which the drain finds the furthest record of the stream that waits when the command arrives. That number is the record's own when it lies less than 256 ahead, else its first alias (see Ordering), and it is 256 further for each earlier waiting record of the stream with the same low 8 bits. Records that arrive later do not extend it. The bound assumes that the ring port and the merge take the slice's records without stalling, and the drain takes up the stream only after the streams queued ahead of it in its slice. A header that reaches the match read in an earlier cycle sees the old entry, and one that reaches it later sees the new one, so a put that arrives as software changes its entry may take either. A stream write or skip to a stream being released takes effect between two records.

.. list-table:: Match entry (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - stream
   * - 7
     - zero, forced by ``MATCH_WRITE``
   * - 23:8
     - tag
   * - 31:24
     - window index
   * - 32
     - valid
   * - 33
     - parity, even over bits 33:0, written by the block

.. list-table:: Window descriptor (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 51:0
     - base address bits 63:12 (a 4 KiB-aligned base)
   * - 55:52
     - size code: the window holds 4096 << code bytes
   * - 56
     - enable
   * - 63:57
     - anonymous stream

.. list-table:: Stream context (128 bits of ``ARG`` and ``RESULT``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - next expected sequence
   * - 31:16
     - ring write index, in records
   * - 83:32
     - ring base address bits 63:12, aligned to the ring size
   * - 87:84
     - ring size code: the ring holds 4096 << code bytes, code 0 to 8
   * - 88
     - mode: 0 ordered, 1 arrival order
   * - 95:89
     - waiting limit, 0 to 127; above 96 it acts as 96 and reads back as written
   * - 102:96
     - waiting records (read only)
   * - 103
     - flushing (read only)

Memory BIST and the TAP
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - IEEE 1149.1 TAP. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.
   * - ``test_mode``, ``scan_en``
     - in
     - Scan test controls, 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains, described in the specification.

The instruction register is four bits wide and captures 0001. Unused codes select BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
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
     - done (sticky until the next start)
   * - 1
     - fail (sticky until the next start)
   * - 2
     - running
   * - 5:3
     - slice of the first failure (the lowest-numbered one when several fail in the same cycle)
   * - 8:6
     - memory of the first failure: 0 to 3 match ways, 4 descriptors, 5 and 6 reorder buffer low and high
   * - 16:9
     - address of the first failure
   * - 24:17
     - slices with any failure
   * - 31:25
     - zero

Setting enable puts the block in BIST mode, which ``STATUS`` bit 1 shows from the cycle after the enable reaches the core, through the drain, until the exit sweep has ended. The block lowers ``net_hdr_ready`` within 6 cycles of the falling edge of ``tck`` in Update-DR that sets enable, keeps accepting flits until every accepted header has all its flits, then lowers ``net_pld_ready`` and waits until every accepted put has been deposited and notified and the block has been quiet for 16 cycles. Records that still wait for a missing predecessor are discarded. Each update of the register with enable and start both set then starts a run, which applies March C- to all 56 memories at once: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0. Data backgrounds are all zeros and all ones. The reorder buffers take addresses 0 to 127 and skip the rest. A run takes about 2,640 cycles, from the clearing of the fail bits to done. Done and fail are sticky and readable through the TAP and ``BIST_RESULT``. A start during a run takes effect when the run ends: done and fail are then cleared and another whole run follows. Clearing enable, ``trst_n`` or Test-Logic-Reset ends BIST mode and aborts a run in progress, which then leaves done clear, also in its last 32 cycles. Once enable has been set, clearing it, even during the drain, ends with the sweep and discards the waiting records. The block then clears the match and descriptor tables and the reorder tags in a 256-cycle sweep, and raises the receive readies. Stream contexts are kept, with their waiting counts and flush state cleared.

A start issued during traffic takes effect when the block has drained as above. Match and descriptor contents do not survive BIST, so software rewrites them afterwards.
