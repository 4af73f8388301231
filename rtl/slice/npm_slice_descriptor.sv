module npm_slice_descriptor (
  input  logic        clk,
  input  logic [63:0] desc_rdata,
  input  logic [31:0] s2_offset,
  input  logic [15:0] s2_length,
  output logic [6:0]  anonymous_stream,
  output logic [51:0] s3_base,
  output logic [3:0]  s3_size,
  output logic        s3_enable,
  output logic [32:0] s3_extent
);

  assign anonymous_stream = desc_rdata[63:57];

  // the end of the put is summed a cycle ahead of the bounds check
  always_ff @(posedge clk) begin
    s3_base   <= desc_rdata[51:0];
    s3_size   <= desc_rdata[55:52];
    s3_enable <= desc_rdata[56];
    s3_extent <= {1'b0, s2_offset} + {17'h0_0000, s2_length};
  end

endmodule
