module npm_slice_config #(
  parameter int STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_data,
  output logic         busy,

  input  logic         sweep_active,
  input  logic         bist_en,
  output logic         config_go,
  output logic         config_write,
  output logic [2:0]   config_target,
  output logic [7:0]   config_index,
  output logic [63:0]  config_wdata,
  input  logic [33:0]  way_rdata [4],
  input  logic [63:0]  desc_rdata,

  output logic         scfg_valid,
  output logic [1:0]   scfg_op,
  output logic [6:0]   scfg_stream,
  output logic [127:0] scfg_data,
  input  logic         scfg_done,
  input  logic [127:0] scfg_rdata
);

  localparam logic [3:0] MATCH_WRITE  = 4'd1;
  localparam logic [3:0] MATCH_READ   = 4'd2;
  localparam logic [3:0] DESC_WRITE   = 4'd3;
  localparam logic [3:0] DESC_READ    = 4'd4;
  localparam logic [3:0] STREAM_WRITE = 4'd5;
  localparam logic [3:0] STREAM_READ  = 4'd6;
  localparam logic [3:0] SKIP         = 4'd7;

  logic [2:0]   word;
  logic [3:0]   opcode;
  logic [7:0]   index;
  logic [1:0]   way;
  logic [127:0] argument;
  logic         argument_clk;

  logic         last_word;
  logic         memory_op;
  logic         stream_op;
  logic         memory_pending;
  logic         stream_wait;
  logic         applied_1;
  logic         applied_2;

  logic [32:0]  match_entry;
  logic         start_reply;
  logic [127:0] result;
  logic [95:0]  reply_rest;
  logic [1:0]   reply_left;

  // command words
  assign last_word = cfg_valid & (word == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (cfg_valid) begin
      word <= last_word ? 3'd0 : word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & (word == 3'd0)) begin
      opcode <= cfg_data[3:0];
      index  <= cfg_data[15:8];
      way    <= cfg_data[17:16];
    end
  end

  npm_clock_gate u_argument_gate (
    .clk         (clk),
    .enable      (cfg_valid & (word != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (argument_clk)
  );

  always_ff @(posedge argument_clk) begin
    argument <= {cfg_data, argument[127:32]};
  end

  // decode
  assign memory_op = (opcode >= MATCH_WRITE) & (opcode <= DESC_READ);
  assign stream_op = (opcode >= STREAM_WRITE) & (opcode <= SKIP) & ({24'h00_0000, index} < STREAMS);

  // match and descriptor access, one pipeline cycle
  assign config_go     = memory_pending & ~sweep_active & ~bist_en;
  assign config_write  = (opcode == MATCH_WRITE) | (opcode == DESC_WRITE);
  assign config_target = (opcode <= MATCH_READ) ? {1'b0, way} : 3'd4;
  assign config_index  = index;

  assign match_entry  = {argument[32:8], 1'b0, argument[6:0]};
  assign config_wdata = (opcode == MATCH_WRITE) ? {30'h0000_0000, ^match_entry, match_entry} : argument[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
      applied_1      <= 1'b0;
      applied_2      <= 1'b0;
    end else begin
      if (last_word & memory_op) begin
        memory_pending <= 1'b1;
      end else if (config_go) begin
        memory_pending <= 1'b0;
      end
      applied_1 <= config_go;
      applied_2 <= applied_1;
    end
  end

  // stream operations go to the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scfg_valid  <= 1'b0;
      stream_wait <= 1'b0;
    end else begin
      scfg_valid <= last_word & stream_op;
      if (last_word & stream_op) begin
        stream_wait <= 1'b1;
      end else if (scfg_done) begin
        stream_wait <= 1'b0;
      end
    end
  end

  // write, read and skip are tracker operations 0, 1 and 2
  assign scfg_op     = opcode[1:0] + 2'd3;
  assign scfg_stream = index[6:0];
  assign scfg_data   = argument;

  // reply
  assign start_reply = applied_2 | (stream_wait & scfg_done) | (last_word & ~memory_op & ~stream_op);

  always_comb begin
    result = '0;
    if (applied_2 & (opcode == MATCH_READ)) begin
      result[33:0] = way_rdata[way];
    end
    if (applied_2 & (opcode == DESC_READ)) begin
      result[63:0] = desc_rdata;
    end
    if (stream_wait & (opcode == STREAM_READ)) begin
      result = scfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      reply_left    <= '0;
    end else if (start_reply) begin
      cfg_rsp_valid <= 1'b1;
      reply_left    <= 2'd3;
    end else if (reply_left != 2'd0) begin
      reply_left <= reply_left - 2'd1;
    end else begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_reply) begin
      cfg_rsp_data <= result[31:0];
      reply_rest   <= result[127:32];
    end else begin
      cfg_rsp_data <= reply_rest[31:0];
      reply_rest   <= {32'h0000_0000, reply_rest[95:32]};
    end
  end

  assign busy = (word != 3'd0) | memory_pending | applied_1 | applied_2 | stream_wait | cfg_rsp_valid;

endmodule
