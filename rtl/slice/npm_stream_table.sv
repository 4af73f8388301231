module npm_stream_table #(
  parameter int STREAMS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      config_we,
  input  logic [6:0]                config_stream,
  input  logic [15:0]               config_index,
  input  logic [51:0]               config_base,
  input  logic [3:0]                config_size,
  input  logic                      config_mode,

  input  logic                      limit_we,
  input  logic [6:0]                limit_stream,
  input  logic [6:0]                limit_value,

  input  logic                      next_we,
  input  logic [6:0]                next_stream,
  input  logic [15:0]               next_value,

  input  logic                      index_we,
  input  logic [6:0]                index_stream,
  input  logic [15:0]               index_value,

  output logic [STREAMS-1:0][15:0]  next,
  output logic [STREAMS-1:0][15:0]  index,
  output logic [STREAMS-1:0][51:0]  base,
  output logic [STREAMS-1:0][3:0]   size,
  output logic [STREAMS-1:0]        mode,
  output logic [STREAMS-1:0][6:0]   limit
);

  logic [15:0] index_data;

  // a configuration write never meets a ring update, so one data mux serves every stream
  assign index_data = config_we ? config_index : index_value;

  // four gated groups per stream, so that no field needs a hold mux
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic config_hit;
    logic next_hit;
    logic index_hit;
    logic limit_hit;
    logic config_clk;
    logic limit_clk;
    logic next_clk;
    logic index_clk;
    logic [15:0] next_q;
    logic [15:0] index_q;
    logic [51:0] base_q;
    logic [3:0]  size_q;
    logic        mode_q;
    logic [6:0]  limit_q;

    assign config_hit = config_we & (config_stream == 7'(s));
    assign next_hit   = next_we & (next_stream == 7'(s));
    assign index_hit  = index_we & (index_stream == 7'(s));
    assign limit_hit  = limit_we & (limit_stream == 7'(s));

    npm_clock_gate config_gate (
      .clk         (clk),
      .enable      (config_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    npm_clock_gate limit_gate (
      .clk         (clk),
      .enable      (limit_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    npm_clock_gate next_gate (
      .clk         (clk),
      .enable      (next_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    npm_clock_gate index_gate (
      .clk         (clk),
      .enable      (config_hit | index_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        base_q  <= '0;
        size_q  <= '0;
        mode_q  <= 1'b0;
      end else begin
        base_q  <= config_base;
        size_q  <= config_size;
        mode_q  <= config_mode;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit_q <= '0;
      end else begin
        limit_q <= limit_value;
      end
    end

    always_ff @(posedge next_clk) begin
      if (!rst_n) begin
        next_q <= '0;
      end else begin
        next_q <= next_value;
      end
    end

    always_ff @(posedge index_clk) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        index_q <= index_data;
      end
    end

    assign next[s]  = next_q;
    assign index[s] = index_q;
    assign base[s]  = base_q;
    assign size[s]  = size_q;
    assign mode[s]  = mode_q;
    assign limit[s] = limit_q;
  end

endmodule
