module npm_slice_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [132:0] push_data,
  input  logic         pop,
  output logic [132:0] head,
  output logic         available,
  output logic         empty
);

  logic [132:0] entry [8];
  logic [132:0] stored_head;
  logic [7:0]   write_select;
  logic [7:0]   read_select;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         nonempty;
  logic         bypass;
  logic         write;
  logic         read;
  logic [7:0]   entry_clk;

  // an empty fifo passes the input register straight to s0
  assign bypass    = ~nonempty;
  assign head      = bypass ? push_data : stored_head;
  assign available = nonempty | push;
  assign empty     = ~nonempty;

  // the ingress credits keep a ninth header out
  assign write      = push & ~(bypass & pop) & ~count[3];
  assign read       = pop & nonempty;
  assign count_next = count + {3'b000, write} - {3'b000, read};

  // one clock gate per entry in place of 133 hold muxes
  for (genvar i = 0; i < 8; i++) begin : g_entry
    npm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [132:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // one-hot pointers keep the head an and-or of the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 8'h01;
      read_select  <= 8'h01;
      count        <= '0;
      nonempty     <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[6:0], write_select[7]};
      end
      if (read) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      count    <= count_next;
      nonempty <= count_next != 4'd0;
    end
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < 8; i++) begin
      stored_head = stored_head | (entry[i] & {133{read_select[i]}});
    end
  end

endmodule
