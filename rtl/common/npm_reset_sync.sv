module npm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic meta;
  logic held;
  logic retimed;
  logic settled;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // two plain flops so that assertion, too, reaches the logic on a timed path
  always_ff @(posedge clk) begin
    retimed <= held;
    settled <= retimed;
  end

  assign reset_n_out = settled;

endmodule
