module npm_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic divided;
  logic functional;

  // Blocking on purpose: in zero-delay simulation the control clock then rises before the clk
  // registers of the same edge change, as with the timed tree. Only the bypass multiplexer reads
  // divided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided = 1'b0;
    end else begin
      divided = !divided;
    end
  end

  // ctl_phase is the inverse of divided from reset on, so it toggles by
  // itself. The phase flop is clocked at the core registers' insertion delay;
  // sampling divided across the offset from the divider flop missed hold by
  // 235.7 ps after 33 delay cells (run top-r17, clock tree stage).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_phase <= 1'b1;
    end else begin
      ctl_phase <= !ctl_phase;
    end
  end

  // the kit has no clock multiplexer, so the bypass is an AO22 with an
  // inverted select. ctl_clk is created on the output pin of bypass_mux.
  INVx1_ASAP7_75t_R bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R bypass_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided),
    .B2 (functional),
    .Y  (ctl_clk)
  );

endmodule
