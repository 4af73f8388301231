module npm_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tap_enable,
  input  logic        tap_start,
  output logic [24:0] status,

  input  logic        ingress_drained,
  input  logic        puts_returned,
  input  logic        egress_idle,
  output logic        hold,
  output logic        command_hold,
  output logic        open,
  output logic [3:0]  core_status,

  input  logic [7:0]  slice_idle,
  input  logic [7:0]  slice_ready,
  input  logic [6:0]  slice_fail [8],
  input  logic [2:0]  slice_fail_mem [8],
  input  logic [7:0]  slice_fail_addr [8],

  output logic [7:0]  slice_bist_en,
  output logic [7:0]  slice_bist_valid,
  output logic [7:0]  slice_bist_we,
  output logic [7:0]  slice_bist_bg,
  output logic [7:0]  slice_bist_addr [8],
  output logic [7:0]  slice_bist_clear,
  output logic [7:0]  slice_clear
);

  // test clock crossings
  logic enable;
  logic start_level;
  logic [2:0] start_history;
  logic start_pending;
  logic enable_before;

  npm_sync #(.WIDTH(1)) enable_sync (
    .clk (clk),
    .in  (tap_enable),
    .out (enable)
  );

  npm_sync #(.WIDTH(1)) start_sync (
    .clk (clk),
    .in  (tap_start),
    .out (start_level)
  );

  // slice side registers, then a second stage towards the controller
  logic [7:0] idle_near;
  logic [7:0] idle_far;
  logic [7:0] ready_near;
  logic [7:0] ready_far;
  logic [6:0] fail_near [8];
  logic [2:0] mem_near [8];
  logic [7:0] addr_near [8];
  logic [6:0] fail_far [8];
  logic [2:0] mem_far [8];
  logic [7:0] addr_far [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_near  <= 8'd0;
      idle_far   <= 8'd0;
      ready_near <= 8'd0;
      ready_far  <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        fail_near[s] <= 7'd0;
        fail_far[s]  <= 7'd0;
      end
    end else begin
      idle_near  <= slice_idle;
      idle_far   <= idle_near;
      ready_near <= slice_ready;
      ready_far  <= ready_near;
      for (int s = 0; s < 8; s++) begin
        fail_near[s] <= slice_fail[s];
        fail_far[s]  <= fail_near[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      mem_near[s]  <= slice_fail_mem[s];
      addr_near[s] <= slice_fail_addr[s];
      mem_far[s]   <= mem_near[s];
      addr_far[s]  <= addr_near[s];
    end
  end

  // the core opens once the clearing sweep after reset has ended
  logic [2:0] settle;
  logic       all_ready;

  assign all_ready = (ready_far == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
      open   <= 1'b0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end else if (all_ready) begin
        open <= 1'b1;
      end
    end
  end

  // controller
  typedef enum logic [2:0] {
    FUNCTIONAL,
    DRAIN,
    MODE,
    PRESET,
    RUN,
    FLUSH,
    LEAVE,
    SWEEP
  } state_t;

  state_t     state;
  logic [5:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       quiet;
  logic       op_valid;
  logic       op_write;
  logic       op_background;
  logic       element_down;
  logic       element_pair;
  logic       element_end;
  logic       run_end;
  logic       clear_fail;
  logic       clear_pulse;
  logic       memory_mode;

  assign quiet        = ingress_drained & puts_returned & egress_idle & (idle_far == 8'hFF);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_pair = (element != 3'd0) & (element != 3'd5);
  assign element_end  = (!element_pair | phase) & (element_down ? (address == 8'd0) : (address == 8'hFF));
  assign run_end      = (element == 3'd5) & element_end;

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  always_comb begin
    op_valid      = (state == RUN);
    op_write      = (element == 3'd0) | (element_pair & phase);
    op_background = (element == 3'd2) | (element == 3'd4) ? (phase == 1'b0) : ((element == 3'd1) | (element == 3'd3)) & phase;
  end

  // Enable and the start toggle of one update cross on separate synchronizers. Each path is
  // bounded to one core period, so with clock skew and a cycle of metastability the toggle can
  // arrive up to three cycles ahead of its enable. Its change is taken two cycles late, which
  // leaves it at most one cycle ahead, as the clearing below allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= 3'd0;
      start_pending <= 1'b0;
      enable_before <= 1'b0;
    end else begin
      start_history <= {start_history[1:0], start_level};
      enable_before <= enable;
      if (start_history[2] != start_history[1]) begin
        start_pending <= 1'b1;
      end else if (state == PRESET || state == LEAVE || (state == FUNCTIONAL && !enable && !enable_before)) begin
        start_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= FUNCTIONAL;
      wait_count  <= 6'd0;
      element     <= 3'd0;
      address     <= 8'd0;
      phase       <= 1'b0;
      clear_fail  <= 1'b0;
      clear_pulse <= 1'b0;
      memory_mode <= 1'b0;
    end else begin
      clear_fail  <= 1'b0;
      clear_pulse <= 1'b0;
      case (state)
        FUNCTIONAL: begin
          wait_count <= 6'd0;
          if (enable) begin
            state <= DRAIN;
          end
        end
        // the block must stay quiet for a while, since idle flags arrive through registers
        DRAIN: begin
          wait_count <= quiet ? wait_count + 6'd1 : 6'd0;
          if (wait_count == 6'd15) begin
            wait_count  <= 6'd0;
            memory_mode <= enable;
            if (enable) begin
              state <= MODE;
            end else begin
              state <= LEAVE;
            end
          end
        end
        MODE: begin
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= 6'd0;
          end else if (start_pending) begin
            state      <= PRESET;
            clear_fail <= 1'b1;
            wait_count <= 6'd0;
          end
        end
        // wait for the cleared fail bits to come back
        PRESET: begin
          wait_count <= wait_count + 6'd1;
          element    <= 3'd0;
          address    <= 8'd0;
          phase      <= 1'b0;
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= 6'd0;
          end else if (wait_count == 6'd31) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= 6'd0;
          end else begin
            if (element_pair) begin
              phase <= !phase;
            end
            if (!element_pair || phase) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
            end
            if (run_end) begin
              state      <= FLUSH;
              wait_count <= 6'd0;
            end
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 6'd1;
          if (!enable) begin
            state      <= LEAVE;
            wait_count <= 6'd0;
          end else if (wait_count == 6'd31) begin
            state <= MODE;
          end
        end
        // every entry starts the count at 0, so the clearing pulse is never skipped
        LEAVE: begin
          memory_mode <= 1'b0;
          wait_count  <= wait_count + 6'd1;
          if (wait_count == 6'd3) begin
            clear_pulse <= 1'b1;
          end
          if (wait_count == 6'd31) begin
            state <= SWEEP;
          end
        end
        default: begin
          if (all_ready) begin
            state <= FUNCTIONAL;
          end
        end
      endcase
    end
  end

  assign hold = (state != FUNCTIONAL);

  // table commands wait from the drain until the exit sweep has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_hold <= 1'b0;
    end else begin
      command_hold <= (state != FUNCTIONAL);
    end
  end

  // results
  logic       done;
  logic       fail;
  logic       captured;
  logic [2:0] first_slice;
  logic [7:0] failing;
  logic       checking;

  assign checking = (state == RUN) | (state == FLUSH);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      failing[s] = (fail_far[s] != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done        <= 1'b0;
      fail        <= 1'b0;
      captured    <= 1'b0;
      first_slice <= 3'd0;
    end else begin
      if (clear_fail) begin
        done     <= 1'b0;
        fail     <= 1'b0;
        captured <= 1'b0;
      end else if (checking) begin
        if (failing != 8'd0) begin
          fail <= 1'b1;
        end
        if (!captured && failing != 8'd0) begin
          captured <= 1'b1;
          for (int s = 7; s >= 0; s--) begin
            if (failing[s]) begin
              first_slice <= 3'(s);
            end
          end
        end
        if (state == FLUSH && wait_count == 6'd31 && enable) begin
          done <= 1'b1;
        end
      end
    end
  end

  // status word for the test clock
  // The word leaves flops, and done rises one cycle after the other fields
  // are final and falls before they change, so a capture that sees done
  // also sees the final result. The fields hold while done is shown.
  // The fields pass one register, fields_q, on their way into the word: they
  // select among the slice-side failure registers, and from those into the
  // word in one cycle run top-r26 missed setup by up to 383.2 ps with global
  // routing's parasitics. The word's done bit is set three cycles after done,
  // one cycle after the word has taken the final fields from fields_q.
  logic [1:0]  done_settled;
  logic [23:0] fields;
  logic [23:0] fields_q;

  assign fields = {captured ? failing : 8'd0,
                   captured ? addr_far[first_slice] : 8'd0,
                   captured ? mem_far[first_slice] : 3'd0,
                   first_slice,
                   (state == PRESET) | checking,
                   fail};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_settled <= 2'd0;
      fields_q     <= 24'd0;
      status       <= 25'd0;
    end else begin
      done_settled <= {done_settled[0], done};
      fields_q     <= fields;
      status[0]    <= done & done_settled[1];
      if (!status[0]) begin
        status[24:1] <= fields_q;
      end
    end
  end

  assign core_status = {fail, done, (state != FUNCTIONAL), open & all_ready & (state == FUNCTIONAL)};

  // broadcast, with the same number of registers to every slice
  logic [13:0] issue;
  logic [13:0] spread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue  <= 14'd0;
      spread <= 14'd0;
    end else begin
      issue  <= {clear_pulse, clear_fail, memory_mode, op_valid, op_write, op_background, address};
      spread <= issue;
    end
  end

  // one copy for each slice, kept apart in synthesis to sit beside it
  for (genvar s = 0; s < 8; s++) begin : g_slice_bus
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_bist_en[s]    <= 1'b0;
        slice_bist_valid[s] <= 1'b0;
        slice_bist_clear[s] <= 1'b0;
        slice_clear[s]      <= 1'b0;
      end else begin
        slice_bist_en[s]    <= spread[11];
        slice_bist_valid[s] <= spread[10];
        slice_bist_clear[s] <= spread[12];
        slice_clear[s]      <= spread[13];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_bist_we[s]   <= spread[9];
      slice_bist_bg[s]   <= spread[8];
      slice_bist_addr[s] <= spread[7:0];
    end
  end

endmodule
