module npm_egress #(
  parameter int PUTS  = 24,
  parameter int FLITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  input  logic         flit_last,
  output logic         flit_credit,
  output logic         put_return,

  input  logic         cmd_valid,
  input  logic [86:0]  cmd_data,
  input  logic [2:0]   cmd_source,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [176:0] rec_data,
  output logic [7:0]   slice_done,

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

  output logic         idle
);

  logic deposit_idle;
  logic ring_idle;

  npm_deposit #(.PUTS(PUTS), .FLITS(FLITS)) u_deposit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_last      (flit_last),
    .flit_credit    (flit_credit),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_source     (cmd_source),
    .host_dep_valid (host_dep_valid),
    .host_dep_ready (host_dep_ready),
    .host_dep_addr  (host_dep_addr),
    .host_dep_data  (host_dep_data),
    .host_dep_strb  (host_dep_strb),
    .slice_done     (slice_done),
    .put_return     (put_return),
    .idle           (deposit_idle)
  );

  npm_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .host_ring_valid (host_ring_valid),
    .host_ring_ready (host_ring_ready),
    .host_ring_addr  (host_ring_addr),
    .host_ring_data  (host_ring_data),
    .host_ring_strb  (host_ring_strb),
    .host_cnt_valid  (host_cnt_valid),
    .host_cnt_ready  (host_cnt_ready),
    .host_cnt_addr   (host_cnt_addr),
    .host_cnt_data   (host_cnt_data),
    .idle            (ring_idle)
  );

  assign idle = deposit_idle & ring_idle;

endmodule
