module npm_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_open,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         command_request,
  input  logic         command_acknowledge,
  output logic [17:0]  command,
  output logic [127:0] arguments,
  input  logic [127:0] results,
  input  logic [3:0]   core_status,
  input  logic [31:0]  headers,
  input  logic [31:0]  framing_errors,
  input  logic [31:0]  bist_result
);

  // channel registers
  logic        aw_valid;
  logic        aw_ready;
  logic [15:2] aw_addr;
  logic        w_valid;
  logic        w_ready;
  logic [35:0] w_data;
  logic        ar_valid;
  logic        ar_ready;
  logic [15:2] ar_addr;

  npm_skid_in #(.WIDTH(14)) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .permit    (core_open),
    .in_valid  (axil_awvalid),
    .in_ready  (axil_awready),
    .in_data   (axil_awaddr[15:2]),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  (aw_addr)
  );

  npm_skid_in #(.WIDTH(36)) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .permit    (core_open),
    .in_valid  (axil_wvalid),
    .in_ready  (axil_wready),
    .in_data   ({axil_wstrb, axil_wdata}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  (w_data)
  );

  npm_skid_in #(.WIDTH(14)) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .permit    (core_open),
    .in_valid  (axil_arvalid),
    .in_ready  (axil_arready),
    .in_data   (axil_araddr[15:2]),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  (ar_addr)
  );

  // one transfer at a time
  logic       active;
  logic       prefer_read;
  logic       busy;
  logic       write_target;
  logic       blocked;
  logic       do_write;
  logic       do_read;
  logic       b_ready;
  logic       r_ready;
  logic       b_taken;
  logic       r_taken;
  logic [5:0] write_word;
  logic [5:0] read_word;

  assign write_word   = aw_addr[7:2];
  assign read_word    = ar_addr[7:2];
  assign busy         = command_request | command_acknowledge;
  assign write_target = (aw_addr[15:8] == 8'd0) & ((write_word[5:2] == 4'd1) | (write_word == 6'h08));
  assign blocked      = busy & write_target;
  assign do_write     = !active & aw_valid & w_valid & !blocked & !(prefer_read & ar_valid) & b_ready;
  assign do_read      = !active & ar_valid & !do_write & r_ready;
  assign aw_ready     = do_write;
  assign w_ready      = do_write;
  assign ar_ready     = do_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      if (do_write || do_read) begin
        active      <= 1'b1;
        prefer_read <= do_write;
      end else if (b_taken || r_taken) begin
        active <= 1'b0;
      end
    end
  end

  // registers
  logic [31:0] argument [4];
  logic [31:0] write_value;
  logic [31:0] old_value;

  always_comb begin
    case (write_word)
      6'h04:   old_value = argument[0];
      6'h05:   old_value = argument[1];
      6'h06:   old_value = argument[2];
      6'h07:   old_value = argument[3];
      6'h08:   old_value = {14'd0, command};
      default: old_value = 32'd0;
    endcase
    for (int i = 0; i < 4; i++) begin
      write_value[8*i +: 8] = w_data[32 + i] ? w_data[8*i +: 8] : old_value[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        argument[i] <= 32'd0;
      end
      command         <= 18'd0;
      command_request <= 1'b0;
    end else begin
      if (do_write && aw_addr[15:8] == 8'd0) begin
        for (int i = 0; i < 4; i++) begin
          if (write_word == 6'(4 + i)) begin
            argument[i] <= write_value;
          end
        end
        if (write_word == 6'h08) begin
          command         <= write_value[17:0];
          command_request <= 1'b1;
        end
      end
      if (command_acknowledge) begin
        command_request <= 1'b0;
      end
    end
  end

  assign arguments = {argument[3], argument[2], argument[1], argument[0]};

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (ar_addr[15:8] == 8'd0) begin
      case (read_word)
        6'h00:   read_value = 32'h4E504D01;
        6'h02:   read_value = {27'd0, busy, core_status};
        6'h04:   read_value = argument[0];
        6'h05:   read_value = argument[1];
        6'h06:   read_value = argument[2];
        6'h07:   read_value = argument[3];
        6'h08:   read_value = {14'd0, command};
        6'h0C:   read_value = results[31:0];
        6'h0D:   read_value = results[63:32];
        6'h0E:   read_value = results[95:64];
        6'h0F:   read_value = results[127:96];
        6'h10:   read_value = headers;
        6'h11:   read_value = framing_errors;
        6'h12:   read_value = bist_result;
        default: read_value = 32'd0;
      endcase
    end
  end

  // response registers
  logic        b_unused;
  logic [31:0] r_data;

  npm_skid_out #(.WIDTH(1)) u_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (do_write),
    .in_ready   (b_ready),
    .in_data    (1'b0),
    .port_valid (axil_bvalid),
    .port_ready (axil_bready),
    .port_data  (b_unused),
    .taken      (b_taken),
    .taken_data (),
    .empty      ()
  );

  npm_skid_out #(.WIDTH(32)) u_r (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (do_read),
    .in_ready   (r_ready),
    .in_data    (read_value),
    .port_valid (axil_rvalid),
    .port_ready (axil_rready),
    .port_data  (r_data),
    .taken      (r_taken),
    .taken_data (),
    .empty      ()
  );

  assign axil_rdata = r_data;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

endmodule
