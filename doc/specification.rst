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

The divider flop and its bypass multiplexer sit in one wrapper next to the clock entry. The divider is held in reset only while both the core and the control reset are low, so a core reset alone does not stop the control clock and the divider still starts from a known phase after power-on. With ``test_mode`` high the multiplexer selects ``clk``, so in scan shift and at-speed capture the control registers run on ``clk`` and must close at 941.1 ps. ``ctl_clk`` is synchronous to ``clk`` and every transfer between the two domains is timed, not synchronized. At a common edge a register of either domain takes the value that the other domain's register held before that edge. Zero-delay simulation keeps this order because the divider flop is written with a blocking assignment in the RTL, and because sign-off's netlist simulation gives every flop 10 ps to its output and the divider flop 1 ps. A control-domain level is seen for two core cycles and a one-cycle core pulse can fall between two control edges, so no pulse crosses. The command request and acknowledge are levels in a four-phase handshake, and the core presents its status, counters and results as registers that the control domain samples. The block drives ``ctl_phase``, a registered copy of the phase, so that the AXI4-Lite master can align its own divided clock.

The ``tck`` domain holds only the TAP. Its instruction register, BIST control register and start toggle are loaded on the falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 requires, so their paths to and from the registers of the rising edge have half a ``tck`` period. The BIST enable bit and a start toggle, which flips at every update of the BIST control register with enable and start set, cross into ``clk`` through two-flop synchronizers. Each path is bounded to one core period, so with clock skew and a cycle of metastability the toggle can reach the controller up to three cycles ahead of the enable of its update. The controller takes the toggle's change two cycles late and tolerates it one cycle ahead, so the run starts for every skew within that bound. ``trst_n`` clears enable and the toggle at once, so after an odd number of starts the toggle changes as well. That change starts no run for a skew of up to three cycles either way, because the controller sees the enable low no later than the change and drops a waiting start as it leaves BIST mode. The 25 bits of BIST status cross to ``tck`` through a two-flop synchronizer from a register on ``clk``. Its done bit rises one cycle after the other fields have settled and falls before they change, so a capture that sees done also sees the final result. The fields pass one register on their way into the word, since they select among the slice-side failure registers across the die, and the word's done bit is set three cycles after the controller's done, one cycle after the word has taken the final fields from that register.

The core and control resets (``rst_n``, ``ctl_rst_n``) are each asserted asynchronously on a two-stage synchronizer in their own domain and released through it. Two flops without reset follow each synchronizer, and all other logic uses their output as a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Assertion therefore reaches the logic two to four cycles after the pin falls and release four to five cycles after it rises, and both travel on timed paths in every mode. The TAP is not scanned, so ``trst_n`` clears its registers asynchronously and holds it in Test-Logic-Reset whether ``tck`` runs or not. Its release is not synchronized. ``tms`` is high while ``trst_n`` rises, so every TAP register takes its reset value again at the next ``tck`` edge. The core synchronizer's last stage has six copies that take the same value in the same cycle, one each for the ingress, the merge, the egress, the configuration sequencer, the BIST controller and the slices' reset flops, so that each sits among its own loads: from one flop to all of them, the paths crossed the die in one cycle. The core reset is registered once more at the top for each slice and again at the slice input. The control reset first passes a synchronizer on ``clk``, which runs while the divider is stopped, and then the one on the control clock, so its release takes up to eight control-clock cycles. At power-on the control clock is stopped while both resets are low, so the control registers keep their power-up values until it starts. The AXI4-Lite handshake outputs (``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``) and the command request to the core are therefore gated by a four-flop chain on the control clock, cleared asynchronously by the control reset request. It opens at the control edge at which the control registers leave reset, after they have taken it on the two edges before.

A reset of one domain alone acts as follows (Interface, Clocks and resets, gives the exact outcome at the ports):

* ``rst_n`` clears every core register, including the BIST controller, and loses the puts in flight without notifying them. Each slice then sweeps its 256 match sets and 256 descriptors, one entry a cycle, and clears its reorder tags. The receive readies and the AXI4-Lite address and data readies stay low from assertion until the sweep has ended, because the commands started through AXI4-Lite are applied by the slices.
* ``ctl_rst_n`` returns the control registers and the AXI4-Lite slave to their reset values while traffic continues, and the AXI4-Lite readies stay low while it is asserted. A configuration command already passed to the core completes.
* ``trst_n`` returns the TAP to Test-Logic-Reset and clears the BIST control register, as does Test-Logic-Reset reached through ``tms``. In BIST mode this ends the mode, aborts a run in progress and starts the clearing sweep. Outside it, traffic is not affected.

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

