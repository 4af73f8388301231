module npm_slice_match (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s1_valid,
  input  logic [132:0] s1_header,
  input  logic [6:0]   s1_slot,

  input  logic [33:0]  way_rdata [4],
  input  logic [6:0]   anonymous_stream,

  output logic [31:0]  s2_offset,
  output logic [15:0]  s2_length,

  output logic         s3_valid,
  output logic [132:0] s3_header,
  output logic [6:0]   s3_slot,
  output logic         s3_anonymous,
  output logic         s3_parity,
  output logic [6:0]   s3_stream
);

  logic         s2_valid;
  logic [132:0] s2_header;
  logic [6:0]   s2_slot;

  logic [7:0]   window_index;
  logic [15:0]  tag;
  logic [3:0]   parity_bad;
  logic [3:0]   hit;
  logic [6:0]   stream;

  // s2, the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_header <= s1_header;
    s2_slot   <= s1_slot;
  end

  assign s2_offset = s2_header[74:43];
  assign s2_length = s2_header[90:75];

  // four-way compare on the macro outputs
  assign window_index = s2_header[10:3];
  assign tag          = s2_header[26:11];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      parity_bad[way] = ^way_rdata[way];
      hit[way] = way_rdata[way][32]
               & ~parity_bad[way]
               & (way_rdata[way][31:24] == window_index)
               & (way_rdata[way][23:8] == tag);
    end
  end

  // lowest hitting way
  always_comb begin
    if (hit[0]) begin
      stream = way_rdata[0][6:0];
    end else if (hit[1]) begin
      stream = way_rdata[1][6:0];
    end else if (hit[2]) begin
      stream = way_rdata[2][6:0];
    end else if (hit[3]) begin
      stream = way_rdata[3][6:0];
    end else begin
      stream = anonymous_stream;
    end
  end

  // s3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_header    <= s2_header;
    s3_slot      <= s2_slot;
    s3_anonymous <= ~|hit;
    s3_parity    <= |parity_bad;
    s3_stream    <= stream;
  end

endmodule
