module npm_slice_address (
  input  logic [132:0] s3_header,
  input  logic         s3_anonymous,
  input  logic         s3_parity,
  input  logic [6:0]   s3_stream,
  input  logic [51:0]  s3_base,
  input  logic [3:0]   s3_size,
  input  logic         s3_enable,
  input  logic [32:0]  s3_extent,
  output logic [86:0]  command,
  output logic [127:0] record
);

  logic [10:0] window;
  logic [15:0] tag;
  logic [15:0] sequence_number;
  logic [31:0] offset;
  logic [15:0] length;
  logic [15:0] source;
  logic [20:0] user;
  logic [4:0]  put;

  logic [63:0] start;
  logic [32:0] window_bytes;
  logic        bounds;
  logic        disabled;
  logic [11:0] line_span;
  logic [11:0] beats;
  logic [4:0]  last_byte;

  assign window          = s3_header[10:0];
  assign tag             = s3_header[26:11];
  assign sequence_number = s3_header[42:27];
  assign offset          = s3_header[74:43];
  assign length          = s3_header[90:75];
  assign source          = s3_header[106:91];
  assign user            = s3_header[127:107];
  assign put             = s3_header[132:128];

  // start address, base is 4 KiB aligned
  assign start = {s3_base, 12'h000} + {32'h0000_0000, offset};

  // window checks
  assign window_bytes = 33'h0_0000_1000 << s3_size;
  assign bounds       = s3_extent > window_bytes;
  assign disabled     = ~s3_enable;

  // beats over the 32-byte lines touched, none for an empty put
  assign line_span = 12'(({12'h000, offset[4:0]} + {1'b0, length} + 17'd31) >> 5);
  assign beats     = (length == 16'h0000) ? 12'h000 : line_span;
  assign last_byte = offset[4:0] + length[4:0] - 5'd1;

  assign command = {bounds | disabled, last_byte, beats, start, put};

  assign record = {
    11'h000,
    user,
    length,
    source,
    7'h00,
    s3_stream,
    s3_parity,
    3'b000,
    bounds,
    disabled,
    s3_anonymous,
    window,
    tag,
    sequence_number
  };

endmodule
