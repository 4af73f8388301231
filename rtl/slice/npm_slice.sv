module npm_slice #(
  parameter int STREAMS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  input  logic [4:0]   hdr_put,
  output logic         hdr_credit,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [86:0]  cmd_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [194:0] rec_data,

  input  logic         done,
  input  logic         clear,
  output logic         ready,
  output logic         idle,

  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic         bist_bg,
  input  logic [7:0]   bist_addr,
  input  logic         bist_clear,
  output logic [6:0]   bist_fail,
  output logic [2:0]   bist_fail_mem,
  output logic [7:0]   bist_fail_addr,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [15:0]  scan_out
);

  logic         reset_n;
  logic         hdr_valid_q;
  logic [132:0] hdr_q;
  logic         cfg_valid_q;
  logic [31:0]  cfg_data_q;
  logic         done_q;
  logic         clear_q;
  logic         bist_en_q;
  logic         bist_valid_q;
  logic         bist_we_q;
  logic         bist_bg_q;
  logic [7:0]   bist_addr_q;
  logic         bist_clear_q;

  logic [132:0] head;
  logic         available;
  logic         fifo_empty;
  logic         pop;
  logic         slot_valid;
  logic [6:0]   slot_id;
  logic         credit_ok;

  logic         sweep_active;
  logic [7:0]   sweep_addr;

  logic         config_go;
  logic         config_write;
  logic [2:0]   config_target;
  logic [7:0]   config_index;
  logic [63:0]  config_wdata;
  logic         config_busy;

  logic [3:0]   way_en;
  logic         way_we;
  logic [7:0]   way_addr;
  logic [33:0]  way_wdata;
  logic [33:0]  way_rdata [4];
  logic         desc_en;
  logic         desc_we;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_wdata;
  logic [63:0]  desc_rdata;

  logic         s1_valid;
  logic [132:0] s1_header;
  logic [6:0]   s1_slot;
  logic [31:0]  s2_offset;
  logic [15:0]  s2_length;
  logic         s3_valid;
  logic [132:0] s3_header;
  logic [6:0]   s3_slot;
  logic         s3_anonymous;
  logic         s3_parity;
  logic [6:0]   s3_stream;
  logic [6:0]   anonymous_stream;
  logic [51:0]  s3_base;
  logic [3:0]   s3_size;
  logic         s3_enable;
  logic [32:0]  s3_extent;
  logic [86:0]  s4_command;
  logic [127:0] s4_record;
  logic         command_empty;

  logic         ins_valid;
  logic [6:0]   ins_slot;
  logic [6:0]   ins_stream;
  logic [127:0] ins_record;

  logic         scfg_valid;
  logic [1:0]   scfg_op;
  logic [6:0]   scfg_stream;
  logic [127:0] scfg_data;
  logic         scfg_done;
  logic [127:0] scfg_rdata;
  logic         tracker_idle;

  logic [6:0]   bist_error;
  logic [7:0]   bist_error_addr [7];

  // input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the logic behind these flops is reset, so they need none
  always_ff @(posedge clk) begin
    hdr_valid_q  <= hdr_valid;
    cfg_valid_q  <= cfg_valid;
    done_q       <= done;
    clear_q      <= clear;
    hdr_q        <= {hdr_put, hdr_data};
    cfg_data_q   <= cfg_data;
    bist_en_q    <= bist_en;
    bist_valid_q <= bist_valid;
    bist_we_q    <= bist_we;
    bist_bg_q    <= bist_bg;
    bist_addr_q  <= bist_addr;
    bist_clear_q <= bist_clear;
  end

  // s0, input fifo
  npm_slice_fifo u_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (hdr_valid_q),
    .push_data (hdr_q),
    .pop       (pop),
    .head      (head),
    .available (available),
    .empty     (fifo_empty)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_credit <= 1'b0;
    end else begin
      hdr_credit <= pop;
    end
  end

  // s0, memory requests
  npm_slice_request u_request (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_en       (bist_en_q),
    .head          (head),
    .available     (available),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .credit_ok     (credit_ok),
    .pop           (pop),
    .config_go     (config_go),
    .config_write  (config_write),
    .config_target (config_target),
    .config_index  (config_index),
    .config_wdata  (config_wdata),
    .sweep_active  (sweep_active),
    .sweep_addr    (sweep_addr),
    .way_en        (way_en),
    .way_we        (way_we),
    .way_addr      (way_addr),
    .way_wdata     (way_wdata),
    .desc_en       (desc_en),
    .desc_we       (desc_we),
    .desc_addr     (desc_addr),
    .desc_wdata    (desc_wdata),
    .s1_valid      (s1_valid),
    .s1_header     (s1_header),
    .s1_slot       (s1_slot)
  );

  // memories 0 to 3, match ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    npm_ram_256x34 u_match (
      .clk             (clk),
      .req_en          (way_en[way]),
      .req_we          (way_we),
      .req_addr        (way_addr),
      .req_wdata       (way_wdata),
      .rd_data         (way_rdata[way]),
      .bist_en         (bist_en_q),
      .bist_valid      (bist_valid_q),
      .bist_we         (bist_we_q),
      .bist_bg         (bist_bg_q),
      .bist_addr       (bist_addr_q),
      .bist_error      (bist_error[way]),
      .bist_error_addr (bist_error_addr[way])
    );
  end

  // memory 4, window descriptors
  npm_ram_256x64 u_descriptor (
    .clk             (clk),
    .req_en          (desc_en),
    .req_we          (desc_we),
    .req_addr        (desc_addr),
    .req_wdata       (desc_wdata),
    .rd_data         (desc_rdata),
    .bist_en         (bist_en_q),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_bg         (bist_bg_q),
    .bist_addr       (bist_addr_q),
    .bist_error      (bist_error[4]),
    .bist_error_addr (bist_error_addr[4])
  );

  // s1 and s2, match read
  npm_slice_match u_match (
    .clk              (clk),
    .rst_n            (reset_n),
    .s1_valid         (s1_valid),
    .s1_header        (s1_header),
    .s1_slot          (s1_slot),
    .way_rdata        (way_rdata),
    .anonymous_stream (anonymous_stream),
    .s2_offset        (s2_offset),
    .s2_length        (s2_length),
    .s3_valid         (s3_valid),
    .s3_header        (s3_header),
    .s3_slot          (s3_slot),
    .s3_anonymous     (s3_anonymous),
    .s3_parity        (s3_parity),
    .s3_stream        (s3_stream)
  );

  npm_slice_descriptor u_desc (
    .clk              (clk),
    .desc_rdata       (desc_rdata),
    .s2_offset        (s2_offset),
    .s2_length        (s2_length),
    .anonymous_stream (anonymous_stream),
    .s3_base          (s3_base),
    .s3_size          (s3_size),
    .s3_enable        (s3_enable),
    .s3_extent        (s3_extent)
  );

  // s3, deposit address
  npm_slice_address u_address (
    .s3_header    (s3_header),
    .s3_anonymous (s3_anonymous),
    .s3_parity    (s3_parity),
    .s3_stream    (s3_stream),
    .s3_base      (s3_base),
    .s3_size      (s3_size),
    .s3_enable    (s3_enable),
    .s3_extent    (s3_extent),
    .command      (s4_command),
    .record       (s4_record)
  );

  // s4 and s5, command to the merge and record insert
  npm_slice_command u_command (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .pop        (pop),
    .credit_ok  (credit_ok),
    .empty      (command_empty),
    .in_valid   (s3_valid),
    .in_command (s4_command),
    .in_record  (s4_record),
    .in_slot    (s3_slot),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .ins_valid  (ins_valid),
    .ins_slot   (ins_slot),
    .ins_stream (ins_stream),
    .ins_record (ins_record)
  );

  // configuration
  npm_slice_config #(
    .STREAMS (STREAMS)
  ) u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid_q),
    .cfg_data      (cfg_data_q),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .busy          (config_busy),
    .sweep_active  (sweep_active),
    .bist_en       (bist_en_q),
    .config_go     (config_go),
    .config_write  (config_write),
    .config_target (config_target),
    .config_index  (config_index),
    .config_wdata  (config_wdata),
    .way_rdata     (way_rdata),
    .desc_rdata    (desc_rdata),
    .scfg_valid    (scfg_valid),
    .scfg_op       (scfg_op),
    .scfg_stream   (scfg_stream),
    .scfg_data     (scfg_data),
    .scfg_done     (scfg_done),
    .scfg_rdata    (scfg_rdata)
  );

  // clearing sweep
  npm_slice_sweep u_sweep (
    .clk    (clk),
    .rst_n  (reset_n),
    .clear  (clear_q),
    .active (sweep_active),
    .addr   (sweep_addr),
    .ready  (ready)
  );

  // reorder tracker, memories 5 and 6
  npm_tracker #(
    .STREAMS (STREAMS)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_id         (slot_id),
    .slot_take       (pop),
    .ins_valid       (ins_valid),
    .ins_slot        (ins_slot),
    .ins_stream      (ins_stream),
    .ins_record      (ins_record),
    .done            (done_q),
    .scfg_valid      (scfg_valid),
    .scfg_op         (scfg_op),
    .scfg_stream     (scfg_stream),
    .scfg_data       (scfg_data),
    .scfg_done       (scfg_done),
    .scfg_rdata      (scfg_rdata),
    .clear           (clear_q),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .idle            (tracker_idle),
    .bist_en         (bist_en_q),
    .bist_valid      (bist_valid_q),
    .bist_we         (bist_we_q),
    .bist_bg         (bist_bg_q),
    .bist_addr       (bist_addr_q),
    .bist_error      (bist_error[6:5]),
    .bist_error_addr (bist_error_addr[5])
  );

  assign bist_error_addr[6] = bist_error_addr[5];

  // bist collar
  npm_slice_bist u_bist (
    .clk        (clk),
    .rst_n      (reset_n),
    .bist_clear (bist_clear_q),
    .error      (bist_error),
    .error_addr (bist_error_addr),
    .fail       (bist_fail),
    .fail_mem   (bist_fail_mem),
    .fail_addr  (bist_fail_addr)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~hdr_valid_q & fifo_empty & command_empty & ~cfg_valid_q & ~config_busy & tracker_idle;
    end
  end

  assign scan_out = '0;

endmodule
