module npm_rf_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic        bist_bg,
  input  logic [7:0]  bist_addr,
  output logic        bist_error,
  output logic [7:0]  bist_error_addr
);

  logic        bist_in_range;
  logic        write_next;
  logic [6:0]  write_addr_next;
  logic [63:0] write_data_next;
  logic        read_next;
  logic [6:0]  read_addr_next;

  logic        write_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic [6:0]  read_addr_q;

  logic        check_1;
  logic        check_2;
  logic        background_1;
  logic        background_2;
  logic [7:0]  addr_1;
  logic [7:0]  addr_2;

  // bist mux ahead of the macro input registers
  assign bist_in_range = ~bist_addr[7];

  always_comb begin
    if (bist_en) begin
      write_next      = bist_valid & bist_we & bist_in_range;
      write_addr_next = bist_addr[6:0];
      write_data_next = {64{bist_bg}};
      read_next       = bist_valid & ~bist_we & bist_in_range;
      read_addr_next  = bist_addr[6:0];
    end else begin
      write_next      = wr_en;
      write_addr_next = wr_addr;
      write_data_next = wr_data;
      read_next       = rd_en;
      read_addr_next  = rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    write_q      <= write_next;
    write_addr_q <= write_addr_next;
    write_data_q <= write_data_next;
    read_q       <= read_next;
    read_addr_q  <= read_addr_next;
  end

  fakeregfile_128x64 macro (
    .rdata_out (rd_data),
    .raddr_in  (read_addr_q),
    .waddr_in  (write_addr_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_q),
    .ren_in    (read_q),
    .wclk      (clk),
    .rclk      (clk)
  );

  // bist read check, registered after the read data cycle
  always_ff @(posedge clk) begin
    check_1         <= bist_en & bist_valid & ~bist_we & bist_in_range;
    check_2         <= check_1;
    background_1    <= bist_bg;
    background_2    <= background_1;
    addr_1          <= bist_addr;
    addr_2          <= addr_1;
    bist_error      <= check_2 & (rd_data != {64{background_2}});
    bist_error_addr <= addr_2;
  end

endmodule
