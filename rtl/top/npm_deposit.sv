module npm_deposit #(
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

  input  logic         cmd_valid,
  input  logic [86:0]  cmd_data,
  input  logic [2:0]   cmd_source,

  output logic         host_dep_valid,
  input  logic         host_dep_ready,
  output logic [63:0]  host_dep_addr,
  output logic [255:0] host_dep_data,
  output logic [31:0]  host_dep_strb,

  output logic [7:0]   slice_done,
  output logic         put_return,
  output logic         idle
);

  // payload buffer
  logic [FLITS-1:0] write_select;
  logic [FLITS-1:0] fetch_select;
  logic [FLITS-1:0] buffer_clk;
  logic [256:0]     buffer [FLITS];

  for (genvar i = 0; i < FLITS; i++) begin : g_buffer
    npm_clock_gate u_gate (
      .clk         (clk),
      .enable      (flit_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [256:0] entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= {flit_last, flit_data};
    end

    assign buffer[i] = entry;
  end

  // command table, one entry for each put number
  logic [PUTS-1:0] table_clk;
  logic [84:0]     command [PUTS];
  logic [PUTS-1:0] present;

  for (genvar i = 0; i < PUTS; i++) begin : g_table
    npm_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_valid && cmd_data[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (table_clk[i])
    );

    logic [84:0] entry;

    always_ff @(posedge table_clk[i]) begin
      entry <= {cmd_source, cmd_data[86:5]};
    end

    assign command[i] = entry;
  end

  // current put
  logic         current_valid;
  logic [58:0]  current_line;
  logic [4:0]   current_offset;
  logic [4:0]   current_end;
  logic [11:0]  current_left;
  logic         current_drop;
  logic         current_empty;
  logic         current_first;
  logic         flits_done;
  logic [2:0]   current_slice;
  logic [84:0]  next_command;
  logic         load;
  logic         finish;

  logic [PUTS-1:0] head_select;

  // one-hot pointers keep the table and buffer reads to an AND-OR
  always_comb begin
    next_command = 85'd0;
    for (int i = 0; i < PUTS; i++) begin
      next_command = next_command | ({85{head_select[i]}} & command[i]);
    end
  end

  assign load = (!current_valid | finish) & ((present & head_select) != '0);

  // beat issue
  logic         have_flit;
  logic [256:0] flit;
  logic         queue_ready;
  logic [2:0]   pending_last;
  logic         issue;
  logic         consume;
  logic         last_beat;
  logic         silent_done;
  logic         beat_taken;
  logic [350:0] beat_taken_data;

  // next flit, read from the buffer a cycle ahead
  // The read pointer only steps forward, so the flit that the engine takes
  // next is fetched into a register while it waits, and the buffer read is
  // kept out of the rotator's cycle.
  localparam int STORED_BITS = $clog2(FLITS + 1);

  logic [STORED_BITS-1:0] stored;
  logic                   fetch;
  logic [256:0]           fetched;
  logic                   flit_clk;

  always_comb begin
    fetched = 257'd0;
    for (int i = 0; i < FLITS; i++) begin
      fetched = fetched | ({257{fetch_select[i]}} & buffer[i]);
    end
  end

  assign fetch = (stored != '0) & (!have_flit | consume);

  npm_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= fetched;
  end

  assign last_beat = (current_left == 12'd1);

  always_comb begin
    issue       = 1'b0;
    consume     = 1'b0;
    finish      = 1'b0;
    silent_done = 1'b0;
    if (current_valid) begin
      if (current_empty) begin
        // no beat to wait for, but completions must stay in put order
        silent_done = (pending_last == 3'd0);
        finish      = silent_done;
      end else if (current_drop) begin
        consume     = have_flit & (!flit[256] | (pending_last == 3'd0));
        silent_done = consume & flit[256];
        finish      = silent_done;
      end else begin
        issue   = queue_ready & (flits_done | have_flit);
        consume = issue & !flits_done;
        finish  = issue & last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select   <= PUTS'(1);
      present       <= '0;
      current_valid <= 1'b0;
      write_select  <= FLITS'(1);
      fetch_select  <= FLITS'(1);
      stored        <= '0;
      have_flit     <= 1'b0;
      pending_last  <= 3'd0;
    end else begin
      for (int i = 0; i < PUTS; i++) begin
        if (cmd_valid && cmd_data[4:0] == 5'(i)) begin
          present[i] <= 1'b1;
        end else if (load && head_select[i]) begin
          present[i] <= 1'b0;
        end
      end
      if (load) begin
        head_select <= {head_select[PUTS-2:0], head_select[PUTS-1]};
      end
      if (load) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (flit_valid) begin
        write_select <= {write_select[FLITS-2:0], write_select[FLITS-1]};
      end
      if (fetch) begin
        fetch_select <= {fetch_select[FLITS-2:0], fetch_select[FLITS-1]};
      end
      stored <= stored + STORED_BITS'(flit_valid) - STORED_BITS'(fetch);
      if (!have_flit || consume) begin
        have_flit <= (stored != '0);
      end
      pending_last <= pending_last + {2'd0, issue & last_beat} - {2'd0, beat_taken & beat_taken_data[347]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_line   <= next_command[63:5];
      current_offset <= next_command[4:0];
      current_left   <= next_command[75:64];
      current_end    <= next_command[80:76];
      current_drop   <= next_command[81];
      current_empty  <= (next_command[75:64] == 12'd0);
      current_slice  <= next_command[84:82];
      current_first  <= 1'b1;
      flits_done     <= 1'b0;
    end else begin
      if (issue) begin
        current_line  <= current_line + 59'd1;
        current_left  <= current_left - 12'd1;
        current_first <= 1'b0;
      end
      if (consume && flit[256]) begin
        flits_done <= 1'b1;
      end
    end
  end

  // byte rotator
  logic [255:0] rotated;
  logic [255:0] previous;
  logic [255:0] beat_data;
  logic [31:0]  low_mask;
  logic [31:0]  high_mask;
  logic [31:0]  beat_strobe;

  always_comb begin
    rotated = flit[255:0];
    for (int j = 0; j < 5; j++) begin
      if (current_offset[j]) begin
        rotated = (rotated << (8 * (1 << j))) | (rotated >> (256 - 8 * (1 << j)));
      end
    end
  end

  logic previous_clk;

  npm_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= rotated;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_mask[i]  = (5'(i) >= current_offset);
      high_mask[i] = (5'(i) <= current_end);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign beat_data[8*i +: 8] = low_mask[i] ? rotated[8*i +: 8] : previous[8*i +: 8];
    assign beat_strobe[i]      = (low_mask[i] | !current_first) & (high_mask[i] | !last_beat);
  end

  // deposit port
  logic [350:0] beat_out;
  logic         queue_empty;

  npm_skid_out #(.WIDTH(351)) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (issue),
    .in_ready   (queue_ready),
    .in_data    ({current_slice, last_beat, beat_strobe, beat_data, current_line}),
    .port_valid (host_dep_valid),
    .port_ready (host_dep_ready),
    .port_data  (beat_out),
    .taken      (beat_taken),
    .taken_data (beat_taken_data),
    .empty      (queue_empty)
  );

  assign host_dep_addr = {beat_out[58:0], 5'd0};
  assign host_dep_data = beat_out[314:59];
  assign host_dep_strb = beat_out[346:315];

  // completion
  logic       complete;
  logic [2:0] complete_slice;
  logic [7:0] done_event;

  assign complete       = silent_done | (beat_taken & beat_taken_data[347]);
  assign complete_slice = silent_done ? current_slice : beat_taken_data[350:348];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_event  <= 8'd0;
      slice_done  <= 8'd0;
      put_return  <= 1'b0;
      flit_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        done_event[s] <= complete & (complete_slice == 3'(s));
      end
      slice_done  <= done_event;
      put_return  <= complete;
      flit_credit <= consume;
    end
  end

  assign idle = !current_valid & (present == '0) & (pending_last == 3'd0) & queue_empty;

endmodule