The ingress sits at the west end. Both receive channels enter through registered skid buffers, since each ready must leave a flop to meet the 420 ps input budget. In the first cycle after acceptance the ingress computes the slice, ``window[2:0] ^ window[5:3] ^ window[8:6] ^ {1'b0, window[10:9]}``, takes the next of 24 put numbers (0 to 23, carried in 5 bits) in arrival order, takes one credit of that slice and loads the launch register. In the second it drives the header with its put number onto the header bus of the slice's row. A header whose slice has no credit, or that finds no free put number, waits at the head of the ingress and holds every header behind it, because put numbers follow arrival order.

Each slice has an 8-entry input FIFO, and a credit counter for each slice at the ingress keeps it from overflowing. A slice returns one ``hdr_credit`` pulse for each header it pops. Put numbers return from the egress in order, one for each put whose deposit is complete, so the ingress keeps them as a simple count of numbers in flight.

The ingress counts flits from each header's length, ceil(L/32), and never accepts a flit ahead of its header. The flit counts of the headers that still owe flits wait in an 8-entry queue at the port, and ``net_hdr_ready`` is registered from the count of the cycle before: it is low in a cycle that follows one in which 7 or more headers were owed flits, so the queue holds an eighth header accepted in that cycle. ``net_pld_ready`` is set for a cycle only when flits are still owed after the edge that starts it, so the first flit of a put is accepted one cycle after its header at the earliest. The ingress computes each flit's last bit from that count and sends it with the flit. A flit whose ``net_pld_last`` disagrees increments ``FRAMING_ERRORS`` and is otherwise handled by the count. ``HEADERS`` and ``FRAMING_ERRORS`` count at the port. A put of length 0 owes no flit. Flits go east on the payload bus in the south strip under credits from the 16-flit payload buffer, and a flit without a credit waits in the port register.

When BIST mode is entered the ingress lowers ``net_hdr_ready`` first and keeps accepting the flits that accepted headers still owe. Only when no flit is owed does it lower ``net_pld_ready``. Lowering both at once would leave a put without its payload and the drain would never finish.

Header and payload buses
~~~~~~~~~~~~~~~~~~~~~~~~

There are two header buses, one in the north strip for slices 0 to 3 and one in the south strip for slices 4 to 7, each with its own launch register at the ingress. Each carries the header, its put number and a valid for each slice of its row, and reaches the outer edge of the slices in columns 0 and 1 one cycle after launch. Half way along its strip each bus has a spare register, and the slices in columns 2 and 3 take the header from it, two cycles after launch, so that no hop crosses more than two columns. The credit pulses return beside them. The payload bus runs east in the south strip with 256 data bits, the last bit and a valid, registered twice between the ingress and the payload buffer. The payload credits return through two registers on the same path.

Egress
~~~~~~

The egress fills the east end. Its payload buffer holds 16 flits with their last bits, and its command table holds one deposit command for each of the 24 put numbers, written in any order by the merge, with the number of the slice that sent it. The deposit engine takes put numbers in order. For each it waits until the command is present, then takes that put's flits, passes them through the byte rotator and drives ``host_dep_*``. The buffer is read one cycle ahead of the rotator into a prefetch register, so the buffer read and the rotator never share a cycle. The first beat covers the line of the start address A, the strobes are cut at A and at the last byte given by the command, and a put whose payload crosses one line more than it has flits takes one extra beat, which the rotator fills from the flit it holds. A drop command reads and discards its flits and writes no beat. A dropped put of length above 0 carries a non-zero beat count, so the egress discards its flits through the last one. A command with a beat count of 0 writes nothing.

When the last beat of a put has been accepted, the engine pulses the ``done`` line of the put's slice and returns the put number to the ingress. Puts of length 0 and dropped puts complete in put order as well, once every earlier put's last beat has been accepted, and at most one put completes in a cycle. A slice receives its done pulses in its own put order, because the put order of one slice is a subsequence of the arrival order.

Record pieces from the merge are packed into 256-bit ring beats. Only adjacent pieces of one 32-byte half-line merge into one beat. A half-filled beat goes out when the next piece is of another half-line or when no piece comes in the next cycle, with only one 16-byte half strobed. A piece whose counter field is not zero closes its line, and the egress queues a counter add of that value (1 to 4, in ``host_cnt_data[2:0]``) in a 4-entry queue. The counter lies at R + S, which is (line address OR (S - 1)) + 1 because the ring base is aligned to its size. A counter add waits until every earlier ring beat has been accepted.

Merge
~~~~~

The merge is one lane along the central channel. Each cycle it can carry one deposit command (87 bits and the 3-bit number of its slice) and one record piece, each with its own valid, about 270 wires in all. Record bits 127:117 and 63:57 are always zero, so they are dropped at the select points and the lane carries 177-bit record pieces. Under every column a select point sits directly below that column's merge pins and passes either the lane from the west or one of the column's two slices. So no section of the channel ever carries more than one lane. The lane is registered after column 1 and again after column 3, at the west side of the egress. The command lane never stalls there, because the command table has an entry for every put number, and only the record lane has a ready.

The merge token is an 8-bit one-hot ring that moves on by one slice every cycle. At each select point the slice holding the token goes first, then the west lane, then the north slice, then the south slice. Each slice's own order is kept.

Each slice shows its oldest command and its oldest record piece from flops, and a select point takes the one that it passes in the same cycle (Slice boundary). A select point's take for a slice depends on the valids of its own column and on a grant from the next select point to the east, which is high when that point's output may move and neither of its slices holds the token. The grant does not wait for the lane's valid, so the loop from a slice's valid to its ready runs through one column section and back at most. The select cells take about 15% of each channel section, and the channel holds no other storage of the slices' items.

Control and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the registers sit in the north strip on ``ctl_clk``. The slave handles one transfer at a time. A write goes first, unless the previous transfer was a write and a read is waiting. Its readies stay low until the core has opened after reset (every slice ready) and while the control reset is asserted.

A write to ``COMMAND`` raises a request level, which the command sequencer on ``clk`` answers with an acknowledge level, in a four-phase handshake. ``STATUS`` bit 4 is the request OR the acknowledge, and writes to ``ARG0`` to ``ARG3`` and ``COMMAND`` are held while it is set. Opcodes 0 and 8 to 15 complete at once without reaching a slice. For the others the sequencer sends a configuration message to the target slice on the configuration bus, which runs on ``clk`` in both strips: the low 18 bits of ``COMMAND`` and then ``ARG0`` to ``ARG3`` in five consecutive cycles. Every command sent to a slice gets four reply words in consecutive cycles. The word is selected into one register before the slice-side copies load it, and the reply words are gathered from the slice-side reply registers into one register before the sequencer takes them, so that neither path crosses the die and passes logic in the same cycle. The ``RESULT`` registers are on ``clk``, reset by the core reset, and loaded from the reply words only for the read opcodes, before ``STATUS`` bit 4 falls. One command is outstanding at a time.

While BIST mode is on, from the cycle after the enable reaches the controller until the exit sweep has ended, the top holds a match or descriptor command ahead of the command sequencer, so the command reaches its slice after that sweep. In the slice such a command takes one S0 cycle from the header pipeline, and waits while the clearing sweep runs or ``bist_en`` is high. The first reply word of a read is taken 5 cycles after the last command word, counted between the edges that take them at the slice ports. Stream commands go to the reorder tracker. A skip reports done when the drain reaches its target, and a stream write three stall cycles after its flush ends. A stream command to a stream number of ``STREAMS`` or more completes at once in the slice.

TAP and BIST controller
~~~~~~~~~~~~~~~~~~~~~~~

The TAP runs on ``tck`` and holds the instruction register, IDCODE, BYPASS, the 2-bit BIST control register and the 32-bit BIST status register (Interface, Memory BIST and the TAP). The BIST controller runs on ``clk`` at the top. When the enable is set it holds the ingress and waits until the block has been quiet for 16 consecutive cycles: the ingress drained, every put number returned, the merge and egress empty and every slice idle. It then raises ``bist_en``, with which the collars own the memory ports. Each update of the BIST control register with enable and start set starts a run. The controller clears the fail bits, waits 32 cycles, steps through March C- and broadcasts one operation a cycle (write or read, data background, address) to all eight slices over a pipelined bus of equal latency to every slice. It sets done 32 cycles after the last operation, so that the last compares have come back, and stays in BIST mode. It collects each slice's sticky fail bits and first failure, and when several slices report their first failure in the same cycle, the lowest-numbered slice is captured. Leaving BIST mode, after a run or during one, starts the clearing sweep in every slice, and the receive readies rise only when every slice is ready again.

Slice boundary
--------------

Every slice input goes straight into a flop and every slice output leaves a flop, except the clock, ``test_mode``, ``scan_en`` and the scan chains. The top registers both sides of each crossing but the merge's, so such a port has half a period (470.55 ps) on each side. The merge's ports are a valid/ready handshake in which ``cmd_ready`` and ``rec_ready`` may depend on ``cmd_valid`` and ``rec_valid`` within the cycle: an item is taken at an edge where its valid and ready are both high. The slice keeps 200 ps for ``cmd_valid`` and ``rec_valid``, which leave flops, and 300 ps for ``cmd_ready`` and ``rec_ready``, which select the command register's next value and move the queues' pointers, so the top's selects and wires have 441 ps of the loop. The data are not part of the loop. The slice keeps 350 ps for ``cmd_data`` and ``rec_data``, since ``rec_data`` passes the record queue's read select, and the top has the rest for two select points and the lane up to its register.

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
     - One-cycle pulse that starts the clearing sweep of match and descriptor tables and reorder tags, and restarts a sweep already running
   * - ``ready``
     - out
     - High when no clearing sweep runs; the sweep also starts by itself after reset
   * - ``idle``
     - out
     - High when the input FIFO, the pipeline, the done stages, the release path and the coalescer are empty, no stream flushes, and no configuration command is in progress. Records that wait for a missing predecessor or for their done pulse do not hold it low, because the BIST controller's wait for every put number covers the done pulses still to come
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
     - counter add: the number of records of the closed group, on its last piece, else 0

The record's bits 127:117 and 63:57 are zero, and the merge drops them at its select points.

Slice
-----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Input FIFO, which passes the input register straight through when it is empty. Parse, reserve a reorder slot, form the match set ``window_index ^ tag[7:0] ^ tag[15:8]`` and the descriptor index ``window_index``, and load them into the SRAM input registers.
   * - S1
     - The four match ways and the descriptor table sample their input registers at the end of the cycle.
   * - S2
     - Read data arrive. The four tag and parity compares, the way select (lowest hitting way) and the stream number finish in this cycle. Beside them the descriptor is registered and offset + length is summed.
   * - S3
     - Deposit address A = base + offset, straight into the command register, with the bounds compare against the sum from S2, the enable check, beat count, byte index of the last byte and record flags.
   * - S4
     - Command register, shown to the merge until it is taken, or the 4-entry command queue while the register is held.
   * - S5
     - Record written into its reserved slot of the reorder buffer and tag array, slot pushed into the put-order FIFO.

The SRAM input registers load at the end of S0 and the macros sample them one edge later, at the end of S1, so S1 is a full cycle of setup for the macros and S2 starts with the read. The pass-through of an empty FIFO keeps the header credit loop at 6 cycles. A header is popped in S0 only when a reorder slot is offered, fewer than 4 headers are between pop and the command register, so at most 5 headers are popped while ``cmd_ready`` stays low, 4 in the queue and 1 in the command register, and no configuration access, sweep or BIST mode holds the memories. From then on it moves one stage a cycle. Back-pressure from the merge and a full reorder buffer therefore hold headers in the input FIFO, and the FIFO's credits hold the ingress. Because the slot is reserved before the command can leave, a record never waits for a slot after its put has started to deposit, and its done pulse always finds it. The front end has 13 clock gates, one for each FIFO and command-queue entry and one for the configuration arguments. The command register holds through a multiplexer instead, because its enable follows ``cmd_ready`` late in the cycle.

A match or descriptor command takes one S0 cycle. A header that reads the match table in an earlier cycle sees the old entry, and one that reads it later sees the new one. A match write forces bit 7 of the entry to zero before the parity is formed. A record takes the parity flag when any way of its set has bad parity, valid or not.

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

Each macro sits behind its wrapper (``npm_ram_256x34``, ``npm_ram_256x64``, ``npm_rf_128x64``). Every macro input is driven straight from a register. The BIST multiplexer selects that register's next value, so no multiplexer sits between the register and the macro pin on the tight S2 path. Read data go straight to the compare logic and are also tapped by the BIST comparator. The clearing sweep writes an invalid entry to all four ways of each match set and a disabled descriptor to each window index, one address a cycle for 256 cycles, and clears the reorder tags. ``ready`` is low while it runs, and a ``clear`` pulse during a sweep starts it again from address 0.

Reorder tracker
~~~~~~~~~~~~~~~

Every record takes a slot, because it must wait for its done pulse whatever its order. A tag array of 128 entries in flops holds the stream, the low 8 bits of the sequence and the deposited, waiting, overflow and parked bits of each slot, and the record itself sits at the slot's address in the reorder buffer. A 32-entry FIFO of slot numbers in the slice's own put order turns each done pulse into the deposited bit of the slot at its head. Free slots are withheld, so that headers stall in the input FIFO, while the put-order FIFO or the immediate queue could overflow.

The done path has three stages: a register for the popped slot, the distance against the live key, and the class applied. The record is classified against its stream's next expected sequence N, with d = (q - N) mod 2^16:

* A record of an arrival-mode stream, or a stale one (d >= 2^15, stale flag), goes to the immediate queue.
* With d = 0 the stream joins the ready queue, unless it is already queued or being drained.
* With 0 < d < 96, the stream under its waiting limit and the slice under 96 waiting records, the record waits and is counted.
* With d >= 96 below the stale range, or with the stream at its limit or the slice at 96 waiting records, the record takes the overflow flag and the stream starts a flush.

The slice cap counts every waiting record without the overflow flag, whatever its stream's flush state. It is the 128 slots less the 32 records that the put-order FIFO and the slots reserved ahead of it can hold. Without it, waiting records of several streams could take every slot, and the missing predecessors they wait for would then find no slot in S0, which stalls the whole ingress for good. Records held behind a stalled ring port count as waiting as well, so under long back-pressure in-order records can take the overflow flag although their order is kept (Design review, R24).

N advances only when a record is written. The compare uses the drain's live key, and the drain's write-back of N to the stream context is bypassed into it, so a done pulse that lands while the drain moves off a stream still finds the right N. This closes the lost wake-up at the end of a chain.

Drain
~~~~~

The drain holds the current stream with N and N+1 in registers. For every key that the next cycle can search, the current stream at N and at N+1 and the ready-queue head's stream at N and at N+1, a per-slot compare vector is built a cycle ahead and held in registers. The drain loop is therefore the vectors ANDed with the deposited bits, a 128-input OR and the select. The slot encode, the reorder-buffer read address, the tag clear and the context write-back follow one cycle later. This loop releases one record a cycle while any record is ready.

A release is taken in this order: a hit of the current stream, then the head of the immediate queue, then the ready-queue head, whose key was searched in the same cycle, so the end of a chain costs no cycle. A stream leaves the drain when its key misses, and it rejoins the ready queue at the tail when a later done pulse makes it ready, so ready streams are served in turn. The ready queue has three registered head entries in front of its FIFO, and a woken stream can be popped three cycles after its done pulse. N is written back to the stored context one cycle after the stream leaves the drain.

The immediate queue holds slot numbers in done order and has 8 entries. Its records are written whenever the current stream's key misses.

Tag keys are the low 8 bits of the sequence. A record 256 or more ahead of N can therefore be found at an alias of its number. It then leaves early with the overflow and gap flags, and N continues from the alias. This cannot happen to senders that keep the reorder span.

Only one slot of each stream and key is searchable, so that a hit names one record and its flags. Done stage one compares the record's key with every slot, through a vector built in the register stage ahead of it, and finds whether a slot that stays searchable after the cycle holds the key. A slot in release stage one, or one released or turning stale in that cycle, does not hold it, and a parked slot given the key in that cycle does. A record less than 96 ahead whose key is held is a copy and goes to the immediate queue with the stale flag. A record 96 or more ahead is parked: it waits with the overflow flag and belongs to the flush, but it is not searchable. One cycle after the holder is released, the lowest parked slot of that key becomes searchable, so it is found when N next reaches a number with the same low 8 bits.

When an overflow starts or extends a flush, or a stream write arrives, every waiting record of the stream is marked. The drain then steps N over one missing number in each cycle in which the stream's key misses and marked records remain, which is the same as running to the furthest waiting record. The next record written carries the gap flag. Normal ordering resumes from the N reached, and records deposited beyond the end wait as usual. A skip command marks no record. It steps while records of the stream wait until the drain reaches its target, so it flushes the records below the target, and records at or beyond the target keep waiting. N becomes the target when it lies ahead. A stream write steps while any record of the stream waits. A record of its stream that reaches done stage one after it arrives stays there, holding the records behind it, until the new context is loaded, so the flush ends with the records that waited when the command arrived. A stream write or skip that arrives while its stream is being drained waits until the stream leaves the drain, so it takes effect between two records.

Streams
~~~~~~~

``STREAMS`` is 32, set from the first synthesis (Runs, first synthesis), where 64 streams gave a slice of about 67,000 cells. Each stream context holds the next expected sequence, ring write index, ring base, ring size code, mode and waiting limit in flops behind four clock gates, and the tracker keeps the waiting count and flushing bit beside it (Interface, stream context). A record whose stream number is ``STREAMS`` or more is written in arrival order to stream 0's ring.

Coalescer and counter updater
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coalescer groups the records released in consecutive cycles into 64-byte ring lines. A record goes to ring address R + 16 * (W mod S/16), and W is incremented. A group is closed when its line is full, when the next record belongs to another stream, or when no record follows in the next cycle. Each record leaves as one record piece (record, its address bits 63:4 and the ring size code), and the counter updater puts the number of records of the group in the counter field of the last piece. The pieces wait in a 4-entry output queue, and the drain stalls when that queue is full. ``idle`` is high only when the coalescer is empty.

BIST collar
~~~~~~~~~~~

Each slice's collar owns the seven memory ports while ``bist_en`` is high. It applies every broadcast operation to all seven memories, and the reorder-buffer halves ignore addresses from 128 up. It compares read data with the expected background, keeps a sticky fail bit for each memory, and captures the memory and address of the slice's first failure, the lowest-numbered memory when several fail in the same cycle. An operation presented to the memory wrappers in cycle k gives its error in cycle k+3. ``bist_clear`` clears the fail bits and the capture at the start of a run, and wins over an error in the same cycle.

Ordering models
---------------

The ordering rules are model-checked in Murphi (``make model``) at sizes scaled down to the point where requests still collide. The pipeline model follows one slice's reorder tracker cycle by cycle with 2 streams, 4 slots, 2 puts in flight and sequence numbers modulo 8, so the reorder span of 96 becomes 3 and the stale boundary becomes 4. It holds the tag array, the put-order FIFO, the immediate and ready queues, the drain's live key and its registered write-back, S4 and S5 of the header pipeline, and configuration writes and skips. It leaves out payload, addresses, the match, the coalescer and the host ports, which it reduces to checks on each released record. Its tags hold the whole sequence number, so copies of a number and records that share the low 8 bits of their numbers are left to the testbench. It checks that every slot has one owner, that records of an ordered stream leave in order with the right flags, that no wake-up is lost, and that with traffic stopped every record whose predecessors have left can still leave. A switch restores the done compare against the stored N only, which is the design before the lost wake-up was found.

Decisions taken in writing the model are part of this specification: on a miss the drain serves the immediate queue before the ready-queue head, a flush steps over one missing number a cycle, a skip or stream write pending on a flushing stream is applied when the flush ends, and a header offered to a stalled S4 stays in the input FIFO. Each counterexample found becomes a run of the testbench.

Test structures
---------------

The block has full scan with 16 chains at the top. Top chain i runs through segment i of the top's own flops and then through chain i of each slice in placement order (slices 0 to 3, then 7 to 4). At each level the flops are cut by placement into 16 sectors of equal flop count, one for each chain. A lockup latch sits at each slice's scan input and wherever a top segment changes from the control clock to ``clk``, since the control-clock flops come first in each top segment. At the top each slice scan input is the AND of its chain and ``scan_en``, so that the slices' scan inputs stay low unless the chains shift, as the RTL ties them. The TAP, the synchronizers, the reset synchronizers and the clock divider's two flops are not scanned. The divider flop is clocked from the clock port ahead of the tree, and ``test_mode`` bypasses its output. Every clock gate takes ``scan_en`` on its test enable. Test gives the chains, the BIST procedure and the capture mode as the test engineers use them.

Floorplan
---------

Die and strips
~~~~~~~~~~~~~~

The die follows the slice abstract as a 2:1 rectangle, with the network port on the west edge, the host and counter ports on the east edge, and the AXI4-Lite port, the TAP, the scan inputs, ``clk`` and ``rst_n`` on the north edge. Every scan chain leaves through slice 4, the last in its order (Test structures), so the scan outputs sit on the south edge directly under that slice's own. The eight slices stand in two rows of four. Slice s sits in the north row at column s for s < 4 and in the south row at column s - 4 otherwise, with column 0 at the west. The north row is placed R0 and the south row MX, so every slice's outer edge faces a strip and its inner edge faces the central channel.

The height is two slice heights and 72 um, rounded up to whole rows of 0.27 um, and the width is twice the height. The south strip is 30 um, the central channel 12 um, and the north strip takes the rest of the height. The columns start 168.576 um apart, the largest multiple of 0.192 um (the common multiple of the M5 and M7 track pitches) that leaves a channel within the 12 um limit, and the west end is 36.144 um. So the top's M5 and M7 tracks meet the edge pins of every slice alike. With the slice of 156.708 by 155.79 um (Slice outline and macros) the die is 767.34 by 383.67 um, the north strip 30.09 um, the column channels 11.868 um and the east end 68.76 um.

The strips were first 16 and 20 um, the west end 24 um and the column channels 4.15 um, on a die of 719.28 by 359.64 um. The top's cells then took only 22% of its rows, but global routing did not converge, with 93% of its overflow over the slices, where the top has no horizontal layer and only M7 vertically (runs, First pass to GDS). The wider strips carry the east-west buses beside the slices, and the column channels of nearly 12 um give each crossing between the strips and the central channel about 570 tracks on M3 and M5 instead of 200. The top's cells take 12.7% of the rows of the wider floorplan.

The slices use M1 to M6. Over them the top's signals have only M7, which runs north-south, so all east-west signal wiring of the top runs in the strips and the central channel on M2, M4 and M6. The top's clock routes on M5 to M7 like the rest: east-west in the strips and the central channel, north-south in the column channels and the ends (Clock tree). M8 and M9 carry the supply mesh alone.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - north strip
     - 30.09 um
     - control registers, AXI4-Lite slave, TAP, BIST controller, reset synchronizers, clock divider, north header bus, configuration and BIST buses
   * - central channel
     - 12 um
     - merge select points and lane registers, done, ready and idle lines, clock H-tree
   * - south strip
     - 30 um
     - south header bus, payload bus, configuration and BIST buses
   * - west end
     - 36.144 um
     - ingress, network pins
   * - east end
     - 68.76 um
     - egress, host and counter pins
   * - column channels
     - 11.868 um
     - clock trunk between columns 1 and 2, north-south control wires

The west end is set by the turn of the buses into the strips. About 400 wires turn south of the ingress (south header bus, payload bus and their credits), against some 1,300 tracks on M5 and M7 in 36 um. The east end holds the egress with its 16-flit payload buffer and 24-entry command table in flops.

The channel tracks were counted on run top-p2, against the trial abstract, as tracks free after power and nets that cross each section:

.. list-table::
   :header-rows: 1

   * - Section
     - Width
     - Nets crossing
     - Free tracks
   * - central channel
     - 12 um
     - 290 to 458
     - M2 275 of 311, M4 250 of 250, M6 158 of 188
   * - column channels
     - 7.7 um
     - 92 to 169
     - M3 196 to 202 of 214, M5 143 to 148 of 160, M7 102 to 111 of 120

Along the central channel 683 horizontal tracks are free, 408 of them on M4 and M6, against at most 458 crossing nets. One merge lane of about 270 wires fits, with the done, ready and idle lines and the clock. If the merge had one lane for each column, three lanes (about 810 wires) would run side by side beside each select point, which no 12 um channel holds.

Slice outline and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The slice die is 156.708 by 155.79 um, and its core 154.548 by 153.63 um (23,743 um2). The core comes from the run-4 synthesis at 52% utilization, counting cells, taps and macros over the core: 8,540.7 um2 of cells, 946.7 um2 more for the scan flops, 2,764.3 um2 of memories and 88.4 um2 of taps make 12,340.1 um2, which needs 23,731 um2 at 52%. Run slice-p5 placed at 51.9%. The seven macros are four of 8.93 by 42 um, one of 16.72 by 42 um and two of 8.36 by 33.6 um.

Every macro has all its pins on one long side, on M4. The macro plan places them so that every pin edge faces logic:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation, pins facing
   * - match ways 0 and 1
     - west column, stacked against the north corner
     - MY, east
   * - match ways 2 and 3
     - east column, stacked against the north corner
     - R0, west
   * - descriptor table
     - interior, on the north edge
     - R0, west
   * - reorder buffer, low half
     - interior, back to back with the high half in the same 16.72 um column as the descriptor table, 16.2 um above the inner edge
     - R0, west
   * - reorder buffer, high half
     - beside the low half
     - MY, east

The match and descriptor SRAMs thus sit nearer the outer edge, where headers enter, and the reorder buffer nearer the inner edge, where records leave. Each macro has a 3 um halo. The strip along the inner edge holds the record and command output registers. Macros obstruct only M1 to M4, so M5 and M6 pass over them.

.. list-table:: Slice pins (R0)
   :header-rows: 1

   * - Edge
     - Pins
   * - outer (north), west to east
     - configuration (``cfg_*``, ``cfg_rsp_*``), header (``hdr_*``, ``hdr_credit``), then test (``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
   * - inner (south), west to east
     - record group (``rec_*``), ``clk`` at the middle, command group (``rst_n``, ``cmd_*``, ``done``, ``clear``, ``ready``, ``idle``)
   * - supply
     - ``VDD`` and ``VSS`` on the M6 straps

Every signal pin is on M5, on every sixth track, one M5 width wide and 0.4 um deep. The slice keeps a band of that depth along its north and south edges free of its own wires on every layer but for the pins, and the top reaches the pins inside the band on M4 to M6 or on M5 from outside the slice; elsewhere the top keeps M1 to M6 out of the slices. So the band holds the same metal in every view of the slice, and the top can be routed against the views of the slice's clock tree while the slice itself is still being routed. Every slice has its merge pins at the same place on its inner edge, so each select point sits directly below its column's two slices.

Clock and power
---------------

Clock tree
~~~~~~~~~~

``clk`` and ``rst_n`` enter on the north edge at the centre of the column channel between slices 1 and 2, the centre of the slice array. A trunk runs south in that channel to the central channel, where an H-tree starts and reaches each slice's clock pin at the centre of its inner edge. The north and south slices of a column have their clock pins facing each other across the channel, so one branch serves both. The top's own flops in the strips and ends are balanced to the slice flops.

The insertion budget is 250 ps for the top, from the pin to a slice clock pin, and 300 ps inside a slice, against the limit of 595 ps to every flop and SRAM clock pin. The slices' clock pins leave the clock net before the top's tree is built, and the trunk and H-tree are then placed as five buffers from the pin to each slice clock pin, with delay added at the start of whichever branch is early, so that the top's registers are clocked as late as the slices' registers on average. Before that, each clock gate of the top's ``clk`` registers gets delay cells in front of its clock pin until its registers are clocked, on average at SS, within half a delay cell of the mean of all the top's ``clk`` registers; the tree builder balances gated branches against free ones only coarsely (up to 54.7 ps ahead of the mean in run top-r14). Gates over control-clock registers are left to the control clock's own balance. Last, the clock drivers of the top's ``clk`` port registers are balanced on those registers alone, within 15 ps of the mean of the top's ``clk`` registers at SS, a third of the port skew limit: an early gate gets delay cells in front of its clock pin, the early port registers of a leaf buffer get delay cells of their own, and a late gate gives up a delay cell of the gate balance. Both levels miss this budget so far (runs, Second pass): the slice's registers are clocked 331.7 ps after its pin at SS on average, the H-tree reaches the slice pins at 346 ps before balancing, and the tree builder's own tree clocks the top's registers at up to 777 ps (run top-r6), so the block sits about 100 ps over the 595 ps limit. Skew is at most 100 ps over all of them. The top's clock routes on M5 to M7. Over a slice only M7 is free, north-south, and the global router does not route over a slice's interior at all, so a clock net between two pins at the slices' height in two corridors (the column channels and the ends), or between two pins over slice columns in two bands (the strips and the central channel), is routed round the slices. Right after the tree builder, each of its branch buffers with such a driver or load moves into the band or corridor that puts it nearest those pins, and a branch net that still reaches a load more than 150 um away gets a repeater halfway along its path, in a band or a corridor. The moves leave the builder's balance uneven, so after the gate balance every leaf buffer of the top's ``clk`` registers gets delay cells in front until its registers are clocked as late as those of the latest leaf buffer, and the gates are balanced again to the new mean; the tree balance then puts the rest of the delay at the port. The tree stage estimates the clock wires on M7. On the tree of run top-r35, the clock nets alone, globally routed on M5 to M7, clocked the top's ``clk`` registers from 536.8 to 561.3 ps (10th to 90th percentile at SS) against 532.3 to 554.0 ps estimated, and its port registers from 25.4 ps before to 30.2 ps after their mean (runs, Seventeenth pass). The control clock's divider flop and the bypass multiplexer's clock input leave the clock net before the tree is built and are fed from the port itself, so that the control clock starts at the port in test mode as well. A chain of delay cells between the bypass multiplexer and the control tree clocks the control registers as late as the top's ``clk`` registers on average at SS, within the same skew, and under 714 ps. The chain follows the multiplexer, where the control clock is generated, so that every corner times it as its own latency, and it serves the ``clk`` bypass in test mode alike. Ahead of the divider (run top-r7) it balanced the two domains at SS but left the control registers about 130 ps early at FF, where delay cells speed up more than the wired tree, and a two-corner session took the slow corner's latency up to the divider at FF as well and hid the hold misses that followed.

The SRAM clock pins hang on the slice's register tree at a tap about 40 ps ahead of their input registers. The macros' views are typical only, so their 50 ps hold becomes 55 ps with the 10% derate and 63 ps with the 8 ps hold uncertainty. An LVT scan flop at FF gives about 35 ps clock to output at an SRAM pin's load (about 45 ps for RVT), so without the tap every macro input would miss hold by about 28 ps. Run slice-p5, at ideal clocks, misses hold by 16.8 ps at the memory inputs. With the tap, 40 + 35 - 63 leaves 12 ps before on-chip variation on the short, unshared end of the tree, and hold repair at FF adds buffers where needed. The flow takes each memory clock pin off the clock before the tree is built and hangs it on the net two buffers above its nearest leaf whose branch reaches the clock port through buffers alone, so that no memory is clocked through a stream clock gate, behind a buffer of its own beside the pin, since a memory clock pin loads 25 fF at the end of an upper tree net. The same 40 ps go to the read path in S2: read data arrive 218 x 1.1 - 40 = 200 ps after the register clock, and the compare and way select have the rest of the 941.1 ps period less the 28 ps setup uncertainty and the capture flop's setup. The tap uses 40 ps of the 100 ps skew.

The slice's port budgets count from the mean clock arrival of its registers, and its port registers must be clocked within 47.1 ps of that mean at every corner. The tree builder leaves the free registers, most port registers among them, behind the delay buffers that match its gated branches, up to 81.7 ps after the mean at SS in run slice-r12. Each register's clock latency is taken as sign-off takes it for the port budgets: at its active edge, midway between the early and late arrivals. The scan input lockup latches are open while the clock is low, and their falling edge runs about 27 ps behind their rising one. Before timing repair the tree stage therefore takes the port registers, every register reached from a port through buffers or logic, the scan ports included, that are clocked more than 20 ps after the mean at SS off their leaves in groups of at most eight that lie together, each group behind a tap buffer of its own. The taps of a region hang behind a branch buffer on the register tree's root net, and delay cells in front of each tap bring its group within 10 ps of the mean; a register more than 40 ps early gets delay buffers in front of its clock pin. Registers behind a clock gate cannot move above their gate.

Power grid
~~~~~~~~~~

A slice has M1 and M2 rails along its rows and M5 and M6 straps 5.4 um apart, with its supply pins on the M6 straps. Over the two reorder buffer memories, which draw the most power per area, the M5 straps are 1.35 um apart. The top has an M8 and M9 mesh fed from bumps on a 50 um grid at (24.2 + 50i, 24.2 + 50j) um, with ``VDD`` where i + j is even and ``VSS`` elsewhere, 15 by 8 sites on the die derived above, and M7 straps that come down onto the slices' M6 pins and the rails of the top's own rows.

The limit is 3% static drop per rail at 1.25 times the greater of the workload power and the BIST power. Static drop scales with current, so this is 3 / 1.25 = 2.4% at the measured power. The drops of the two levels add, and the share is 1.6% for the top, whose mesh carries the whole block's current from the bumps to the slice pins, and 0.8% for a slice, which carries only its own. The macros draw 4 mW for each 256x34 and 256x64 macro and 5 mW for each 128x64 macro, 30 mW a slice and 240 mW for the block. The logic power comes from the activity of the testbench's workload run, and the drop is analyzed at the greater of that and the BIST run. Neither has been measured yet.

Budgets
-------

Latency
~~~~~~~

A header accepted at edge t, with no other traffic and every ready high, has the first beat of its put valid at edge t+12, two cycles inside the limit of 14. Slices in columns 2 and 3 take one cycle more at the ingress, through the spare register, and skip the lane register after column 1, so they take 12 cycles as well.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Registered at
     - Work
   * - ingress
     - 2
     - t+1, t+2
     - slice, put number and credit into the launch register, then the slice-side header register at the top (columns 2 and 3: the spare register at t+2 and the slice-side register at t+3)
   * - slice
     - 5
     - t+3 to t+7
     - S0 to S4: input register, SRAM input registers, macro sample, match, address into the command register
   * - merge
     - 2
     - t+8, t+9
     - lane registers after column 1 and after column 3
   * - egress
     - 3
     - t+10 to t+12
     - command table, current command in the deposit engine, ``host_dep_*`` output register

The flits of the put are in the payload buffer three cycles after they are accepted and in the prefetch register a cycle later, well before the deposit engine needs them. The spare register on each header bus serves columns 2 and 3, whose path skips a lane register in the merge, so the latency stays 12.

Loops
~~~~~

.. list-table::
   :header-rows: 1

   * - Loop
     - Length
     - Against
   * - header credit to the farthest slice: credit taken, launch, slice-side register, slice input register, pop with ``hdr_credit``, top register, counter update
     - 6 cycles for columns 0 and 1, 7 for columns 2 and 3 through the spare register
     - 8 FIFO entries
   * - put number: taken at the ingress, last beat accepted, return pulse, transport, counter update
     - about 16.5 cycles, measured
     - 24 put numbers
   * - payload credit: flit leaves the port register, buffer, prefetch and consume, credit back at the ingress
     - about 9 cycles, measured
     - 16 flits
   * - reorder slots: records not yet deposited in one slice
     - at most 32
     - 128 slots, so at least 96 hold deposited records

One put per cycle to one slice needs as many FIFO entries as the credit loop is long, and one put per cycle overall needs as many put numbers as the put-number loop is long. The put-number and payload loops were measured with the testbench's workload run. With 10 put numbers it ran at 20.63 GB/s, which puts the put-number loop at about 16.5 cycles. With 8 flits it ran at 30.91 GB/s, which puts the payload loop at about 9 cycles once flits are held at the ingress. The 24 put numbers and 16 flits leave margin for commands that wait at the merge, and with them the workload run measures 34.0 GB/s and 1062.6 M headers/s (testbench at commit 47c9f57). The command table has one entry for each put number.

The track counts of the central channel and the column channels are given under Floorplan.

Cells and flops
~~~~~~~~~~~~~~~

The first estimates were 26,000 cells for a slice and 14,000 for the top's own logic, about 222,000 in all. The first synthesis replaced them (Runs, first synthesis):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
   * - slice, ``STREAMS`` = 64
     - about 67,000
     - 16,566
   * - slice, ``STREAMS`` = 32 (run slice-p7)
     - 58,042
     - 13,331
   * - top's own logic, 24 put numbers and 16 flits (run top-p4)
     - 55,043
     - not counted

Each stream costs about 420 cells, and ``STREAMS`` was set to 32, the accepted value nearest the target. The flops exceed the plan in the tag array with its compare vectors, the queues of the tracker and the stream contexts in the slice, and in the payload buffer and the command table at the top. The merge's slice ports at the top, 3 entries of 87 and of 177 bits for each slice, were taken out after runs top-r10 to top-r14, because the central channel could not hold them beside the lane (runs, Fourth pass and Fifth pass). The block comes out far above 222,000 cells, and this is recorded as open.

Vt mix
~~~~~~

Synthesis maps to LVT cells, and timing repair may use SLVT where a path needs it, mainly the S2 compare and way select and the drain loop. The clock gates (ICGx4) and the clock tree's buffers are SLVT at both levels, which took the slice's mean register clock arrival at SS after its tree from 338.3 to 269.6 ps (runs slice-r12 and slice-r13). SLVT must stay at or below 32% of cells at each level. Run slice-p7 placed the slice at 12.6% SLVT, and run top-p4 the top at 23.3%.
