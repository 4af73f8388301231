module npm_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [176:0] rec_data,

  output logic         host_ring_valid,
  input  logic         host_ring_ready,
  output logic [63:0]  host_ring_addr,
  output logic [255:0] host_ring_data,
  output logic [31:0]  host_ring_strb,

  output logic         host_cnt_valid,
  input  logic         host_cnt_ready,
  output logic [63:0]  host_cnt_addr,
  output logic [63:0]  host_cnt_data,

  output logic         idle
);

  // piece fields, with the record's zero bits left out
  logic [109:0] record;
  logic [58:0]  line;
  logic         half;
  logic [3:0]   size_code;
  logic [2:0]   count;

  assign record    = rec_data[109:0];
  assign line      = rec_data[169:111];
  assign half      = rec_data[110];
  assign size_code = rec_data[173:170];
  assign count     = rec_data[176:174];

  // open beat
  logic         open_valid;
  logic [58:0]  open_line;
  logic [219:0] open_data;
  logic [1:0]   open_halves;
  logic         open_closed;
  logic [2:0]   open_count;
  logic [3:0]   open_code;

  logic         ring_ready;
  logic         counter_space;
  logic         mergeable;
  logic         flush;
  logic         go;

  assign mergeable = open_valid & !open_closed & (open_line == line) & !open_halves[half];
  assign flush     = open_valid & (open_closed | !rec_valid | !mergeable);
  assign go        = ring_ready & counter_space;
  assign rec_ready = go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (go) begin
      if (rec_valid) begin
        open_valid <= 1'b1;
      end else if (flush) begin
        open_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && rec_valid) begin
      if (mergeable && half) begin
        open_halves[1]      <= 1'b1;
        open_data[219:110] <= record;
      end else if (mergeable) begin
        open_halves[0]    <= 1'b1;
        open_data[109:0] <= record;
      end else begin
        open_line   <= line;
        open_code   <= size_code;
        open_halves <= half ? 2'b10 : 2'b01;
        open_data   <= half ? {record, 110'd0} : {110'd0, record};
      end
      open_closed <= (count != 3'd0);
      open_count  <= count;
    end
  end

  // ring port
  logic ring_taken;
  logic ring_empty;
  logic push_beat;
  logic [280:0] ring_out;

  assign push_beat = go & flush;

  npm_skid_out #(.WIDTH(281)) u_ring_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (push_beat),
    .in_ready   (ring_ready),
    .in_data    ({open_halves, open_data, open_line}),
    .port_valid (host_ring_valid),
    .port_ready (host_ring_ready),
    .port_data  (ring_out),
    .taken      (ring_taken),
    .taken_data (),
    .empty      (ring_empty)
  );

  assign host_ring_addr = {ring_out[58:0], 5'd0};
  assign host_ring_data = {11'd0, ring_out[278:226], 7'd0, ring_out[225:169],
                           11'd0, ring_out[168:116], 7'd0, ring_out[115:59]};
  assign host_ring_strb = {{16{ring_out[280]}}, {16{ring_out[279]}}};

  // counter adds wait until the ring beats before them are accepted
  logic [7:0]  beats_issued;
  logic [7:0]  beats_accepted;
  logic [63:0] ring_mask;
  logic [63:0] counter_address;
  logic [51:0] counter_line;
  logic        push_counter;
  logic [62:0] pending [4];
  logic [2:0]  pending_count;
  logic [1:0]  pending_write;
  logic [1:0]  pending_read;
  logic [7:0]  behind;
  logic        release_counter;
  logic        counter_ready;
  logic        counter_empty;

  assign ring_mask       = (64'd1 << (6'd12 + {2'd0, open_code})) - 64'd1;
  assign counter_address = ({open_line, 5'd0} | ring_mask) + 64'd1;
  assign push_counter    = push_beat & open_closed;
  assign counter_space   = (pending_count != 3'd4);
  assign counter_line    = counter_address[63:12];
  assign behind          = pending[pending_read][62:55] - beats_accepted;
  assign release_counter = (pending_count != 3'd0) & ((behind == 8'd0) | behind[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_issued   <= 8'd0;
      beats_accepted <= 8'd0;
      pending_count  <= 3'd0;
      pending_write  <= 2'd0;
      pending_read   <= 2'd0;
    end else begin
      if (push_beat) begin
        beats_issued <= beats_issued + 8'd1;
      end
      if (ring_taken) begin
        beats_accepted <= beats_accepted + 8'd1;
      end
      if (push_counter) begin
        pending_write <= pending_write + 2'd1;
      end
      if (release_counter && counter_ready) begin
        pending_read <= pending_read + 2'd1;
      end
      pending_count <= pending_count + {2'd0, push_counter} - {2'd0, release_counter & counter_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (push_counter) begin
      pending[pending_write] <= {beats_issued + 8'd1, open_count, counter_line};
    end
  end

  logic [54:0] counter_out;

  // the counter lies at the end of its ring, so its address is 4 KiB aligned
  npm_skid_out #(.WIDTH(55)) u_counter_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (release_counter),
    .in_ready   (counter_ready),
    .in_data    (pending[pending_read][54:0]),
    .port_valid (host_cnt_valid),
    .port_ready (host_cnt_ready),
    .port_data  (counter_out),
    .taken      (),
    .taken_data (),
    .empty      (counter_empty)
  );

  assign host_cnt_addr = {counter_out[51:0], 12'd0};
  assign host_cnt_data = {61'd0, counter_out[54:52]};

  assign idle = !open_valid & (pending_count == 3'd0) & ring_empty & counter_empty;

endmodule
