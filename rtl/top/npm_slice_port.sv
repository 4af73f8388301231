module npm_slice_port #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slice_valid,
  output logic             slice_ready,
  input  logic [WIDTH-1:0] slice_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             take
);

  // A high slice_ready lets the slice send in the next cycle. The loop from
  // the ready flop through the slice's output flop and back to the count is
  // three cycles long, so three entries keep the full rate.
  localparam int DEPTH = 3;

  logic             permit_q;
  logic             pending_q;
  logic [1:0]       count;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             write;
  logic [2:0]       reserved;

  assign write       = slice_valid & pending_q;
  assign slice_ready = permit_q;
  assign out_valid   = (count != 2'd0);
  assign reserved    = {1'b0, count} + {2'b0, pending_q} + {2'b0, permit_q} - {2'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit_q     <= 1'b0;
      pending_q    <= 1'b0;
      count        <= 2'd0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      permit_q  <= (reserved < 3'(DEPTH));
      pending_q <= permit_q;
      count     <= count + {1'b0, write} - {1'b0, take};
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    npm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= slice_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

endmodule
