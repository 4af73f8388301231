module npm_slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  output logic       active,
  output logic [7:0] addr,
  output logic       ready
);

  logic active_next;

  // the sweep starts by itself on reset
  assign active_next = clear | (active & (addr != 8'hff));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      addr   <= '0;
      ready  <= 1'b0;
    end else begin
      active <= active_next;
      addr   <= (clear | ~active) ? 8'h00 : addr + 8'h01;
      ready  <= ~active_next;
    end
  end

endmodule
