module npm_tracker_fifo #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         front,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;

  // one clock gate per entry in place of a hold mux on every bit
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    npm_clock_gate gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PW'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop};
    end
  end

  assign front = entry[read_ptr];

endmodule
