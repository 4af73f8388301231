module npm_slice_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_clear,
  input  logic [6:0] error,
  input  logic [7:0] error_addr [7],
  output logic [6:0] fail,
  output logic [2:0] fail_mem,
  output logic [7:0] fail_addr
);

  logic       captured;
  logic [2:0] first;

  // lowest failing memory
  always_comb begin
    first = 3'd0;
    for (int mem = 6; mem >= 0; mem--) begin
      if (error[mem]) begin
        first = 3'(mem);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | bist_clear) begin
      fail     <= '0;
      captured <= 1'b0;
    end else begin
      fail <= fail | error;
      if (|error) begin
        captured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | bist_clear) begin
      fail_mem  <= '0;
      fail_addr <= '0;
    end else if (~captured & (|error)) begin
      fail_mem  <= first;
      fail_addr <= error_addr[first];
    end
  end

endmodule
