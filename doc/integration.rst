Integration
===========

The notified-put matcher (``npm``) is a hard block in ASAP7, clocked at 1.0625 GHz. Its die is a 2:1 rectangle derived from the slice outline, 767.34 by 383.67 um with the current slice (Specification, Floorplan). It sits between the network receive block on its west side and the host write block on its east side, and is controlled from the chip's AXI4-Lite interconnect on its north side. Its ports, registers and data layouts are given in Interface, and its floorplan and clocking in the Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Clock
     - External budget
   * - west
     - network receive
     - ``net_hdr_valid``, ``net_hdr_ready``, ``net_hdr_data[127:0]``, ``net_pld_valid``, ``net_pld_ready``, ``net_pld_data[255:0]``, ``net_pld_last``
     - ``clk``
     - 420 ps in and out
   * - east
     - deposit writes
     - ``host_dep_valid``, ``host_dep_ready``, ``host_dep_addr[63:0]``, ``host_dep_data[255:0]``, ``host_dep_strb[31:0]``
     - ``clk``
     - 470 ps in and out
   * - east
     - ring writes
     - ``host_ring_valid``, ``host_ring_ready``, ``host_ring_addr[63:0]``, ``host_ring_data[255:0]``, ``host_ring_strb[31:0]``
     - ``clk``
     - 470 ps in and out
   * - east
     - counter atomics
     - ``host_cnt_valid``, ``host_cnt_ready``, ``host_cnt_addr[63:0]``, ``host_cnt_data[63:0]``
     - ``clk``
     - 470 ps in and out
   * - north
     - control
     - ``axil_*``, ``ctl_phase``, ``ctl_rst_n``
     - control clock, ``clk`` in shift and capture
     - 750 ps in and out, 470 ps on ``clk``
   * - north
     - test
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - ``tck`` for the TAP, ``clk`` for the scan ports
     - 5 ns on ``tck``, 470 ps on ``clk``
   * - south, under slice 4
     - scan outputs
     - ``scan_out[15:0]``
     - ``clk``
     - 470 ps
   * - north, centre
     - clock and reset
     - ``clk``, ``rst_n``
     -
     -

An external budget is the part of the cycle that the neighbouring block uses, measured from the clock edge at its own port register: the 420 ps of a network input are the neighbour's clock to output and wire, and the block keeps the rest of the 941.1 ps. Every input of the block enters a flop and every output leaves one, so each valid/ready channel behaves as a two-entry skid buffer seen from outside. ``ctl_phase`` leaves a flop on ``clk`` and is budgeted like a host output, with 470 ps. The three resets are asserted asynchronously and carry no budget, and ``test_mode`` and ``scan_en`` are static within each mode. The scan ports are timed on ``clk`` with 470 ps in every mode, and the TAP ports against ``tck`` with 5 ns, with ``tdo`` changing on the falling edge. Every input is budgeted as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF.

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are tied low. ``trst_n`` may be held low when the TAP is not used, which keeps the TAP in Test-Logic-Reset and the block out of BIST mode.

Clocks
------

``clk`` (941.1 ps) clocks every port except AXI4-Lite and the TAP. The control clock is ``clk`` divided by two inside the block, and ``ctl_phase`` is high in the ``clk`` cycle that ends on its rising edge. The AXI4-Lite master must run on ``clk`` divided by two and align its divider to ``ctl_phase``, so that it samples and launches on the same ``clk`` edges as the block. The two sides are then synchronous and the port is timed with the 750 ps budget against the 1882.2 ps control period. ``tck`` (at most 50 MHz) is asynchronous to both.

The clock tree of the block reaches every flop and SRAM clock pin at most 595 ps after the ``clk`` pin (714 ps for the flops of the control clock), with skew at most 100 ps. The network and host blocks balance the clocks of their port registers to the same 595 ps, so that the port budgets above hold between ideally clocked registers. The block's measured insertion delay is carried in its Liberty view once the clock tree has been built.

Resets
------

``rst_n`` (core), ``ctl_rst_n`` (control) and ``trst_n`` (TAP) are independent, active low and asserted asynchronously. ``rst_n`` and ``ctl_rst_n`` are each released through a synchronizer in their own domain, so their clocks must run during release, and a pulse must last at least four cycles of its domain, which is eight ``clk`` cycles for ``ctl_rst_n``. ``trst_n`` clears the TAP directly and needs no ``tck`` edge, and ``tms`` must be high while it rises. The control reset passes a synchronizer on ``clk`` first, so its release takes up to eight control-clock cycles. The clock divider stops only while ``rst_n`` and ``ctl_rst_n`` are both low, so a core reset alone leaves the control clock running.

At power-up, all three are held low while ``clk`` starts, and they can then be released in any order. ``tck`` may stay stopped while ``trst_n`` is low. After ``rst_n`` is released, each slice clears its tables, and the receive readies and the AXI4-Lite address and data readies stay low until that sweep has ended (Interface, Clocks and resets, gives the bound). The network and AXI4-Lite masters need no other wait, because the block accepts nothing before it is ready. Software then writes the match entries, descriptors and stream contexts before traffic is sent to a window.

Each reset can also be asserted alone during operation. A core reset loses the puts in flight without notifying them, and the network side must then discard every put begun before the reset, so that the first header and the first flit accepted afterwards belong to the same put. A control reset loses only an AXI4-Lite transfer in progress, and the AXI4-Lite readies stay low while it is asserted. A TAP reset aborts a running BIST and otherwise leaves traffic alone.

Host ordering
-------------

The block orders its host writes by the order in which the host accepts them. A record is presented only after the last deposit beat of its put has been accepted, and a counter add only after every earlier ring beat has been accepted. The host must therefore make transfers accepted on its three ports visible in host memory in the order of acceptance, across the ports: a ring beat must not overtake a deposit beat accepted before it, and a counter add must not overtake a ring beat accepted before it. Transfers accepted in the same cycle never depend on each other. A host that cannot keep this order on its memory path can hold ``host_ring_ready`` or ``host_cnt_ready`` low until its earlier writes are visible.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. It is fed from flip-chip bumps on a 50 um grid over the whole block, at (24.2 + 50i, 24.2 + 50j) um from its lower left corner, with ``VDD`` where i + j is even and ``VSS`` elsewhere, 15 by 8 sites on the current die. The block's pins are the M9 straps of its M8 and M9 mesh under those sites, and it uses M1 to M7 for its signals and its clock, with M8 and M9 for the supply alone, so no chip-level signal crosses it. The block holds its static drop, from the bumps to every cell, to 3% of the supply at 1.25 times its greater power (2.4% at the measured power). Drop ahead of the bumps belongs to the chip's budget.

Hand-off views
--------------

``make handoff`` builds the views of the routed top level into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``npm.gds``
   * - abstract
     - ``npm.lef``
   * - timing model, SS 0.63 V 100 C and FF
     - ``npm_slow.lib``, ``npm_fast.lib``
   * - netlist, with scan chains and lockup latches
     - ``npm.v``
   * - parasitics
     - ``npm.spef``
   * - constraints, one file for each mode
     - ``npm_func.sdc``, ``npm_shift.sdc``, ``npm_capture.sdc``, ``npm_bist.sdc``

The slices are hardened once and placed eight times, and their own views (``npm_slice.lef``, ``npm_slice_slow.lib``, ``npm_slice_fast.lib``) are written to ``build/npm_slice/`` by the slice's flow. The top-level netlist instantiates ``npm_slice`` and the SPEF of the top level covers the top's own nets, so a flat analysis reads the slice's netlist and SPEF as well. The SRAM views are typical only, and timing that rests on them is an estimate. No view has been built yet.
