module npm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [24:0] bist_status,
  output logic        bist_enable,
  output logic        bist_start
);

  localparam logic [3:0] RESET      = 4'd0;
  localparam logic [3:0] IDLE       = 4'd1;
  localparam logic [3:0] SELECT_DR  = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR   = 4'd4;
  localparam logic [3:0] EXIT1_DR   = 4'd5;
  localparam logic [3:0] PAUSE_DR   = 4'd6;
  localparam logic [3:0] EXIT2_DR   = 4'd7;
  localparam logic [3:0] UPDATE_DR  = 4'd8;
  localparam logic [3:0] SELECT_IR  = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR   = 4'd11;
  localparam logic [3:0] EXIT1_IR   = 4'd12;
  localparam logic [3:0] PAUSE_IR   = 4'd13;
  localparam logic [3:0] EXIT2_IR   = 4'd14;
  localparam logic [3:0] UPDATE_IR  = 4'd15;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE    = 32'h14E50001;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET : IDLE;
      IDLE:       state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tms ? SELECT_DR : IDLE;
    endcase
  end

  // The TAP is not scanned, so trst_n clears it asynchronously and TCK need not run. The release
  // is not synchronized: tms is high while trst_n rises, so every cleared register takes its
  // reset value again at the next edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register, loaded on the falling edge
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // data registers
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic [31:0] dr_shift;
  logic [1:0]  control;
  logic        start_toggle;
  logic        dr_out;

  assign select_id      = (instruction == IDCODE);
  assign select_control = (instruction == BIST_CTRL);
  assign select_status  = (instruction == BIST_STATUS);

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_id) begin
        dr_shift <= ID_VALUE;
      end else if (select_control) begin
        dr_shift <= {30'd0, control};
      end else if (select_status) begin
        dr_shift <= {7'd0, bist_status};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_id || select_status) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_control) begin
        dr_shift[1:0] <= {tdi, dr_shift[1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  assign dr_out = dr_shift[0];

  // BIST control, loaded on the falling edge and cleared in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 2'd0;
    end else if (state == RESET) begin
      control <= 2'd0;
    end else if (state == UPDATE_DR && select_control) begin
      control <= dr_shift[1:0];
    end
  end

  // each update with enable and start set flips the start toggle
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_control && dr_shift[1:0] == 2'b11) begin
      start_toggle <= !start_toggle;
    end
  end

  assign bist_enable = control[0];
  assign bist_start  = start_toggle;

  // tdo leaves on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
