module npm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,

  input  logic         net_hdr_valid,
  output logic         net_hdr_ready,
  input  logic [127:0] net_hdr_data,
  input  logic         net_pld_valid,
  output logic         net_pld_ready,
  input  logic [255:0] net_pld_data,
  input  logic         net_pld_last,

  output logic         host_dep_valid,
  input  logic         host_dep_ready,
  output logic [63:0]  host_dep_addr,
  output logic [255:0] host_dep_data,
  output logic [31:0]  host_dep_strb,

  output logic         host_ring_valid,
  input  logic         host_ring_ready,
  output logic [63:0]  host_ring_addr,
  output logic [255:0] host_ring_data,
  output logic [31:0]  host_ring_strb,

  output logic         host_cnt_valid,
  input  logic         host_cnt_ready,
  output logic [63:0]  host_cnt_addr,
  output logic [63:0]  host_cnt_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets and clocks
  logic [5:0] core_rst_n;
  logic control_rst_n;
  logic divider_rst_n;
  logic control_request_n;
  logic ctl_clk;

  // The core reset's last synchronizer stage has a copy for each of the ingress, the merge, the
  // egress, the configuration sequencer, the BIST controller and the slices' reset flops. One flop
  // for all of them reached across the die in one cycle: with global routing's parasitics its
  // paths missed setup by up to 784.4 ps (run top-r26).
  npm_reset_sync #(.COPIES(6)) u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  // the divider stops only while both core and control resets are low, which
  // gives it a known phase after power-on without stopping the control clock
  // in a core reset alone.
  npm_reset_sync u_divider_reset (
    .clk         (clk),
    .reset_n_in  (rst_n | ctl_rst_n),
    .reset_n_out (divider_rst_n)
  );

  npm_clock_divider u_clock (
    .clk       (clk),
    .rst_n     (divider_rst_n),
    .test_mode (test_mode),
    .ctl_clk   (ctl_clk),
    .ctl_phase (ctl_phase)
  );

  // the control reset first passes a synchronizer on clk, which runs while
  // the divider is stopped, and is held until the divider runs. The control
  // domain therefore sees its reset on its first clock edges after power-on.
  npm_reset_sync u_control_request (
    .clk         (clk),
    .reset_n_in  (ctl_rst_n),
    .reset_n_out (control_request_n)
  );

  npm_reset_sync u_control_reset (
    .clk         (ctl_clk),
    .reset_n_in  (control_request_n & divider_rst_n),
    .reset_n_out (control_rst_n)
  );

  // At power-on the control clock is stopped while both resets are low, so the control registers
  // keep their power-up values until it starts. The AXI4-Lite handshake outputs and the command
  // request are held low from the control reset's assertion until the fourth control edge after
  // its release. That is the edge at which the control reset synchronizer releases the registers,
  // which took the synchronous reset at the two edges before it (R27).
  logic control_open;

  npm_port_hold u_control_hold (
    .clk        (ctl_clk),
    .reset_n_in (control_request_n & divider_rst_n),
    .open       (control_open)
  );

  // slice boundary
  logic [7:0]   slice_rst_n;
  logic [7:0]   hdr_valid;
  logic [127:0] hdr_data [8];
  logic [4:0]   hdr_put [8];
  logic [7:0]   hdr_credit;
  logic [7:0]   cfg_valid;
  logic [31:0]  cfg_data [8];
  logic [7:0]   cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data [8];
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready;
  logic [86:0]  cmd_data [8];
  logic [7:0]   rec_valid;
  logic [7:0]   rec_ready;
  logic [194:0] rec_data [8];
  logic [7:0]   done;
  logic [7:0]   clear;
  logic [7:0]   ready;
  logic [7:0]   idle;
  logic [7:0]   bist_en;
  logic [7:0]   bist_valid;
  logic [7:0]   bist_we;
  logic [7:0]   bist_bg;
  logic [7:0]   bist_addr [8];
  logic [7:0]   bist_clear;
  logic [6:0]   bist_fail [8];
  logic [2:0]   bist_fail_mem [8];
  logic [7:0]   bist_fail_addr [8];
  logic [15:0]  slice_scan_out [8];

  // Every slice has its own reset flop, kept apart in synthesis so that it is
  // placed beside its slice.
  for (genvar s = 0; s < 8; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= core_rst_n[5];
    end
  end

  // north row, column 0
  npm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .hdr_valid      (hdr_valid[0]),
    .hdr_data       (hdr_data[0]),
    .hdr_put        (hdr_put[0]),
    .hdr_credit     (hdr_credit[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_data       (cfg_data[0]),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_data   (cfg_rsp_data[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_ready      (cmd_ready[0]),
    .cmd_data       (cmd_data[0]),
    .rec_valid      (rec_valid[0]),
    .rec_ready      (rec_ready[0]),
    .rec_data       (rec_data[0]),
    .done           (done[0]),
    .clear          (clear[0]),
    .ready          (ready[0]),
    .idle           (idle[0]),
    .bist_en        (bist_en[0]),
    .bist_valid     (bist_valid[0]),
    .bist_we        (bist_we[0]),
    .bist_bg        (bist_bg[0]),
    .bist_addr      (bist_addr[0]),
    .bist_clear     (bist_clear[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_mem  (bist_fail_mem[0]),
    .bist_fail_addr (bist_fail_addr[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[0])
  );

  // north row, column 1
  npm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .hdr_valid      (hdr_valid[1]),
    .hdr_data       (hdr_data[1]),
    .hdr_put        (hdr_put[1]),
    .hdr_credit     (hdr_credit[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_data       (cfg_data[1]),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_data   (cfg_rsp_data[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_ready      (cmd_ready[1]),
    .cmd_data       (cmd_data[1]),
    .rec_valid      (rec_valid[1]),
    .rec_ready      (rec_ready[1]),
    .rec_data       (rec_data[1]),
    .done           (done[1]),
    .clear          (clear[1]),
    .ready          (ready[1]),
    .idle           (idle[1]),
    .bist_en        (bist_en[1]),
    .bist_valid     (bist_valid[1]),
    .bist_we        (bist_we[1]),
    .bist_bg        (bist_bg[1]),
    .bist_addr      (bist_addr[1]),
    .bist_clear     (bist_clear[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_mem  (bist_fail_mem[1]),
    .bist_fail_addr (bist_fail_addr[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[1])
  );

  // north row, column 2
  npm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .hdr_valid      (hdr_valid[2]),
    .hdr_data       (hdr_data[2]),
    .hdr_put        (hdr_put[2]),
    .hdr_credit     (hdr_credit[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_data       (cfg_data[2]),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_data   (cfg_rsp_data[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_ready      (cmd_ready[2]),
    .cmd_data       (cmd_data[2]),
    .rec_valid      (rec_valid[2]),
    .rec_ready      (rec_ready[2]),
    .rec_data       (rec_data[2]),
    .done           (done[2]),
    .clear          (clear[2]),
    .ready          (ready[2]),
    .idle           (idle[2]),
    .bist_en        (bist_en[2]),
    .bist_valid     (bist_valid[2]),
    .bist_we        (bist_we[2]),
    .bist_bg        (bist_bg[2]),
    .bist_addr      (bist_addr[2]),
    .bist_clear     (bist_clear[2]),
    .bist_fail      (bist_fail[2]),
    .bist_fail_mem  (bist_fail_mem[2]),
    .bist_fail_addr (bist_fail_addr[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[2])
  );

  // north row, column 3
  npm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .hdr_valid      (hdr_valid[3]),
    .hdr_data       (hdr_data[3]),
    .hdr_put        (hdr_put[3]),
    .hdr_credit     (hdr_credit[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_data       (cfg_data[3]),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_data   (cfg_rsp_data[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_ready      (cmd_ready[3]),
    .cmd_data       (cmd_data[3]),
    .rec_valid      (rec_valid[3]),
    .rec_ready      (rec_ready[3]),
    .rec_data       (rec_data[3]),
    .done           (done[3]),
    .clear          (clear[3]),
    .ready          (ready[3]),
    .idle           (idle[3]),
    .bist_en        (bist_en[3]),
    .bist_valid     (bist_valid[3]),
    .bist_we        (bist_we[3]),
    .bist_bg        (bist_bg[3]),
    .bist_addr      (bist_addr[3]),
    .bist_clear     (bist_clear[3]),
    .bist_fail      (bist_fail[3]),
    .bist_fail_mem  (bist_fail_mem[3]),
    .bist_fail_addr (bist_fail_addr[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[3])
  );

  // south row, column 0
  npm_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .hdr_valid      (hdr_valid[4]),
    .hdr_data       (hdr_data[4]),
    .hdr_put        (hdr_put[4]),
    .hdr_credit     (hdr_credit[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_data       (cfg_data[4]),
    .cfg_rsp_valid  (cfg_rsp_valid[4]),
    .cfg_rsp_data   (cfg_rsp_data[4]),
    .cmd_valid      (cmd_valid[4]),
    .cmd_ready      (cmd_ready[4]),
    .cmd_data       (cmd_data[4]),
    .rec_valid      (rec_valid[4]),
    .rec_ready      (rec_ready[4]),
    .rec_data       (rec_data[4]),
    .done           (done[4]),
    .clear          (clear[4]),
    .ready          (ready[4]),
    .idle           (idle[4]),
    .bist_en        (bist_en[4]),
    .bist_valid     (bist_valid[4]),
    .bist_we        (bist_we[4]),
    .bist_bg        (bist_bg[4]),
    .bist_addr      (bist_addr[4]),
    .bist_clear     (bist_clear[4]),
    .bist_fail      (bist_fail[4]),
    .bist_fail_mem  (bist_fail_mem[4]),
    .bist_fail_addr (bist_fail_addr[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[4])
  );

  // south row, column 1
  npm_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .hdr_valid      (hdr_valid[5]),
    .hdr_data       (hdr_data[5]),
    .hdr_put        (hdr_put[5]),
    .hdr_credit     (hdr_credit[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_data       (cfg_data[5]),
    .cfg_rsp_valid  (cfg_rsp_valid[5]),
    .cfg_rsp_data   (cfg_rsp_data[5]),
    .cmd_valid      (cmd_valid[5]),
    .cmd_ready      (cmd_ready[5]),
    .cmd_data       (cmd_data[5]),
    .rec_valid      (rec_valid[5]),
    .rec_ready      (rec_ready[5]),
    .rec_data       (rec_data[5]),
    .done           (done[5]),
    .clear          (clear[5]),
    .ready          (ready[5]),
    .idle           (idle[5]),
    .bist_en        (bist_en[5]),
    .bist_valid     (bist_valid[5]),
    .bist_we        (bist_we[5]),
    .bist_bg        (bist_bg[5]),
    .bist_addr      (bist_addr[5]),
    .bist_clear     (bist_clear[5]),
    .bist_fail      (bist_fail[5]),
    .bist_fail_mem  (bist_fail_mem[5]),
    .bist_fail_addr (bist_fail_addr[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[5])
  );

  // south row, column 2
  npm_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .hdr_valid      (hdr_valid[6]),
    .hdr_data       (hdr_data[6]),
    .hdr_put        (hdr_put[6]),
    .hdr_credit     (hdr_credit[6]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_data       (cfg_data[6]),
    .cfg_rsp_valid  (cfg_rsp_valid[6]),
    .cfg_rsp_data   (cfg_rsp_data[6]),
    .cmd_valid      (cmd_valid[6]),
    .cmd_ready      (cmd_ready[6]),
    .cmd_data       (cmd_data[6]),
    .rec_valid      (rec_valid[6]),
    .rec_ready      (rec_ready[6]),
    .rec_data       (rec_data[6]),
    .done           (done[6]),
    .clear          (clear[6]),
    .ready          (ready[6]),
    .idle           (idle[6]),
    .bist_en        (bist_en[6]),
    .bist_valid     (bist_valid[6]),
    .bist_we        (bist_we[6]),
    .bist_bg        (bist_bg[6]),
    .bist_addr      (bist_addr[6]),
    .bist_clear     (bist_clear[6]),
    .bist_fail      (bist_fail[6]),
    .bist_fail_mem  (bist_fail_mem[6]),
    .bist_fail_addr (bist_fail_addr[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[6])
  );

  // south row, column 3
  npm_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .hdr_valid      (hdr_valid[7]),
    .hdr_data       (hdr_data[7]),
    .hdr_put        (hdr_put[7]),
    .hdr_credit     (hdr_credit[7]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_data       (cfg_data[7]),
    .cfg_rsp_valid  (cfg_rsp_valid[7]),
    .cfg_rsp_data   (cfg_rsp_data[7]),
    .cmd_valid      (cmd_valid[7]),
    .cmd_ready      (cmd_ready[7]),
    .cmd_data       (cmd_data[7]),
    .rec_valid      (rec_valid[7]),
    .rec_ready      (rec_ready[7]),
    .rec_data       (rec_data[7]),
    .done           (done[7]),
    .clear          (clear[7]),
    .ready          (ready[7]),
    .idle           (idle[7]),
    .bist_en        (bist_en[7]),
    .bist_valid     (bist_valid[7]),
    .bist_we        (bist_we[7]),
    .bist_bg        (bist_bg[7]),
    .bist_addr      (bist_addr[7]),
    .bist_clear     (bist_clear[7]),
    .bist_fail      (bist_fail[7]),
    .bist_fail_mem  (bist_fail_mem[7]),
    .bist_fail_addr (bist_fail_addr[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[7])
  );

  // ingress
  // At one put per cycle a put number returns about 17 cycles after it is
  // taken and a payload credit about 9 cycles after its flit. 24 numbers and
  // 16 flits keep the full rate with room for merge waiting.
  localparam int PUTS  = 24;
  localparam int FLITS = 16;

  logic         open;
  logic         hold;
  logic         flit_valid;
  logic [255:0] flit_data;
  logic         flit_last;
  logic         flit_credit;
  logic         put_return;
  logic [31:0]  headers;
  logic [31:0]  framing_errors;
  logic         ingress_drained;
  logic         puts_returned;

  npm_ingress #(.PUTS(PUTS), .FLITS(FLITS)) u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n[0]),
    .scan_en          (scan_en),
    .open             (open),
    .hold             (hold),
    .net_hdr_valid    (net_hdr_valid),
    .net_hdr_ready    (net_hdr_ready),
    .net_hdr_data     (net_hdr_data),
    .net_pld_valid    (net_pld_valid),
    .net_pld_ready    (net_pld_ready),
    .net_pld_data     (net_pld_data),
    .net_pld_last     (net_pld_last),
    .slice_hdr_valid  (hdr_valid),
    .slice_hdr_data   (hdr_data),
    .slice_hdr_put    (hdr_put),
    .slice_hdr_credit (hdr_credit),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_last        (flit_last),
    .flit_credit      (flit_credit),
    .put_return       (put_return),
    .headers          (headers),
    .framing_errors   (framing_errors),
    .drained          (ingress_drained),
    .puts_returned    (puts_returned)
  );

  // merge lane
  logic         lane_cmd_valid;
  logic [86:0]  lane_cmd_data;
  logic [2:0]   lane_cmd_source;
  logic         lane_rec_valid;
  logic         lane_rec_ready;
  logic [176:0] lane_rec_data;
  logic         merge_idle;

  npm_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n[1]),
    .scan_en         (scan_en),
    .slice_cmd_valid (cmd_valid),
    .slice_cmd_ready (cmd_ready),
    .slice_cmd_data  (cmd_data),
    .slice_rec_valid (rec_valid),
    .slice_rec_ready (rec_ready),
    .slice_rec_data  (rec_data),
    .cmd_valid       (lane_cmd_valid),
    .cmd_data        (lane_cmd_data),
    .cmd_source      (lane_cmd_source),
    .rec_valid       (lane_rec_valid),
    .rec_ready       (lane_rec_ready),
    .rec_data        (lane_rec_data),
    .idle            (merge_idle)
  );

  // egress
  logic egress_idle;

  npm_egress #(.PUTS(PUTS), .FLITS(FLITS)) u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n[2]),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_last       (flit_last),
    .flit_credit     (flit_credit),
    .put_return      (put_return),
    .cmd_valid       (lane_cmd_valid),
    .cmd_data        (lane_cmd_data),
    .cmd_source      (lane_cmd_source),
    .rec_valid       (lane_rec_valid),
    .rec_ready       (lane_rec_ready),
    .rec_data        (lane_rec_data),
    .slice_done      (done),
    .host_dep_valid  (host_dep_valid),
    .host_dep_ready  (host_dep_ready),
    .host_dep_addr   (host_dep_addr),
    .host_dep_data   (host_dep_data),
    .host_dep_strb   (host_dep_strb),
    .host_ring_valid (host_ring_valid),
    .host_ring_ready (host_ring_ready),
    .host_ring_addr  (host_ring_addr),
    .host_ring_data  (host_ring_data),
    .host_ring_strb  (host_ring_strb),
    .host_cnt_valid  (host_cnt_valid),
    .host_cnt_ready  (host_cnt_ready),
    .host_cnt_addr   (host_cnt_addr),
    .host_cnt_data   (host_cnt_data),
    .idle            (egress_idle)
  );

  // control
  logic         command_request;
  logic         command_acknowledge;
  logic [17:0]  command;
  logic [127:0] arguments;
  logic [127:0] results;
  logic [3:0]   core_status;
  logic [24:0]  bist_status;

  logic control_awready;
  logic control_wready;
  logic control_bvalid;
  logic control_arready;
  logic control_rvalid;
  logic control_request;
  logic command_hold;
  logic table_command;

  assign axil_awready    = control_awready & control_open;
  assign axil_wready     = control_wready & control_open;
  assign axil_bvalid     = control_bvalid & control_open;
  assign axil_arready    = control_arready & control_open;
  assign axil_rvalid     = control_rvalid & control_open;

  // A match or descriptor command is held here while BIST mode is on, so that it reaches its slice
  // after the exit sweep. The hold acts only while the acknowledge is low, so a command already
  // taken still completes its handshake.
  assign table_command   = (command[3:0] >= 4'd1) & (command[3:0] <= 4'd4);
  assign command_request = control_request & control_open & (command_acknowledge | ~(command_hold & table_command));

  npm_control u_control (
    .clk                 (ctl_clk),
    .rst_n               (control_rst_n),
    .scan_en             (scan_en),
    .core_open           (open),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (control_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (control_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (control_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (control_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (control_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .command_request     (control_request),
    .command_acknowledge (command_acknowledge),
    .command             (command),
    .arguments           (arguments),
    .results             (results),
    .core_status         (core_status),
    .headers             (headers),
    .framing_errors      (framing_errors),
    .bist_result         ({7'd0, bist_status})
  );

  npm_config u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n[3]),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command             (command),
    .arguments           (arguments),
    .results             (results),
    .slice_cfg_valid     (cfg_valid),
    .slice_cfg_data      (cfg_data),
    .slice_rsp_valid     (cfg_rsp_valid),
    .slice_rsp_data      (cfg_rsp_data)
  );

  // test access and memory BIST
  logic        tap_enable;
  logic        tap_start;
  logic [24:0] tap_status;

  npm_sync #(.WIDTH(25)) u_status_sync (
    .clk (tck),
    .in  (bist_status),
    .out (tap_status)
  );

  npm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_status (tap_status),
    .bist_enable (tap_enable),
    .bist_start  (tap_start)
  );

  npm_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n[4]),
    .tap_enable       (tap_enable),
    .tap_start        (tap_start),
    .status           (bist_status),
    .ingress_drained  (ingress_drained),
    .puts_returned    (puts_returned),
    .egress_idle      (egress_idle & merge_idle),
    .hold             (hold),
    .command_hold     (command_hold),
    .open             (open),
    .core_status      (core_status),
    .slice_idle       (idle),
    .slice_ready      (ready),
    .slice_fail       (bist_fail),
    .slice_fail_mem   (bist_fail_mem),
    .slice_fail_addr  (bist_fail_addr),
    .slice_bist_en    (bist_en),
    .slice_bist_valid (bist_valid),
    .slice_bist_we    (bist_we),
    .slice_bist_bg    (bist_bg),
    .slice_bist_addr  (bist_addr),
    .slice_bist_clear (bist_clear),
    .slice_clear      (clear)
  );

  // the flow stitches the scan chains
  assign scan_out = 16'd0;

endmodule
