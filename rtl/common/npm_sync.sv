module npm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    first  <= in;
    second <= first;
  end

  assign out = second;

endmodule
