module npm_skid_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic             taken,
  output logic [WIDTH-1:0] taken_data,
  output logic             empty
);

  // the port ready only enters the flop ready_q. The item presented in the
  // previous cycle is known to be taken one cycle late, so the output selects
  // the second entry while the first is still held.
  logic             ready_q;
  logic             shown_q;
  logic [1:0]       count;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             push;
  logic [1:0]       remaining;

  assign taken      = ready_q & shown_q;
  assign taken_data = first;
  assign port_valid = taken ? count[1] : (count != 2'd0);
  assign port_data  = taken ? second : first;
  assign in_ready   = !count[1] | taken;
  assign push       = in_valid & in_ready;
  assign remaining  = count - {1'b0, taken};
  assign empty      = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
      count   <= 2'd0;
    end else begin
      ready_q <= port_ready;
      shown_q <= port_valid;
      count   <= remaining + {1'b0, push};
    end
  end

  logic first_clk;
  logic second_clk;

  npm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((remaining == 2'd0) | taken),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  npm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (remaining == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= (remaining == 2'd0) ? in_data : second;
  end

  always_ff @(posedge second_clk) begin
    second <= in_data;
  end

endmodule
