`timescale 1ns / 1ps

module four_state_sim;

  localparam logic [31:0] IDCODE = 32'h14E5_0001;
  localparam logic [31:0] ID_VALUE = 32'h4E50_4D01;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0048;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic tck = 1'b0;

  always #0.47055 clk = !clk;

  initial begin
    #3.1;
    forever #10 tck = !tck;
  end

  logic         rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic         ctl_phase;
  logic         net_hdr_valid = 1'b0;
  logic         net_hdr_ready;
  logic [127:0] net_hdr_data = '0;
  logic         net_pld_valid = 1'b0;
  logic         net_pld_ready;
  logic [255:0] net_pld_data = '0;
  logic         net_pld_last = 1'b0;
  logic         host_dep_valid;
  logic [63:0]  host_dep_addr;
  logic [255:0] host_dep_data;
  logic [31:0]  host_dep_strb;
  logic         host_ring_valid;
  logic [63:0]  host_ring_addr;
  logic [255:0] host_ring_data;
  logic [31:0]  host_ring_strb;
  logic         host_cnt_valid;
  logic [63:0]  host_cnt_addr;
  logic [63:0]  host_cnt_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic [15:0]  scan_out;

  npm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_phase       (ctl_phase),
    .net_hdr_valid   (net_hdr_valid),
    .net_hdr_ready   (net_hdr_ready),
    .net_hdr_data    (net_hdr_data),
    .net_pld_valid   (net_pld_valid),
    .net_pld_ready   (net_pld_ready),
    .net_pld_data    (net_pld_data),
    .net_pld_last    (net_pld_last),
    .host_dep_valid  (host_dep_valid),
    .host_dep_ready  (1'b1),
    .host_dep_addr   (host_dep_addr),
    .host_dep_data   (host_dep_data),
    .host_dep_strb   (host_dep_strb),
    .host_ring_valid (host_ring_valid),
    .host_ring_ready (1'b1),
    .host_ring_addr  (host_ring_addr),
    .host_ring_data  (host_ring_data),
    .host_ring_strb  (host_ring_strb),
    .host_cnt_valid  (host_cnt_valid),
    .host_cnt_ready  (1'b1),
    .host_cnt_addr   (host_cnt_addr),
    .host_cnt_data   (host_cnt_data),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int checked = 0;
  bit checking = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  // control outputs, every core cycle once the resets have settled
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (^{net_hdr_ready, net_pld_ready, host_dep_valid, host_ring_valid, host_cnt_valid} === 1'bx)
        error($sformatf("unknown ready or valid: net %b%b host %b%b%b", net_hdr_ready, net_pld_ready,
                        host_dep_valid, host_ring_valid, host_cnt_valid));
      if (^{axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} === 1'bx)
        error($sformatf("unknown AXI4-Lite handshake: %b%b%b%b%b", axil_awready, axil_wready,
                        axil_bvalid, axil_arready, axil_rvalid));
      if (ctl_phase === 1'bx || ctl_phase === 1'bz)
        error("ctl_phase is unknown");
      if (tdo === 1'bx || tdo === 1'bz)
        error("tdo is unknown");
      if (axil_bvalid && ^axil_bresp === 1'bx)
        error("axil_bresp is unknown");
      if (axil_rvalid && ^{axil_rresp, axil_rdata} === 1'bx)
        error($sformatf("unknown read response %b %h", axil_rresp, axil_rdata));
    end
  end

  // A control edge has just passed at a falling core edge where ctl_phase is low, and one is
  // due at the next rising edge where ctl_phase is high.
  task automatic control_edge(bit coming);
    do @(negedge clk); while (ctl_phase !== !coming);
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data);
    int limit;
    control_edge(0);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    limit = 0;
    do begin
      control_edge(1);
      limit++;
    end while (axil_arready !== 1'b1 && limit < 1000);
    control_edge(0);
    axil_arvalid = 1'b0;
    limit = 0;
    while (axil_rvalid !== 1'b1 && limit < 1000) begin
      control_edge(1);
      limit++;
    end
    data = axil_rdata;
    control_edge(0);
    axil_rready = 1'b0;
    if (limit >= 1000)
      error($sformatf("no read response from 0x%h", address));
  endtask

  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_shift(bit instruction, int bits, logic [31:0] value, output logic [31:0] result);
    logic out;
    tap_step(1'b1, 1'b0, out);
    if (instruction)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    result = '0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, value[i], out);
      result[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  initial begin
    logic [31:0] value;
    logic out;

    // Every reset falls after time zero, because the synchronizers' asynchronous clear acts on
    // the edge in simulation.
    #1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    checking = 1;

    // through the core's clearing sweep
    repeat (400) @(posedge clk);

    // the TAP from Test-Logic-Reset: IDCODE, then the BIST status
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(0, 32, '0, value);
    if (value !== IDCODE)
      error($sformatf("IDCODE read %h", value));
    tap_shift(1, 4, {28'd0, IR_BIST_STATUS}, value);
    if (^value[3:0] === 1'bx)
      error($sformatf("instruction capture read %b", value[3:0]));
    tap_shift(0, 32, '0, value);
    if (^value === 1'bx)
      error($sformatf("BIST status read %h through the TAP", value));

    // the same status and the identity over AXI4-Lite
    axil_read(REG_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID read %h", value));
    axil_read(REG_STATUS, value);
    if (^value === 1'bx)
      error($sformatf("STATUS read %h", value));
    axil_read(REG_BIST_RESULT, value);
    if (^value === 1'bx)
      error($sformatf("BIST_RESULT read %h", value));
    repeat (20) @(posedge clk);

    if (errors == 0 && checked > 1000) begin
      $display("FOUR STATE PASS: %0d core cycles checked", checked);
    end else begin
      $display("FOUR STATE FAIL: %0d errors in %0d core cycles", errors, checked);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FOUR STATE FAIL: time-out");
    $finish;
  end

endmodule
