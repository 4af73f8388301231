module npm_ram_256x34 (
  input  logic        clk,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [33:0] req_wdata,
  output logic [33:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_we,
  input  logic        bist_bg,
  input  logic [7:0]  bist_addr,
  output logic        bist_error,
  output logic [7:0]  bist_error_addr
);

  logic        enable_next;
  logic        write_next;
  logic [7:0]  addr_next;
  logic [33:0] wdata_next;

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [33:0] wdata_q;

  logic        check_1;
  logic        check_2;
  logic        background_2;
  logic [7:0]  addr_2;

  // bist mux ahead of the macro input registers
  always_comb begin
    if (bist_en) begin
      enable_next = bist_valid;
      write_next  = bist_we;
      addr_next   = bist_addr;
      wdata_next  = {34{bist_bg}};
    end else begin
      enable_next = req_en;
      write_next  = req_we;
      addr_next   = req_addr;
      wdata_next  = req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= enable_next;
    write_q  <= write_next;
    addr_q   <= addr_next;
    wdata_q  <= wdata_next;
  end

  fakeram7_256x34 macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_data)
  );

  // bist read check, registered after the read cycle
  always_ff @(posedge clk) begin
    check_1         <= bist_en & bist_valid & ~bist_we;
    check_2         <= check_1;
    background_2    <= wdata_q[0];
    addr_2          <= addr_q;
    bist_error      <= check_2 & (rd_data != {34{background_2}});
    bist_error_addr <= addr_2;
  end

endmodule
