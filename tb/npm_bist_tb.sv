module npm_bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic rst_n = 0;
  always #0.5 clk = ~clk;

  logic        tap_enable = 0;
  logic        tap_start = 0;
  logic [24:0] status;
  logic        hold, command_hold, open;
  logic [3:0]  core_status;
  logic [7:0]  slice_idle = 8'hFF;
  logic [7:0]  slice_ready = 8'h00;
  logic [6:0]  slice_fail [8];
  logic [2:0]  slice_fail_mem [8];
  logic [7:0]  slice_fail_addr [8];
  logic [7:0]  slice_bist_en, slice_bist_valid, slice_bist_we, slice_bist_bg, slice_bist_clear, slice_clear;
  logic [7:0]  slice_bist_addr [8];

  npm_bist u (
    .clk(clk), .rst_n(rst_n), .tap_enable(tap_enable), .tap_start(tap_start), .status(status),
    .ingress_drained(1'b1), .puts_returned(1'b1), .egress_idle(1'b1), .hold(hold), .command_hold(command_hold),
    .open(open), .core_status(core_status), .slice_idle(slice_idle), .slice_ready(slice_ready),
    .slice_fail(slice_fail), .slice_fail_mem(slice_fail_mem), .slice_fail_addr(slice_fail_addr),
    .slice_bist_en(slice_bist_en), .slice_bist_valid(slice_bist_valid), .slice_bist_we(slice_bist_we),
    .slice_bist_bg(slice_bist_bg), .slice_bist_addr(slice_bist_addr), .slice_bist_clear(slice_bist_clear),
    .slice_clear(slice_clear));

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // slices: a 260-cycle sweep after reset and after each clear
  int sweep_left = 300;
  always @(posedge clk) begin
    if (slice_clear[0]) sweep_left <= 262;
    else if (sweep_left > 0) sweep_left <= sweep_left - 1;
    slice_ready <= (sweep_left == 0) ? 8'hFF : 8'h00;
  end

  // a failure in slice 2 in the last checking cycles, so the fields move late
  bit inject = 0;
  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_fail[s] <= (inject && s == 2) ? 7'h04 : 7'h00;
      slice_fail_mem[s] <= 3'd2;
      if (slice_bist_clear[s]) slice_fail_addr[s] <= 8'd0;
      else if (inject && s == 2 && slice_fail[s] == 0) slice_fail_addr[s] <= 8'(cycle);
    end
  end
  always @(posedge clk) inject <= (u.state == u.FLUSH) && (u.wait_count >= 6'd27);

  // status word ordering: done changes only at edges where the other bits hold
  logic [24:0] last_status = '0;
  int rises = 0;
  always @(posedge clk) begin
    #0.1;
    if (status[0] != last_status[0] && status[24:1] != last_status[24:1]) begin
      errors++;
      $display("[%0d] ERROR done %s at the edge where the fields change: %h -> %h", cycle,
               status[0] ? "rises" : "falls", last_status, status);
    end
    if (status[0] && last_status[0] && status[24:1] != last_status[24:1]) begin
      errors++;
      $display("[%0d] ERROR fields change while done is shown: %h -> %h", cycle, last_status, status);
    end
    if (status[0] && !last_status[0]) rises++;
    last_status = status;
  end

  bit saw_preset = 0;
  always @(posedge clk) if (u.state == u.PRESET) saw_preset = 1;

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_functional();
    int start = cycle;
    while (u.state != u.FUNCTIONAL && cycle - start < 2000) @(posedge clk);
    if (u.state != u.FUNCTIONAL) begin errors++; $display("ERROR not back in FUNCTIONAL"); end
    cycles(10);
  endtask

  // enable and the start toggle change at one TAP edge and cross through separate synchronizers;
  // lead is how many cycles earlier the toggle reaches the controller (negative: later)
  task automatic tap_update(bit enable, bit toggle_flip, int lead);
    @(posedge clk); #0.2;
    if (lead >= 0) begin
      if (toggle_flip) tap_start = ~tap_start;
      repeat (lead) begin @(posedge clk); #0.2; end
      tap_enable = enable;
    end else begin
      tap_enable = enable;
      repeat (-lead) begin @(posedge clk); #0.2; end
      if (toggle_flip) tap_start = ~tap_start;
    end
  endtask

  int min_lead = -4;
  int max_lead = 3;
  int points[$];

  // run clears, exit sweeps and operations since the last clear, as the slices see them
  int run_clears = 0;
  int exit_sweeps = 0;
  int operations = 0;
  int since_clear = 0;
  always @(posedge clk) begin
    since_clear <= since_clear + 1;
    if (slice_bist_clear[0]) begin
      run_clears <= run_clears + 1;
      operations <= 0;
      since_clear <= 1;
    end else if (slice_bist_valid[0]) begin
      operations <= operations + 1;
    end
    if (slice_clear[0]) exit_sweeps <= exit_sweeps + 1;
  end

  task automatic wait_clear();
    int start = cycle;
    int clears = run_clears;
    while (run_clears == clears && cycle - start < 4000) cycles(1);
    if (run_clears == clears) begin errors++; $display("ERROR no run started"); end
  endtask

  task automatic wait_done();
    int start = cycle;
    while (!status[0] && cycle - start < 4000) cycles(1);
    if (!status[0]) begin errors++; $display("ERROR run not done"); end
  endtask

  // A test reset clears enable and the start toggle at once, and each crosses on its own
  // synchronizer. The toggle changes only after an odd number of starts. A run is aborted unless
  // done was set before the enable's fall reached the controller.
  task automatic test_reset_case(bit odd, int at, int lead);
    string what;
    int clears;
    int sweeps;
    int operations_after;
    bit done_before_abort;
    bit [24:0] status_before;

    what = $sformatf("%s starts, %s, lead %0d", odd ? "odd" : "even", at < 0 ? "idle" : $sformatf("%0d cycles into the run", at), lead);
    tap_update(1, 1, 0);
    wait_clear();
    if (!odd) begin
      wait_done();
      cycles(20);
      tap_update(1, 1, 0);
      wait_clear();
    end
    if (at < 0) begin
      wait_done();
      cycles(20);
    end else begin
      while (since_clear < at) cycles(1);
    end

    status_before = status;
    clears = run_clears;
    sweeps = exit_sweeps;
    tap_update(0, tap_start, lead);
    while (u.enable) begin @(posedge clk); #0.1; end
    done_before_abort = u.done;
    wait_functional();
    if (run_clears != clears) begin errors++; $display("ERROR %s: test reset started a run", what); end
    if (exit_sweeps != sweeps + 1) begin errors++; $display("ERROR %s: %0d exit sweeps", what, exit_sweeps - sweeps); end
    if (hold || command_hold || core_status[1:0] != 2'b01 || slice_bist_en != 0) begin
      errors++;
      $display("ERROR %s: core status %b, hold %b, command hold %b, bist_en %h after the exit", what, core_status, hold, command_hold, slice_bist_en);
    end
    if (status[2] || status[0] != done_before_abort) begin
      errors++;
      $display("ERROR %s: status %h, done %s set before the abort", what, status, done_before_abort ? "was" : "was not");
    end
    if (at < 0 && status != status_before) begin errors++; $display("ERROR %s: status %h, was %h", what, status, status_before); end

    // enable alone afterwards starts no run
    operations_after = operations;
    tap_update(1, 0, 0);
    cycles(200);
    if (run_clears != clears || operations != operations_after) begin
      errors++;
      $display("ERROR %s: enable alone started a run", what);
    end
    tap_update(0, 0, 0);
    wait_functional();
  endtask

  initial begin
    cycles(5);
    rst_n = 1;
    while (!open) cycles(1);
    cycles(5);
    void'($value$plusargs("min_lead=%d", min_lead));
    void'($value$plusargs("max_lead=%d", max_lead));
    for (int lead = min_lead; lead <= max_lead; lead++) begin
      int start;
      int r0;
      r0 = rises;
      // start: enable and start in one update
      saw_preset = 0;
      tap_update(1, 1, lead);
      start = cycle;
      while (rises == r0 && cycle - start < 4000) cycles(1);
      if (rises == r0 || !saw_preset) begin
        errors++;
        $display("ERROR lead %0d: run did not start (state %0d, start_pending %0d)", lead, u.state, u.start_pending);
      end else
        $display("lead %0d: run started, done after %0d cycles, status %h", lead, cycle - start, status);
      // test reset in BIST mode: enable falls and the toggle returns to 0
      saw_preset = 0;
      if (tap_start != 1) begin errors++; $display("ERROR toggle bookkeeping"); end
      tap_update(0, 1, lead);
      wait_functional();
      if (saw_preset) begin errors++; $display("ERROR lead %0d: test reset started a run", lead); end
      if (!status[0]) begin errors++; $display("ERROR lead %0d: done lost at the test reset", lead); end
      // enable alone afterwards starts no run
      tap_update(1, 0, 0);
      cycles(200);
      if (saw_preset) begin errors++; $display("ERROR lead %0d: enable alone started a run", lead); end
      tap_update(0, 0, 0);
      wait_functional();
    end

    // test resets in BIST mode, idle and at points through a run and into its flush
    points = '{-1, 4, 20, 35, 1000};
    for (int at = 2575; at <= 2635; at++) points.push_back(at);
    for (int odd = 1; odd >= 0; odd--) begin
      for (int lead = -3; lead <= 3; lead++) begin
        foreach (points[i]) test_reset_case(odd[0], points[i], lead);
      end
    end
    $display("%0d done rises checked", rises);
    if (errors == 0) $display("UNIT PASS"); else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL, watchdog");
    $finish;
  end
endmodule
