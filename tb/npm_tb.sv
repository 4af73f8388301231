module npm_tb;
  import npm_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [63:0] WINDOW_AREA = 64'h8000_1000_0000_0000;
  localparam bit [63:0] RING_AREA = 64'hC000_7000_0000_0000;
  localparam bit [31:0] ID_VALUE = 32'h4E50_4D01;
  localparam bit [31:0] IDCODE_VALUE = 32'h14E5_0001;
  localparam bit [15:0] ANONYMOUS_TAG_BASE = 16'hA000;
  localparam int ANONYMOUS_STREAM = 31;
  // a stream write with its furthest waiting record 2 ahead: 2 + 28 cycles
  // (Interface, Commands), and about 20 for the write and the status reads
  localparam int STREAM_WRITE_BUSY = 50;
  // distance of the waiting record at which the third record reaches done
  // stage one in the cycle of the waiting record's release
  localparam int UNPARK_DISTANCE = 23;

  localparam int OP_MATCH_WRITE = 1;
  localparam int OP_MATCH_READ = 2;
  localparam int OP_DESC_WRITE = 3;
  localparam int OP_DESC_READ = 4;
  localparam int OP_STREAM_WRITE = 5;
  localparam int OP_STREAM_READ = 6;
  localparam int OP_SKIP = 7;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_ARG0 = 16'h0010;
  localparam bit [15:0] REG_COMMAND = 16'h0020;
  localparam bit [15:0] REG_RESULT0 = 16'h0030;
  localparam bit [15:0] REG_HEADERS = 16'h0040;
  localparam bit [15:0] REG_FRAMING_ERRORS = 16'h0044;
  localparam bit [15:0] REG_BIST_RESULT = 16'h0048;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // clocks
  real period_ns = 0.9411;
  logic clk = 0;
  logic tck = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // tck is unrelated to clk and starts at an odd offset, and tck_stopped holds it low
  bit tck_stopped = 0;
  real tck_half_ns = 10.0;

  initial begin
    #7.3;
    forever #(tck_half_ns) tck = tck_stopped ? 1'b0 : ~tck;
  end

  // device under test
  logic rst_n = 0;
  logic ctl_rst_n = 0;
  logic ctl_phase;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic net_hdr_valid = 0;
  logic net_hdr_ready;
  logic [127:0] net_hdr_data = '0;
  logic net_pld_valid = 0;
  logic net_pld_ready;
  logic [255:0] net_pld_data = '0;
  logic net_pld_last = 0;

  logic host_dep_valid;
  logic host_dep_ready = 0;
  logic [63:0] host_dep_addr;
  logic [255:0] host_dep_data;
  logic [31:0] host_dep_strb;
  logic host_ring_valid;
  logic host_ring_ready = 0;
  logic [63:0] host_ring_addr;
  logic [255:0] host_ring_data;
  logic [31:0] host_ring_strb;
  logic host_cnt_valid;
  logic host_cnt_ready = 0;
  logic [63:0] host_cnt_addr;
  logic [63:0] host_cnt_data;

  logic axil_awvalid = 0;
  logic axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [15:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  npm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .ctl_phase       (ctl_phase),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .net_hdr_valid   (net_hdr_valid),
    .net_hdr_ready   (net_hdr_ready),
    .net_hdr_data    (net_hdr_data),
    .net_pld_valid   (net_pld_valid),
    .net_pld_ready   (net_pld_ready),
    .net_pld_data    (net_pld_data),
    .net_pld_last    (net_pld_last),
    .host_dep_valid  (host_dep_valid),
    .host_dep_ready  (host_dep_ready),
    .host_dep_addr   (host_dep_addr),
    .host_dep_data   (host_dep_data),
    .host_dep_strb   (host_dep_strb),
    .host_ring_valid (host_ring_valid),
    .host_ring_ready (host_ring_ready),
    .host_ring_addr  (host_ring_addr),
    .host_ring_data  (host_ring_data),
    .host_ring_strb  (host_ring_strb),
    .host_cnt_valid  (host_cnt_valid),
    .host_cnt_ready  (host_cnt_ready),
    .host_cnt_addr   (host_cnt_addr),
    .host_cnt_data   (host_cnt_data),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp)
  );

  npm_model model = new();
  string test_name = "workload";
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("[%0d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) error(message);
  endfunction

  // run state seen by the edge process
  bit checking = 0;
  bit core_quiet = 0;
  int core_quiet_from = 0;
  int core_quiet_until = 0;
  bit ctl_quiet = 0;
  int ctl_quiet_from = 0;
  int ctl_quiet_until = 0;

  // network driver
  npm_put header_queue[$];
  npm_put payload_queue[$];
  int payload_flit = 0;
  int next_put_id = 1;
  int header_gap_percent = 0;
  int payload_gap_percent = 0;
  int header_spacing = 1;
  int header_wait = 0;
  bit header_hold = 0;
  bit keep_span = 1;
  bit payload_hold = 0;
  int headers_accepted = 0;
  int headers_since_reset = 0;
  int flits_accepted = 0;
  longint payload_bytes_accepted = 0;
  int flits_owed = 0;
  bit header_taken_now = 0;
  bit flit_taken_now = 0;
  int header_edge[int];
  int put_length[int];
  bit first_beat_seen[int];
  int latency_of[int];
  int put_done_edge[int];

  // host responders
  int dep_ready_percent = 100;
  int ring_ready_percent = 100;
  int cnt_ready_percent = 100;
  int dep_drop_period = 0;
  int drop_after_put = -1;
  int drop_delay = 0;
  int dep_drop_cycle = -1;
  bit ring_hold = 0;
  bit cnt_hold = 0;
  int records_accepted[int];
  int adds_accepted[int];
  bit active_key[int];
  bit loose_key[int];
  int overflow_records = 0;
  int deposit_beats = 0;
  int ring_beats = 0;
  int counter_adds = 0;

  // control master
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
  } axil_request_t;

  axil_request_t axil_queue[$];
  int axil_state = 0;
  bit axil_aw_done = 0;
  bit axil_w_done = 0;
  int axil_issued = 0;
  int axil_finished = 0;
  bit [31:0] axil_data_out = '0;
  bit axil_abort_request = 0;
  bit [31:0] arg_cache[4];
  bit arg_known[4];

  // sampled outputs of the cycle in progress
  bit s_ctl_phase = 0;
  bit s_net_hdr_ready = 0;
  bit s_net_pld_ready = 0;
  bit s_dep_valid = 0;
  bit [63:0] s_dep_addr;
  bit [255:0] s_dep_data;
  bit [31:0] s_dep_strb;
  bit s_ring_valid = 0;
  bit [63:0] s_ring_addr;
  bit [255:0] s_ring_data;
  bit [31:0] s_ring_strb;
  bit s_cnt_valid = 0;
  bit [63:0] s_cnt_addr;
  bit [63:0] s_cnt_data;
  bit s_awready = 0;
  bit s_wready = 0;
  bit s_bvalid = 0;
  bit [1:0] s_bresp;
  bit s_arready = 0;
  bit s_rvalid = 0;
  bit [31:0] s_rdata;
  bit [1:0] s_rresp;

  // network edge
  function automatic void network_edge(int edge_index);
    bit header_taken = net_hdr_valid && s_net_hdr_ready;
    bit flit_taken = net_pld_valid && s_net_pld_ready;
    int new_flits = 0;
    header_taken_now = header_taken;
    flit_taken_now = flit_taken;
    if (header_taken) begin
      npm_put p = header_queue.pop_front();
      model.put(p);
      header_edge[p.id] = edge_index;
      put_length[p.id] = int'(hdr_length(p.header));
      headers_accepted++;
      headers_since_reset++;
      new_flits = flits_of(hdr_length(p.header));
      header_wait = header_spacing - 1;
    end else if (header_wait > 0) begin
      header_wait--;
    end
    if (flit_taken) begin
      if (flits_owed == 0 && new_flits == 0) error("flit accepted ahead of its header");
      flits_accepted++;
      payload_bytes_accepted += 32;
      payload_flit++;
      if (payload_flit == payload_queue[0].flits.size()) begin
        void'(payload_queue.pop_front());
        payload_flit = 0;
      end
    end
    flits_owed += new_flits - int'(flit_taken);
  endfunction

  // a sender keeps each ordered stream within the reorder span of its first record not yet written
  function automatic bit within_span(bit [127:0] header);
    bit ordered;
    int key = model.predict_key(header, ordered);
    bit [15:0] distance = hdr_sequence(header) - model.first_undelivered(key);
    return !ordered || distance >= 16'h8000 || distance < REORDER_SPAN;
  endfunction

  function automatic void network_drive();
    if (!net_hdr_valid || header_taken_now) begin
      bit offer = header_queue.size() > 0 && !header_hold && header_wait == 0 &&
                  ($urandom_range(99) >= header_gap_percent);
      if (offer && keep_span) offer = within_span(header_queue[0].header);
      net_hdr_valid <= offer;
      if (offer) net_hdr_data <= header_queue[0].header;
    end
    if (!net_pld_valid || flit_taken_now) begin
      bit offer = payload_queue.size() > 0 && !payload_hold && ($urandom_range(99) >= payload_gap_percent);
      net_pld_valid <= offer;
      if (offer) begin
        net_pld_data <= payload_queue[0].flits[payload_flit];
        net_pld_last <= payload_queue[0].last_bits[payload_flit];
      end
    end
  endfunction

  // deposit port
  function automatic void deposit_edge(int edge_index);
    beat_t b;
    if (!(s_dep_valid && host_dep_ready)) return;
    deposit_beats++;
    if (model.deposits.size() == 0) begin
      error($sformatf("unexpected deposit beat at %h", s_dep_addr));
      return;
    end
    b = model.deposits.pop_front();
    if (s_dep_addr != b.addr || s_dep_strb != b.strb || (s_dep_data & strobe_mask(b.strb)) != b.data)
      error($sformatf("put %0d deposit beat: addr %h strb %h, expected addr %h strb %h%s", b.put, s_dep_addr,
                      s_dep_strb, b.addr, b.strb,
                      (s_dep_data & strobe_mask(b.strb)) != b.data ? ", data differs" : ""));
    if (b.last) put_done_edge[b.put] = edge_index;
    if (b.last && b.put == drop_after_put) dep_drop_cycle = edge_index + drop_delay;
  endfunction

  function automatic bit [255:0] strobe_mask(bit [31:0] strb);
    bit [255:0] m;
    for (int j = 0; j < 32; j++) m[8*j +: 8] = {8{strb[j]}};
    return m;
  endfunction

  // counter adds, checked against ring records accepted at earlier edges
  function automatic void counter_edge(int edge_index);
    int key = -1;
    if (!(s_cnt_valid && host_cnt_ready)) return;
    counter_adds++;
    foreach (active_key[k]) begin
      if (key < 0 && model.counter_of(k) == s_cnt_addr && adds_accepted[k] < records_accepted[k]) key = k;
    end
    if (key < 0) begin
      error($sformatf("counter add %0d at %h covers no accepted record", s_cnt_data, s_cnt_addr));
      return;
    end
    if (s_cnt_data == 0 || s_cnt_data > 4 || adds_accepted[key] + int'(s_cnt_data) > records_accepted[key])
      error($sformatf("counter add %0d at %h, stream %0d.%0d has %0d records and %0d added", s_cnt_data,
                      s_cnt_addr, key / 128, key % 128, records_accepted[key], adds_accepted[key]));
    adds_accepted[key] += int'(s_cnt_data);
  endfunction

  // ring port
  function automatic void ring_edge(int edge_index);
    int present = 0;
    if (!(s_ring_valid && host_ring_ready)) return;
    ring_beats++;
    if (s_ring_addr[4:0] != 0) error($sformatf("ring beat address %h not 32-byte aligned", s_ring_addr));
    for (int half = 0; half < 2; half++) begin
      bit [15:0] strb = s_ring_strb[16*half +: 16];
      bit [63:0] addr = {s_ring_addr[63:5], 5'h0} + 64'(16 * half);
      bit [127:0] record = s_ring_data[128*half +: 128];
      int key = -1;
      if (strb != 16'hFFFF) begin
        if (strb != 0) error($sformatf("ring strobes %h split a record", s_ring_strb));
        continue;
      end
      present++;
      foreach (active_key[k]) begin
        if (key < 0 && model.records[k].size() > 0 && model.records[k][0].addr == addr) key = k;
      end
      if (key < 0 && loose_record(addr, record, edge_index)) continue;
      if (key < 0) begin
        int owner = model.key_of_address(addr, 1);
        if (owner >= 0 && model.records[owner].size() > 0) begin
          error($sformatf("stream %0d.%0d record at %h: %h, expected at %h: %h", owner / 128, owner % 128, addr,
                          record, model.records[owner][0].addr, model.records[owner][0].record));
          // step over the missing records so that one loss is reported once
          foreach (model.records[owner][i]) begin
            if (model.records[owner][i].addr == addr) begin
              repeat (i) void'(model.records[owner].pop_front());
              key = owner;
              break;
            end
          end
        end else error($sformatf("unexpected record at %h: %h", addr, record));
        if (key < 0) continue;
      end
      begin
        record_t r = model.records[key].pop_front();
        if ((record & ~r.ignore) != (r.record & ~r.ignore))
          error($sformatf("stream %0d.%0d record at %h: %h, expected %h", key / 128, key % 128, addr, record,
                          r.record));
        if (model.put_beats.exists(r.put) && model.put_beats[r.put] > 0) begin
          if (!put_done_edge.exists(r.put) || put_done_edge[r.put] >= edge_index)
            error($sformatf("record of put %0d written before its last deposit beat", r.put));
        end
        if (record[FLAG_OVERFLOW]) overflow_records++;
        records_accepted[key]++;
      end
    end
    if (present == 0) error("ring beat with no record");
  endfunction

  // a record of a loose stream: any record of the stream sent and not yet
  // written, anywhere in its ring, with any stale, overflow and gap flags
  function automatic bit loose_record(bit [63:0] addr, bit [127:0] record, int edge_index);
    record_t r;
    bit [127:0] flags = '0;
    flags[FLAG_GAP:FLAG_STALE] = '1;
    foreach (loose_key[k]) begin
      if (addr >= model.ring_base_of(k) && addr < model.ring_base_of(k) + model.ring_bytes_of(k)) begin
        if (!model.loose_take(k, record, r)) begin
          error($sformatf("stream %0d.%0d record at %h: %h, sent no such put or written twice", k / 128, k % 128,
                          addr, record));
          return 1;
        end
        if ((record & ~flags & ~r.ignore) != (r.record & ~flags & ~r.ignore))
          error($sformatf("stream %0d.%0d record at %h: %h, expected %h apart from flags", k / 128, k % 128, addr,
                          record, r.record));
        if (model.put_beats[r.put] > 0 && (!put_done_edge.exists(r.put) || put_done_edge[r.put] >= edge_index))
          error($sformatf("record of put %0d written before its last deposit beat", r.put));
        records_accepted[k]++;
        return 1;
      end
    end
    return 0;
  endfunction

  // control port, acting only on control-clock edges
  function automatic void control_edge(bit control_edge_past);
    if (axil_abort_request) begin
      axil_abort_request = 0;
      if (axil_state != 0) begin
        axil_finished++;
        void'(axil_queue.pop_front());
      end
      axil_state = 0;
      axil_awvalid <= 0;
      axil_wvalid <= 0;
      axil_arvalid <= 0;
      axil_bready <= 0;
      axil_rready <= 0;
      return;
    end
    if (!control_edge_past) return;
    case (axil_state)
      1: begin
        if (axil_awvalid && s_awready) axil_aw_done = 1;
        if (axil_wvalid && s_wready) axil_w_done = 1;
        if (axil_aw_done && axil_w_done) axil_state = 2;
      end
      3: begin
        if (axil_arvalid && s_arready) axil_state = 4;
      end
      2: begin
        if (axil_bready && s_bvalid) begin
          check(s_bresp == 0, "write response not OKAY");
          axil_state = 0;
          axil_finished++;
          void'(axil_queue.pop_front());
        end
      end
      4: begin
        if (axil_rready && s_rvalid) begin
          check(s_rresp == 0, "read response not OKAY");
          axil_data_out = s_rdata;
          axil_state = 0;
          axil_finished++;
          void'(axil_queue.pop_front());
        end
      end
      default: ;
    endcase
    if (axil_state == 0 && axil_queue.size() > 0 && ctl_rst_n) begin
      axil_request_t q = axil_queue[0];
      if (q.write) begin
        axil_state = 1;
        axil_aw_done = 0;
        axil_w_done = 0;
        axil_awaddr <= q.addr;
        axil_wdata <= q.data;
        axil_wstrb <= q.strb;
      end else begin
        axil_state = 3;
        axil_araddr <= q.addr;
      end
    end
    axil_awvalid <= axil_state == 1 && !axil_aw_done;
    axil_wvalid <= axil_state == 1 && !axil_w_done;
    axil_arvalid <= axil_state == 3;
    axil_bready <= axil_state == 2 && $urandom_range(3) != 0;
    axil_rready <= axil_state == 4 && $urandom_range(3) != 0;
  endfunction

  // outputs of the new cycle, with the handshake stability checks
  function automatic void sample_outputs(bit control_edge_past);
    bit dep_held = s_dep_valid && !host_dep_ready;
    bit ring_held = s_ring_valid && !host_ring_ready;
    bit cnt_held = s_cnt_valid && !host_cnt_ready;
    bit b_held = s_bvalid && !(axil_bready && control_edge_past);
    bit r_held = s_rvalid && !(axil_rready && control_edge_past);
    bit [1:0] old_b = {s_bvalid, s_bresp != 0};
    bit [31:0] old_r = s_rdata;
    bit old_rvalid = s_rvalid;
    bit old_awready = s_awready;
    bit old_wready = s_wready;
    bit old_arready = s_arready;
    bit core_checked = checking && !core_quiet && rst_n;
    bit ctl_checked = checking && !ctl_quiet && ctl_rst_n;

    if (core_checked && dep_held && !(host_dep_valid && host_dep_addr == s_dep_addr &&
                                      host_dep_data == s_dep_data && host_dep_strb == s_dep_strb))
      error("deposit beat changed before it was accepted");
    if (core_checked && ring_held && !(host_ring_valid && host_ring_addr == s_ring_addr &&
                                       host_ring_data == s_ring_data && host_ring_strb == s_ring_strb))
      error("ring beat changed before it was accepted");
    if (core_checked && cnt_held && !(host_cnt_valid && host_cnt_addr == s_cnt_addr && host_cnt_data == s_cnt_data))
      error("counter add changed before it was accepted");
    if (ctl_checked && b_held && !axil_bvalid) error("write response withdrawn");
    if (ctl_checked && r_held && !(axil_rvalid && axil_rdata == s_rdata)) error("read data changed before it was accepted");
    if (ctl_checked && !control_edge_past &&
        (axil_awready != old_awready || axil_wready != old_wready || axil_arready != old_arready ||
         axil_bvalid != old_b[1] || axil_rvalid != old_rvalid || (axil_rvalid && axil_rdata != old_r)))
      error("control port changed between control-clock edges");
    if (checking && $isunknown({ctl_phase, tdo, net_hdr_ready, net_pld_ready, host_dep_valid, host_ring_valid,
                                host_cnt_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                                axil_rvalid}))
      error("unknown value on a control output");

    s_ctl_phase = ctl_phase;
    s_net_hdr_ready = net_hdr_ready;
    s_net_pld_ready = net_pld_ready;
    s_dep_valid = host_dep_valid;
    s_dep_addr = host_dep_addr;
    s_dep_data = host_dep_data;
    s_dep_strb = host_dep_strb;
    s_ring_valid = host_ring_valid;
    s_ring_addr = host_ring_addr;
    s_ring_data = host_ring_data;
    s_ring_strb = host_ring_strb;
    s_cnt_valid = host_cnt_valid;
    s_cnt_addr = host_cnt_addr;
    s_cnt_data = host_cnt_data;
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_bvalid = axil_bvalid;
    s_bresp = axil_bresp;
    s_arready = axil_arready;
    s_rvalid = axil_rvalid;
    s_rdata = axil_rdata;
    s_rresp = axil_rresp;
  endfunction

  // latency of the first beat of each put
  function automatic void latency_sample(int edge_index);
    if (!s_dep_valid || model.deposits.size() == 0) return;
    begin
      int id = model.deposits[0].put;
      if (!first_beat_seen.exists(id) && header_edge.exists(id)) begin
        first_beat_seen[id] = 1;
        latency_of[id] = edge_index - header_edge[id];
      end
    end
  endfunction

  function automatic void host_drive(int edge_index);
    bit drop = (dep_drop_period > 0 && (edge_index % dep_drop_period) == 0) || edge_index == dep_drop_cycle;
    host_dep_ready <= !drop && $urandom_range(99) < dep_ready_percent;
    host_ring_ready <= !ring_hold && $urandom_range(99) < ring_ready_percent;
    host_cnt_ready <= !cnt_hold && $urandom_range(99) < cnt_ready_percent;
  endfunction

  // reset windows: what the ports must show while a reset acts
  function automatic void reset_checks(int edge_index);
    if (core_quiet && edge_index >= core_quiet_from && edge_index <= core_quiet_until) begin
      if (host_dep_valid || host_ring_valid || host_cnt_valid) error("host valid during core reset");
      if (net_hdr_ready || net_pld_ready) error("network ready during core reset");
      if (axil_awready || axil_wready || axil_arready) error("control ready during core reset");
    end
    if (ctl_quiet && edge_index >= ctl_quiet_from && edge_index <= ctl_quiet_until) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        error("control port active during control reset");
    end
  endfunction

  always @(negedge clk) begin
    int edge_index;
    bit control_edge_past;
    edge_index = cycle;
    control_edge_past = s_ctl_phase;
    header_taken_now = 0;
    flit_taken_now = 0;
    if (checking && !core_quiet) begin
      network_edge(edge_index);
      deposit_edge(edge_index);
      counter_edge(edge_index);
      ring_edge(edge_index);
    end
    control_edge(control_edge_past);
    reset_checks(edge_index);
    sample_outputs(control_edge_past);
    if (checking && !core_quiet) latency_sample(edge_index);
    network_drive();
    host_drive(edge_index);
  end

  // waiting tasks
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_header_ready(int limit, string what);
    int start = cycle;
    while (!net_hdr_ready && cycle - start < limit) @(negedge clk);
    check(net_hdr_ready, $sformatf("net_hdr_ready still low %0d cycles after %s", limit, what));
  endtask

  function automatic bit outputs_settled();
    if (model.deposits.size() != 0 || model.pending_records() != 0) return 0;
    if (header_queue.size() != 0 || payload_queue.size() != 0) return 0;
    foreach (active_key[k]) if (adds_accepted[k] != records_accepted[k]) return 0;
    return !s_dep_valid && !s_ring_valid && !s_cnt_valid;
  endfunction

  // until no header has been accepted for the given number of cycles
  task automatic wait_headers_idle(int span);
    int quiet = 0;
    while (quiet < span) begin
      int count = headers_accepted;
      @(negedge clk);
      quiet = headers_accepted == count ? quiet + 1 : 0;
    end
  endtask

  // every expected beat, record and add has been seen
  task automatic wait_quiet(int limit = 4000);
    int start = cycle;
    while (!outputs_settled() && cycle - start < limit) @(negedge clk);
    cycles(8);
    if (!outputs_settled()) begin
      error($sformatf("not settled after %0d cycles: %0d headers and %0d puts of flits unsent, %0d beats and %0d records due",
                      limit, header_queue.size(), payload_queue.size(), model.deposits.size(),
                      model.pending_records()));
      for (int k = 0; k < KEYS; k++) begin
        if (model.records[k].size() > 0)
          error($sformatf("stream %0d.%0d: %0d records due, next at %h sequence %0d", k / 128, k % 128,
                          model.records[k].size(), model.records[k][0].addr, model.records[k][0].record[15:0]));
        if (active_key.exists(k) && adds_accepted[k] != records_accepted[k])
          error($sformatf("stream %0d.%0d: %0d records written, %0d counted", k / 128, k % 128,
                          records_accepted[k], adds_accepted[k]));
      end
      stop_run();
    end
  endtask

  // network traffic
  function automatic npm_put make_put(bit [10:0] window, bit [15:0] tag, bit [15:0] seq_number, bit [31:0] offset,
                                      bit [15:0] length);
    npm_put p;
    int id = next_put_id;
    bit [127:0] header = make_header(window, tag, seq_number, offset, length, 16'($urandom()), 21'(id));
    next_put_id++;
    // the header goes through a variable because Verilator 5.046 passes zero for a call inside new()
    p = new(id, header);
    p.fill_random();
    return p;
  endfunction

  function automatic void queue_put(npm_put p);
    header_queue.push_back(p);
    if (p.flits.size() > 0) payload_queue.push_back(p);
  endfunction

  function automatic void send(bit [10:0] window, bit [15:0] tag, bit [15:0] seq_number, bit [31:0] offset,
                               bit [15:0] length);
    queue_put(make_put(window, tag, seq_number, offset, length));
  endfunction

  task automatic wait_sent(int limit = 20000);
    int start = cycle;
    while ((header_queue.size() > 0 || payload_queue.size() > 0) && cycle - start < limit) @(negedge clk);
    if (header_queue.size() != 0 || payload_queue.size() != 0) begin
      error("network port stalled");
      stop_run();
    end
  endtask

  // control master tasks
  task automatic axil_post(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
    axil_queue.push_back('{write: write, addr: addr, data: data, strb: strb});
    axil_issued++;
  endtask

  task automatic axil_wait(int ticket, int limit = 3000);
    int start = cycle;
    while (axil_finished < ticket && cycle - start < limit) @(negedge clk);
    if (axil_finished < ticket) begin
      error("control access did not complete");
      stop_run();
    end
  endtask

  task automatic axil_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axil_post(1, addr, data, strb);
    axil_wait(axil_issued);
  endtask

  task automatic axil_read(bit [15:0] addr, output bit [31:0] data);
    axil_post(0, addr, 0, 0);
    axil_wait(axil_issued);
    data = axil_data_out;
  endtask

  task automatic expect_register(bit [15:0] addr, bit [31:0] value, string name);
    bit [31:0] data;
    axil_read(addr, data);
    check(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic wait_command(output bit [31:0] status);
    for (int i = 0; i < 200; i++) begin
      axil_read(REG_STATUS, status);
      if (!status[4]) return;
    end
    error("command still busy");
    stop_run();
  endtask

  task automatic command_post(int opcode, int slice, int index, int way, bit [127:0] args, int arg_words);
    for (int i = 0; i < arg_words; i++) begin
      if (!arg_known[i] || arg_cache[i] != args[32*i +: 32]) begin
        axil_write(REG_ARG0 + 16'(4 * i), args[32*i +: 32]);
        arg_cache[i] = args[32*i +: 32];
        arg_known[i] = 1;
      end
    end
    axil_write(REG_COMMAND, {14'h0, 2'(way), 8'(index), 1'b0, 3'(slice), 4'(opcode)});
  endtask

  task automatic command(int opcode, int slice, int index, int way, bit [127:0] args, int arg_words,
                         output bit [127:0] result);
    bit [31:0] status;
    command_post(opcode, slice, index, way, args, arg_words);
    wait_command(status);
    result = '0;
    if (opcode == OP_MATCH_READ || opcode == OP_DESC_READ || opcode == OP_STREAM_READ) begin
      for (int i = 0; i < 4; i++) begin
        bit [31:0] word;
        axil_read(REG_RESULT0 + 16'(4 * i), word);
        result[32*i +: 32] = word;
      end
    end
  endtask

  function automatic void forget_arguments();
    foreach (arg_known[i]) arg_known[i] = 0;
  endfunction

  task automatic match_write(int slice, int set, int way, bit [32:0] entry);
    bit [127:0] result;
    model.match_write(slice, set, way, entry);
    command(OP_MATCH_WRITE, slice, set, way, {95'h0, entry}, 2, result);
  endtask

  task automatic desc_write(int slice, int index, bit [63:0] word);
    bit [127:0] result;
    model.desc_write(slice, index, word);
    command(OP_DESC_WRITE, slice, index, 0, {64'h0, word}, 2, result);
  endtask

  task automatic stream_write(int slice, int stream, context_t c);
    bit [127:0] result;
    bit [127:0] word = context_word(c);
    model.stream_write(slice, stream, word);
    command(OP_STREAM_WRITE, slice, stream, 0, word, 4, result);
    active_key[key_of(slice, stream)] = 1;
    if (!records_accepted.exists(key_of(slice, stream))) begin
      records_accepted[key_of(slice, stream)] = 0;
      adds_accepted[key_of(slice, stream)] = 0;
    end
  endtask

  task automatic skip(int slice, int stream, bit [15:0] target);
    bit [127:0] result;
    model.skip(slice, stream, target);
    command(OP_SKIP, slice, stream, 0, {112'h0, target}, 1, result);
  endtask

  task automatic expect_stream(int slice, int stream, string what);
    bit [127:0] result;
    bit [127:0] expected = model.stream_read(slice, stream);
    command(OP_STREAM_READ, slice, stream, 0, '0, 0, result);
    check(result[103:0] == expected[103:0], $sformatf("%s: stream %0d.%0d reads %h, expected %h", what, slice,
                                                      stream, result[103:0], expected[103:0]));
  endtask

  // configuration tasks
  function automatic bit [63:0] window_address(int slice, int index);
    return WINDOW_AREA + (64'(slice * 256 + index) << 24);
  endfunction

  function automatic bit [63:0] ring_address(int slice, int stream);
    return RING_AREA + (64'(key_of(slice, stream)) << 21);
  endfunction

  task automatic setup_window(int slice, int index, int size = 4, bit enable = 1);
    desc_write(slice, index, desc_word(window_address(slice, index) >> 12, 4'(size), enable, 7'(ANONYMOUS_STREAM)));
  endtask

  task automatic setup_stream(int slice, int stream, bit arrival, int limit = 96, bit [15:0] next = 0,
                              int ring_size = 0);
    context_t c;
    c.next = next;
    c.write_index = 16'($urandom());
    c.ring_base = ring_address(slice, stream) >> 12;
    c.ring_size = 4'(ring_size);
    c.arrival = arrival;
    c.limit = 7'(limit);
    stream_write(slice, stream, c);
  endtask

  // a matched stream: window, tag, match entry in the lowest free way and its context
  typedef struct {
    int slice;
    int index;
    bit [10:0] window;
    bit [15:0] tag;
    int stream;
    bit arrival;
    bit [15:0] seq_number;
  } target_t;

  target_t targets[$];
  int ways_used[int];

  task automatic add_target(output int handle, input int slice, int index, bit [15:0] tag, int stream,
                            bit arrival, int limit = 96, bit [15:0] next = 0);
    target_t t;
    int set = int'(set_of(8'(index), tag));
    int way;
    if (!ways_used.exists(slice * 256 + set)) ways_used[slice * 256 + set] = 0;
    way = ways_used[slice * 256 + set];
    ways_used[slice * 256 + set] = way + 1;
    match_write(slice, set, way, match_entry(1, 8'(index), tag, 7'(stream)));
    setup_stream(slice, stream, arrival, limit, next);
    t.slice = slice;
    t.index = index;
    t.window = window_for(slice, 8'(index));
    t.tag = tag;
    t.stream = stream;
    t.arrival = arrival;
    t.seq_number = next;
    handle = targets.size();
    targets.push_back(t);
  endtask

  task automatic setup_anonymous(int slice);
    setup_stream(slice, ANONYMOUS_STREAM, 1);
  endtask

  function automatic void send_next(int handle, bit [31:0] offset, bit [15:0] length);
    send(targets[handle].window, targets[handle].tag, targets[handle].seq_number, offset, length);
    targets[handle].seq_number++;
  endfunction

  function automatic void send_sequence(int handle, bit [15:0] seq_number, bit [31:0] offset = 0,
                                        bit [15:0] length = 32);
    send(targets[handle].window, targets[handle].tag, seq_number, offset, length);
  endfunction

  function automatic void send_miss(int handle, bit [15:0] seq_number, bit [31:0] offset, bit [15:0] length);
    send(targets[handle].window, ANONYMOUS_TAG_BASE + 16'(next_put_id), seq_number, offset, length);
  endfunction

  function automatic bit [31:0] aligned_offset(int window_bytes, int length);
    return 32'(32 * $urandom_range(0, (window_bytes - length) / 32));
  endfunction

  // TAP driver
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tap_abort = 0;
  int tap_unchecked = 8;

  function automatic tap_state_t tap_next(tap_state_t s, bit m);
    case (s)
      TAP_RESET: return m ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return m ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return m ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return m ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return m ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return m ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return m ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return m ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return m ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return m ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return m ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return m ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return m ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return m ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return m ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return m ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is 0 outside the shift states
  always @(posedge tck) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      tap_unchecked <= 8;
    end else begin
      if (tap_unchecked > 0) tap_unchecked <= tap_unchecked - 1;
      else if (checking && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        error("tdo not 0 outside Shift-IR and Shift-DR");
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // clk edges counted at the last falling TCK edge in Update-DR
  int update_dr_fall = 0;

  always @(negedge tck) begin
    if (tap_state == TAP_UPDATE_DR) update_dr_fall = cycle;
  end

  task automatic tap_step(bit m, bit d, output bit out);
    out = 0;
    if (tap_abort) return;
    @(negedge tck);
    if (tap_abort) return;
    tms <= m;
    tdi <= d;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    repeat (5) tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_scan(bit instruction, int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1, 0, out);
    if (instruction) tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      if (tap_abort) return;
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_scan(1, 4, 64'(code), captured);
    if (!tap_abort) check(captured[3:0] == 4'b0001, $sformatf("instruction register captures %b", captured[3:0]));
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_scan(0, length, data_in, data_out);
  endtask

  task automatic tap_pulse_reset();
    @(negedge tck);
    trst_n <= 0;
    tms <= 1;
    repeat (5) @(negedge tck);
    trst_n <= 1;
    repeat (6) @(negedge tck);
  endtask

  task automatic bist_status(output bit [31:0] status);
    bit [63:0] d;
    tap_data(32, 0, d);
    status = d[31:0];
  endtask

  // resets
  task automatic power_on();
    rst_n = 0;
    ctl_rst_n = 0;
    trst_n = 0;
    #100;
    @(negedge clk);
    rst_n = 1;
    ctl_rst_n = 1;
    trst_n = 1;
    checking = 1;
    wait_header_ready(300, "power-on reset");
    forget_arguments();
  endtask

  // a run that has lost its way ends at once, so that a failing design costs little time
  function automatic void stop_run();
    $display("%0d errors, stopped at cycle %0d", errors, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    wait_quiet();
    $display("%0d cycles: %0d headers, %0d flits, %0d deposit beats, %0d ring beats, %0d counter adds", cycle,
             headers_accepted, flits_accepted, deposit_beats, ring_beats, counter_adds);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // window of steady traffic for the throughput figures
  task automatic measure_rate(int skip_cycles, int window_cycles, output real headers_per_cycle,
                              output real flits_per_cycle, output real bytes_per_cycle);
    int headers_start;
    int flits_start;
    longint bytes_start;
    cycles(skip_cycles);
    headers_start = headers_accepted;
    flits_start = flits_accepted;
    bytes_start = payload_bytes_accepted;
    cycles(window_cycles);
    headers_per_cycle = real'(headers_accepted - headers_start) / window_cycles;
    flits_per_cycle = real'(flits_accepted - flits_start) / window_cycles;
    bytes_per_cycle = real'(payload_bytes_accepted - bytes_start) / window_cycles;
  endtask

  // sustained minimum-size puts over every slice
  task automatic test_workload();
    int handles[8][$];
    real headers_per_cycle;
    real flits_per_cycle;
    real bytes_per_cycle;
    for (int s = 0; s < 8; s++) begin
      setup_anonymous(s);
      for (int w = 0; w < 2; w++) begin
        setup_window(s, 1 + w);
        for (int t = 0; t < 2; t++) begin
          int h;
          add_target(h, s, 1 + w, 16'h1000 + 16'(16 * w + t), 2 * w + t, t[0]);
          handles[s].push_back(h);
        end
      end
    end
    for (int i = 0; i < 3200; i++) begin
      int s = i % 8;
      if ($urandom_range(15) == 0) send_miss(handles[s][0], 16'(i), aligned_offset(65536, 32), 32);
      else send_next(handles[s][$urandom_range(handles[s].size() - 1)], aligned_offset(65536, 32), 32);
    end
    measure_rate(400, 2400, headers_per_cycle, flits_per_cycle, bytes_per_cycle);
    $display("FIGURE payload_gbyte_s %0.2f", bytes_per_cycle / period_ns);
    $display("FIGURE header_mega_per_s %0.1f", 1000.0 * headers_per_cycle / period_ns);
    wait_sent();
    wait_quiet(6000);
  endtask

  // one put at a time into each slice
  task automatic test_latency();
    int handles[8];
    int worst = 0;
    for (int s = 0; s < 8; s++) begin
      setup_anonymous(s);
      setup_window(s, 9);
      add_target(handles[s], s, 9, 16'h2200 + 16'(s), 1, 0);
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 8; s++) begin
        int id = next_put_id;
        send_next(handles[s], aligned_offset(65536, 128), round == 2 ? 16'd128 : 16'd32);
        wait_sent();
        wait_quiet();
        if (!latency_of.exists(id)) error($sformatf("no latency measured for put %0d", id));
        else if (latency_of[id] > worst) worst = latency_of[id];
      end
    end
    $display("FIGURE deposit_latency_cycles %0d", worst);
    check(worst <= 14, $sformatf("deposit latency %0d cycles, limit 14", worst));
  endtask

  // reorder, loss, skip, stale and overflow cases
  task automatic test_ordering();
    int h;
    int lost;
    int jump;
    int limited;
    int far;
    int edge_case;
    int late;
    int arrival;
    int ordered[$];
    bit [15:0] plan[$][$];
    for (int s = 1; s < 8; s += 3) begin
      setup_anonymous(s);
      setup_window(s, 30);
      setup_window(s, 31);
    end

    // arrivals 5, 7, 6
    add_target(h, 1, 30, 16'h3013, 3, 0, 96, 5);
    send_sequence(h, 5);
    send_sequence(h, 7);
    send_sequence(h, 6);
    wait_sent();
    wait_quiet();
    expect_stream(1, 3, "after arrivals 5 7 6");

    // random reorder within the span across three slices
    for (int s = 1; s < 8; s += 3)
      for (int n = 0; n < 2; n++) begin
        add_target(h, s, 30, 16'h3000 + 16'(16 * s + n), n, 0);
        ordered.push_back(h);
      end
    add_target(arrival, 4, 30, 16'h3042, 2, 1);
    foreach (ordered[i]) begin
      bit [15:0] q[$];
      for (int block = 0; block < 6; block++) begin
        bit [15:0] part[$];
        for (int k = 0; k < 8; k++) part.push_back(16'(8 * block + k));
        part.shuffle();
        foreach (part[k]) q.push_back(part[k]);
      end
      plan.push_back(q);
    end
    header_gap_percent = 20;
    payload_gap_percent = 10;
    dep_ready_percent = 70;
    ring_ready_percent = 80;
    cnt_ready_percent = 80;
    for (int left = 48 * ordered.size(); left > 0;) begin
      int i = $urandom_range(ordered.size() - 1);
      if (plan[i].size() == 0) continue;
      send_sequence(ordered[i], plan[i].pop_front(), 32'($urandom_range(0, 60000)), 16'($urandom_range(1, 100)));
      if ($urandom_range(3) == 0) send_next(arrival, 32'($urandom_range(0, 60000)), 16'($urandom_range(0, 70)));
      left--;
    end
    wait_sent();
    wait_quiet(10000);
    header_gap_percent = 0;
    payload_gap_percent = 0;
    dep_ready_percent = 100;
    ring_ready_percent = 100;
    cnt_ready_percent = 100;
    foreach (ordered[i]) targets[ordered[i]].seq_number = 48;

    // a lost put: the stream waits, its neighbours keep order, a skip recovers it
    add_target(lost, 4, 31, 16'h3143, 3, 0);
    for (int q = 1; q <= 10; q++) begin
      send_sequence(lost, 16'(q));
      send_next(ordered[2], aligned_offset(65536, 64), 64);
      send_next(arrival, aligned_offset(65536, 32), 32);
    end
    wait_sent();
    wait_quiet();
    expect_stream(4, 3, "ten records behind a lost put");
    skip(4, 3, 1);
    wait_quiet();
    for (int q = 11; q <= 13; q++) send_sequence(lost, 16'(q));
    wait_sent();
    wait_quiet();
    expect_stream(4, 3, "after skip");

    // a skip whose target lies ahead
    add_target(jump, 4, 31, 16'h3144, 4, 0);
    send_sequence(jump, 2);
    send_sequence(jump, 3);
    wait_sent();
    wait_quiet();
    skip(4, 4, 5);
    wait_quiet();
    send_sequence(jump, 5);
    send_sequence(jump, 6);
    wait_sent();
    wait_quiet();
    expect_stream(4, 4, "after skip ahead");
    skip_between();

    // a done pulse in the cycle that ends a skip, with the put moved around the command
    add_target(late, 1, 31, 16'h3115, 5, 0, 96, 6);
    for (int shift = -8; shift <= 8; shift++) begin
      bit [15:0] base = 16'(6 + 4 * (shift + 8));
      bit [31:0] status;
      axil_write(REG_ARG0, {16'h0, base + 16'd2});
      arg_cache[0] = {16'h0, base + 16'd2};
      arg_known[0] = 1;
      if (shift < 0) begin
        send_sequence(late, base + 2);
        cycles(-shift);
      end
      model.skip(1, 5, base + 2);
      axil_post(1, REG_COMMAND, {14'h0, 2'd0, 8'd5, 1'b0, 3'd1, 4'(OP_SKIP)}, 4'hF);
      if (shift >= 0) begin
        cycles(shift);
        send_sequence(late, base + 2);
      end
      axil_wait(axil_issued);
      wait_command(status);
      wait_sent();
      wait_quiet();
      send_sequence(late, base + 3);
      wait_sent();
      wait_quiet();
    end
    expect_stream(1, 5, "after skips around a done pulse");

    // stale sequences, including a distance of exactly 2^15
    // a stale record may leave before or after an in-order one deposited with it, so each waits alone
    send_sequence(lost, 3);
    wait_sent();
    wait_quiet();
    send_sequence(lost, 14);
    wait_sent();
    wait_quiet();
    send_sequence(lost, 16'(15 + 32768));
    wait_sent();
    wait_quiet();
    send_sequence(lost, 15);
    wait_sent();
    wait_quiet();
    expect_stream(4, 3, "after stale records");

    // the waiting limit reached while the first put is late
    add_target(limited, 6, 30, 16'h3062, 2, 0, 4);
    for (int q = 1; q <= 4; q++) send_sequence(limited, 16'(q));
    wait_sent();
    wait_quiet();
    expect_stream(6, 2, "four records at the limit");
    send_sequence(limited, 5);
    wait_sent();
    wait_quiet();
    send_sequence(limited, 0);
    for (int q = 6; q <= 8; q++) send_sequence(limited, 16'(q));
    wait_sent();
    wait_quiet();
    expect_stream(6, 2, "after overflow flush");

    // a record at the first distance beyond the span
    add_target(far, 6, 31, 16'h3163, 3, 0);
    send_sequence(far, 1);
    send_sequence(far, 2);
    wait_sent();
    wait_quiet();
    keep_span = 0;
    send_sequence(far, 96);
    wait_sent();
    wait_quiet();
    keep_span = 1;
    send_sequence(far, 97);
    wait_sent();
    wait_quiet();
    expect_stream(6, 3, "after a record beyond the span");

    // the last distance inside the span waits
    add_target(edge_case, 6, 31, 16'h3164, 4, 0);
    send_sequence(edge_case, 95);
    for (int q = 0; q < 95; q++) send_sequence(edge_case, 16'(q), aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(6, 4, "after distance 95");

    key_collisions();
    slot_cases();
  endtask

  // a skip whose target lies between two waiting records writes the lower
  // one only, and the higher one waits for the numbers from the target on
  task automatic skip_between();
    int h;
    add_target(h, 4, 31, 16'h3146, 6, 0, 20, 7300);
    send_sequence(h, 7302);
    send_sequence(h, 7310);
    wait_sent();
    wait_quiet();
    skip(4, 6, 7305);
    wait_quiet();
    expect_stream(4, 6, "after a skip between two waiting records");
    for (int q = 7305; q < 7310; q++) send_sequence(h, 16'(q));
    wait_sent();
    wait_quiet();
    expect_stream(4, 6, "after the numbers from the skip's target");
  endtask

  // two records of a stream whose numbers agree in their low 8 bits: a copy
  // of a waiting number, and a record 256 ahead of a waiting one
  task automatic key_collisions();
    int alias_pair;
    int copied;
    add_target(alias_pair, 6, 30, 16'h3065, 5, 0, 20, 100);
    send_sequence(alias_pair, 105);
    wait_sent();
    wait_quiet();
    keep_span = 0;
    send_sequence(alias_pair, 361);
    wait_sent();
    wait_quiet();
    keep_span = 1;
    expect_stream(6, 5, "after 105 and 361");

    add_target(copied, 6, 31, 16'h3168, 8, 0, 20, 100);
    send_sequence(copied, 102);
    send_sequence(copied, 102);
    wait_sent();
    wait_quiet();
    expect_stream(6, 8, "after two copies of 102");
    header_spacing = 2;
    for (int q = 100; q <= 400; q++) if (q != 102) send_sequence(copied, 16'(q));
    wait_sent();
    wait_quiet();
    header_spacing = 1;
    expect_stream(6, 8, "after 100 to 400");

    parked_slots();
    cap_check(6, 30, 6, 16'h3066);
  endtask

  // Triples of records that share the low 8 bits, 200 or more ahead of N,
  // sent to every slice in turn while the ring port is held, so that they
  // fill each slice's slots in header order before its flush reaches the
  // first of them: the first of a triple holds the key and the other two
  // wait parked. In the second round two waiting records of another stream
  // come first in each slice, one in the slot offered ahead and one in slot
  // 0, and move the triples up, so that parked records pass through nearly
  // every slot. Overflows follow the stall, so the streams are checked for
  // identity, then for N and the waiting count.
  task automatic parked_slots();
    int handles[8];
    int fillers[8];
    int start;
    int left;
    bit [15:0] next = 1000;
    bit [127:0] result;
    for (int slice = 0; slice < 8; slice++) begin
      add_target(handles[slice], slice, 31, 16'h3169, 9, 0, 96, next);
      add_target(fillers[slice], slice, 31, 16'h316A, 10, 0);
      model.loose[key_of(slice, 9)] = 1;
      loose_key[key_of(slice, 9)] = 1;
    end
    keep_span = 0;
    for (int round = 0; round < 2; round++) begin
      ring_hold = 1;
      for (int slice = 0; slice < 8; slice++) begin
        if (round == 1) begin
          send_sequence(fillers[slice], 1);
          send_sequence(fillers[slice], 2);
        end
        for (int j = 0; j < 42; j++)
          for (int k = 0; k < 3; k++)
            send_sequence(handles[slice], next + 16'(200 + 256 * k + j), aligned_offset(65536, 32), 32);
      end
      wait_headers_idle(40);
      ring_hold = 0;
      wait_sent();
      start = cycle;
      do begin
        @(negedge clk);
        left = 0;
        for (int slice = 0; slice < 8; slice++) left += model.loose_pool[key_of(slice, 9)].size();
      end while (left > 0 && cycle - start < 3000);
      check(left == 0, $sformatf("%0d of the triples' records not written", left));
      next += 16'd754;
      for (int slice = 0; slice < 8; slice++) begin
        command(OP_STREAM_READ, slice, 9, 0, '0, 0, result);
        check(result[15:0] == next && result[103:96] == 0,
              $sformatf("stream %0d.9 reads next %0d, %0d waiting, flushing %0d after the triples, expected next %0d",
                        slice, result[15:0], result[102:96], result[103], next));
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      send_sequence(fillers[slice], 0);
      model.loose[key_of(slice, 9)] = 0;
      loose_key.delete(key_of(slice, 9));
    end
    wait_sent();
    wait_quiet();
    keep_span = 1;
  endtask

  // the slice's 96 waiting records: 95 of one stream behind its first
  // number and one of another behind its own, none with the overflow flag
  task automatic cap_check(int slice, int index, int stream, bit [15:0] tag);
    int held;
    int other;
    add_target(held, slice, index, tag, stream, 0);
    add_target(other, slice, index, tag + 16'd1, stream + 1, 0, 96, 1);
    for (int q = 1; q <= 95; q++) send_sequence(held, 16'(q));
    send_sequence(other, 2);
    wait_sent();
    wait_quiet();
    expect_stream(slice, stream, "95 records behind the first");
    expect_stream(slice, stream + 1, "the slice's 96th waiting record");
    send_sequence(held, 0);
    send_sequence(other, 1);
    wait_sent();
    wait_quiet();
    expect_stream(slice, stream, "after the slice's 96 waiting records");
    expect_stream(slice, stream + 1, "after the slice's 96 waiting records");
  endtask

  // slots are taken lowest first, so records that wait in slice 0 fill its
  // slots upwards in header order and park a known record in each
  task automatic slot_cases();
    int held;
    int chain;
    int flushed;
    int stepped;
    int count;
    bit [15:0] first;
    bit [15:0] order[$];
    setup_anonymous(0);
    setup_window(0, 70);
    add_target(held, 0, 70, 16'h7003, 3, 0);
    add_target(chain, 0, 70, 16'h7004, 4, 0);
    add_target(flushed, 0, 70, 16'h7005, 5, 0);

    // 88 waiting records in slots 0 to 87, sequence 1 in slot 52, leaving
    // room under the slice's 96 for records that wait briefly behind their
    // predecessor's release
    for (int q = 2; q <= 88; q++) order.push_back(16'(q));
    order.shuffle();
    order.insert(52, 16'd1);
    foreach (order[i]) send_sequence(held, order[i], aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(0, 3, "88 records waiting in slots 0 to 87");

    // another stream through the slots above, past the waiting ones
    for (int i = 0; i < 8; i++) send_next(chain, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();

    // the long chain drains while the other stream waits at the ready-queue head
    send_sequence(held, 0, aligned_offset(65536, 32), 32);
    for (int i = 0; i < 24; i++) send_next(chain, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(0, 3, "after the chain of 89");
    expect_stream(0, 4, "after the chain of 89");

    // a record that arrives during an overflow flush, beyond its end, waits
    // in slot 85 and must not extend the flush
    for (int q = 90; q <= 172; q++) send_sequence(held, 16'(q), aligned_offset(65536, 32), 32);
    send_sequence(flushed, 90, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    keep_span = 0;
    count = headers_accepted;
    send_sequence(flushed, 96, aligned_offset(65536, 32), 32);
    while (headers_accepted == count) @(negedge clk);
    cycles(40);
    send_sequence(flushed, 99, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    keep_span = 1;
    expect_stream(0, 5, "a record beyond the end of a flush");
    send_sequence(flushed, 97, aligned_offset(65536, 32), 32);
    send_sequence(flushed, 98, aligned_offset(65536, 32), 32);
    send_sequence(held, 89, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(0, 3, "after the second chain");
    expect_stream(0, 5, "after the flush");

    // a stream waits at the ready-queue head through a long flush of another
    // and takes its third record, in slot 91, while it is there; slots 0 to 86
    // hold waiting records, 87 and 88 the flushed stream's
    for (int q = 174; q <= 260; q++) send_sequence(held, 16'(q), aligned_offset(65536, 32), 32);
    send_sequence(flushed, 195, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    keep_span = 0;
    count = headers_accepted;
    send_sequence(flushed, 196, aligned_offset(65536, 32), 32);
    for (int i = 0; i < 2; i++) send_next(chain, aligned_offset(65536, 32), 32);
    while (headers_accepted < count + 3) @(negedge clk);
    keep_span = 1;
    cycles(30);
    for (int i = 0; i < 2; i++) send_next(chain, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    send_sequence(held, 173, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(0, 3, "after the third chain");
    expect_stream(0, 4, "after waiting through a flush");
    expect_stream(0, 5, "after the second flush");

    // the ready-queue head's next record waits in slot 110 while the drain
    // steps through a flush of another stream. Nothing is released before
    // the flush reaches 64, so the 110 records sent ahead of it take slots
    // 0 to 109: 78 waiting, 17 of a stream with a waiting limit of 0, and 15
    // behind the head's. The 17 are spaced by two so that each overflows
    // however far the flush has got.
    add_target(stepped, 0, 70, 16'h7006, 6, 0, 0);
    for (int q = 262; q <= 339; q++) send_sequence(held, 16'(q), aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    first = targets[chain].seq_number;
    for (int q = 64; q <= 96; q += 2) send_sequence(stepped, 16'(q), aligned_offset(65536, 32), 32);
    for (int i = 1; i <= 15; i++) send_sequence(chain, first + 16'(i), aligned_offset(65536, 32), 32);
    send_sequence(chain, first, aligned_offset(65536, 32), 32);
    targets[chain].seq_number = first + 16'd16;
    wait_sent();
    wait_quiet();
    expect_stream(0, 4, "after waiting at the head with its record in slot 110");
    expect_stream(0, 6, "after a flush over 64 missing numbers");
    send_sequence(held, 261, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();
    expect_stream(0, 3, "after the fourth chain");
  endtask

  // full rate into the farthest slice
  task automatic test_farslice();
    int handles[4];
    real headers_per_cycle;
    real flits_per_cycle;
    real bytes_per_cycle;
    setup_anonymous(7);
    setup_window(7, 10);
    setup_window(7, 11);
    for (int n = 0; n < 4; n++) add_target(handles[n], 7, 10 + n / 2, 16'h7100 + 16'(n), n, 0);
    for (int i = 0; i < 1500; i++) send_next(handles[i % 4], aligned_offset(65536, 32), 32);
    measure_rate(300, 1000, headers_per_cycle, flits_per_cycle, bytes_per_cycle);
    $display("farslice ordered streams: %0.3f headers per cycle", headers_per_cycle);
    check(headers_per_cycle >= 0.99, $sformatf("ordered streams into slice 7 at %0.3f headers per cycle",
                                               headers_per_cycle));
    wait_sent();
    wait_quiet(6000);
    for (int i = 0; i < 1500; i++) send_miss(handles[i % 4], 16'(i), aligned_offset(65536, 32), 32);
    measure_rate(300, 1000, headers_per_cycle, flits_per_cycle, bytes_per_cycle);
    $display("farslice anonymous puts: %0.3f headers per cycle", headers_per_cycle);
    check(headers_per_cycle >= 0.99, $sformatf("anonymous puts into slice 7 at %0.3f headers per cycle",
                                               headers_per_cycle));
    wait_sent();
    wait_quiet(6000);
    check(overflow_records == 0, $sformatf("%0d records carry the overflow flag", overflow_records));
  endtask

  // deposits completing on alternate cycles with single-cycle ready drops
  task automatic test_done_alternate();
    int a;
    int b;
    int c;
    int chain;
    setup_anonymous(2);
    setup_window(2, 5);
    add_target(a, 2, 5, 16'h2500, 0, 0);
    add_target(b, 2, 5, 16'h2501, 1, 0);
    add_target(c, 2, 5, 16'h2502, 2, 1);
    add_target(chain, 2, 5, 16'h2503, 3, 0);

    // sixteen puts back to back, so that every put number is reused at once
    for (int i = 0; i < 16; i++) send_next(a, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet();

    // a chain end with a one-cycle ready drop moved over the cycles after the first put
    for (int delay = 0; delay < 5; delay++) begin
      drop_after_put = next_put_id;
      drop_delay = delay;
      send_next(chain, aligned_offset(65536, 32), 32);
      send_next(chain, aligned_offset(65536, 32), 32);
      wait_sent();
      wait_quiet();
    end
    drop_after_put = -1;

    header_spacing = 2;
    dep_drop_period = 7;
    for (int i = 0; i < 200; i++) send_next(a, aligned_offset(65536, 32), 32);
    wait_sent();
    wait_quiet(3000);

    dep_drop_period = 5;
    for (int k = 0; k < 100; k++) begin
      send_sequence(a, 16'(216 + 2 * k + 1));
      send_sequence(b, 16'(2 * k + 1));
      send_sequence(a, 16'(216 + 2 * k));
      send_sequence(b, 16'(2 * k));
    end
    wait_sent();
    wait_quiet(3000);
    targets[a].seq_number = 416;
    targets[b].seq_number = 200;

    header_spacing = 3;
    dep_drop_period = 4;
    for (int i = 0; i < 150; i++) begin
      int pick = $urandom_range(2);
      send_next(pick == 0 ? a : pick == 1 ? b : c, aligned_offset(65536, 64), 64);
    end
    wait_sent();
    wait_quiet(3000);

    header_spacing = 1;
    dep_drop_period = 2;
    for (int k = 0; k < 100; k++) begin
      bit [15:0] base_a = targets[a].seq_number;
      bit [15:0] base_b = targets[b].seq_number;
      send_sequence(a, base_a + 1);
      send_sequence(b, base_b + 1);
      send_sequence(a, base_a);
      send_sequence(b, base_b);
      targets[a].seq_number += 2;
      targets[b].seq_number += 2;
    end
    wait_sent();
    wait_quiet(3000);
    dep_drop_period = 0;
  endtask

  // dropped, empty, misframed, multiply matched and unmatched puts
  task automatic test_errors();
    int disabled;
    int bounded;
    npm_put p;
    bit [15:0] common_tag = 16'h3530;
    int set = int'(set_of(20, common_tag));
    setup_anonymous(3);
    setup_window(3, 20, 0);
    setup_window(3, 21, 4, 0);
    add_target(disabled, 3, 21, 16'h3521, 0, 1);
    add_target(bounded, 3, 20, 16'h3520, 1, 0);

    // disabled window, matched and unmatched
    send_next(disabled, 0, 64);
    send_miss(disabled, 7, 0, 32);
    send_next(disabled, 4096, 0);

    // bounds of a 4 KiB window
    send_next(bounded, 4064, 32);
    send_next(bounded, 4065, 32);
    send_next(bounded, 5000, 0);
    send_next(bounded, 32'hFFFF_FFF0, 32);
    send_next(bounded, 0, 4096);
    send_next(bounded, 1, 4096);
    send_next(bounded, 4096, 0);

    // length 0 between ordinary puts
    send_next(bounded, 64, 64);
    send_next(bounded, 100, 0);
    send_next(bounded, 200, 33);
    send_next(bounded, 300, 0);
    send_next(bounded, 301, 0);
    send_next(bounded, 333, 1);
    wait_sent();
    wait_quiet();

    // last bits that disagree with the length
    p = make_put(targets[bounded].window, targets[bounded].tag, targets[bounded].seq_number++, 512, 96);
    p.last_bits[0] = 1;
    queue_put(p);
    p = make_put(targets[bounded].window, targets[bounded].tag, targets[bounded].seq_number++, 700, 40);
    p.last_bits[1] = 0;
    queue_put(p);
    p = make_put(targets[bounded].window, targets[bounded].tag, targets[bounded].seq_number++, 800, 5);
    p.last_bits[0] = 0;
    queue_put(p);
    send_next(bounded, 900, 64);
    wait_sent();
    wait_quiet();
    expect_register(REG_FRAMING_ERRORS, 3, "FRAMING_ERRORS");

    // several matching ways: the lowest valid one wins
    setup_stream(3, 2, 1);
    setup_stream(3, 4, 1);
    setup_stream(3, 5, 1);
    match_write(3, set, 0, match_entry(0, 20, common_tag, 5));
    match_write(3, set, 1, match_entry(1, 20, common_tag, 2));
    match_write(3, set, 2, match_entry(1, 21, common_tag, 5));
    match_write(3, set, 3, match_entry(1, 20, common_tag, 4));
    for (int i = 0; i < 4; i++) send(window_for(3, 20), common_tag, 16'(i), 32'(64 * i), 32);
    wait_sent();
    wait_quiet();
    match_write(3, set, 1, match_entry(0, 20, common_tag, 2));
    for (int i = 0; i < 4; i++) send(window_for(3, 20), common_tag, 16'(i), 32'(64 * i), 32);
    wait_sent();
    wait_quiet();

    // misses go to the window's anonymous stream with their sequence as received
    for (int i = 0; i < 20; i++) send_miss(bounded, 16'($urandom()), aligned_offset(4096, 64), 16'($urandom_range(0, 64)));
    wait_sent();
    wait_quiet();
    expect_register(REG_HEADERS, 32'(headers_since_reset), "HEADERS");
  endtask

  // unaligned puts of one, two and four flits
  task automatic test_unaligned();
    int handles[8];
    real headers_per_cycle;
    real flits_per_cycle;
    real bytes_per_cycle;
    for (int s = 0; s < 8; s++) begin
      setup_anonymous(s);
      setup_window(s, 40, 8);
      add_target(handles[s], s, 40, 16'h4000 + 16'(s), 0, 1);
    end
    for (int n = 1; n <= 4; n *= 2) begin
      real expected = real'(n) / real'(n + 1);
      for (int i = 0; i < 1200 / n; i++)
        send_next(handles[i % 8], 32'(32 * $urandom_range(0, 16000) + 16), 16'(32 * n));
      measure_rate(300, 800, headers_per_cycle, flits_per_cycle, bytes_per_cycle);
      $display("FIGURE unaligned_%0d_flit_rate %0.3f", n, flits_per_cycle);
      check(flits_per_cycle >= 0.98 * expected, $sformatf("unaligned %0d-flit puts at %0.3f flits per cycle, expected %0.3f",
                                                          n, flits_per_cycle, expected));
      wait_sent();
      wait_quiet(6000);
    end
    dep_ready_percent = 80;
    payload_gap_percent = 10;
    for (int i = 0; i < 200; i++) begin
      int length = $urandom_range(1, 300);
      send_next(handles[$urandom_range(7)], 32'($urandom_range(0, 1048576 - length)), 16'(length));
    end
    wait_sent();
    wait_quiet(8000);
    dep_ready_percent = 100;
    payload_gap_percent = 0;
  endtask

  // registers, commands and their interplay with traffic
  task automatic test_config();
    bit [31:0] word;
    bit [127:0] result;
    bit [15:0] unmapped[6] = '{16'h0004, 16'h000C, 16'h0028, 16'h004C, 16'h0100, 16'hFFFC};
    int reading;
    int fresh;
    int lost;
    bit [15:0] first_tag = 16'h2050;
    bit [15:0] second_tag;
    int set;

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID | 16'h3, ID_VALUE, "ID at byte address 3");
    expect_register(REG_STATUS, 32'h1, "STATUS when idle");
    expect_register(REG_HEADERS, 0, "HEADERS after reset");
    expect_register(REG_FRAMING_ERRORS, 0, "FRAMING_ERRORS after reset");
    expect_register(REG_BIST_RESULT, 0, "BIST_RESULT after reset");
    for (int i = 0; i < 4; i++) expect_register(REG_ARG0 + 16'(4 * i), 0, "ARG after reset");

    // byte strobes and read-only or unmapped addresses
    axil_write(REG_ARG0, 32'h1122_3344);
    axil_write(REG_ARG0, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_ARG0, 32'h11BB_33DD, "ARG0 after a strobed write");
    axil_write(REG_ARG0 + 4, 32'hCAFE_F00D);
    axil_write(REG_ARG0 + 8, 32'h0BAD_BEEF, 4'b1000);
    axil_write(REG_ARG0 + 12, 32'h1234_5678, 4'b0011);
    expect_register(REG_ARG0 + 4, 32'hCAFE_F00D, "ARG1");
    expect_register(REG_ARG0 + 8, 32'h0B00_0000, "ARG2");
    expect_register(REG_ARG0 + 12, 32'h0000_5678, "ARG3");
    forget_arguments();
    axil_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    axil_write(REG_HEADERS, 32'hFFFF_FFFF);
    expect_register(REG_HEADERS, 0, "HEADERS after a write");
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, $sformatf("unmapped %h", unmapped[i]));
    end

    // table writes and reads, parity included
    for (int i = 0; i < 6; i++) begin
      int s = $urandom_range(7);
      int index = $urandom_range(255);
      int way = $urandom_range(3);
      bit [32:0] entry = match_entry(1'($urandom()), 8'($urandom()), 16'($urandom()), 7'($urandom()));
      bit [63:0] desc = {$urandom(), $urandom()};
      match_write(s, index, way, entry);
      command(OP_MATCH_READ, s, index, way, '0, 0, result);
      check(result[33:0] == model.match_read(s, index, way), $sformatf("match %0d.%0d.%0d reads %h, expected %h",
                                                                       s, index, way, result[33:0],
                                                                       model.match_read(s, index, way)));
      desc_write(s, index, desc);
      command(OP_DESC_READ, s, index, 0, '0, 0, result);
      check(result[63:0] == desc, $sformatf("descriptor %0d.%0d reads %h, expected %h", s, index, result[63:0], desc));
    end
    for (int s = 0; s < 8; s++) begin
      setup_stream(s, 20 + s, s[0], 1 + 11 * s, 16'($urandom()), s);
      expect_stream(s, 20 + s, "after a stream write");
    end

    // busy while a read command runs
    axil_write(REG_COMMAND, {14'h0, 2'd2, 8'd77, 1'b0, 3'd5, 4'(OP_MATCH_READ)});
    axil_read(REG_STATUS, word);
    check(word[4], "STATUS busy not set just after a read command");
    wait_command(word);
    for (int i = 0; i < 4; i++) begin
      axil_read(REG_RESULT0 + 16'(4 * i), word);
      check(word == model.match_read(5, 77, 2) >> (32 * i), "RESULT after a read command");
    end

    // two commands back to back: the second waits for the first
    axil_write(REG_COMMAND, {14'h0, 2'd0, 8'd21, 1'b0, 3'd1, 4'(OP_STREAM_READ)});
    axil_write(REG_COMMAND, {14'h0, 2'd0, 8'd22, 1'b0, 3'd2, 4'(OP_STREAM_READ)});
    wait_command(word);
    for (int i = 0; i < 4; i++) begin
      axil_read(REG_RESULT0 + 16'(4 * i), word);
      result[32*i +: 32] = word;
    end
    check(result[103:0] == model.stream_read(2, 22)[103:0], "second of two back-to-back commands");

    // opcodes and indices that do nothing
    command(0, 4, 3, 0, '0, 0, result);
    command(8, 4, 3, 0, '0, 0, result);
    command(15, 4, 3, 0, '0, 0, result);
    command(OP_STREAM_WRITE, 4, 64 + 24, 0, '1, 4, result);
    command(OP_SKIP, 4, 100, 0, '1, 1, result);
    expect_stream(4, 24, "after commands that do nothing");
    command(OP_DESC_READ, 4, 0, 0, '0, 0, result);
    check(result[63:0] == model.desc_read(4, 0), "descriptor after commands that do nothing");

    // traffic through one set while another way of it is written
    setup_anonymous(2);
    setup_window(2, 50);
    add_target(reading, 2, 50, first_tag, 0, 0);
    set = int'(set_of(50, first_tag));
    second_tag = tag_for_set(50, 8'(set), 8'h77);
    setup_stream(2, 1, 0);
    add_target(lost, 2, 50, 16'h2052, 3, 0);
    for (int q = 1; q <= 5; q++) send_sequence(lost, 16'(q));
    wait_sent();
    wait_quiet();
    header_gap_percent = 30;
    for (int i = 0; i < 700; i++) send_next(reading, aligned_offset(65536, 32), 32);
    cycles(100);
    match_write(2, set, 2, match_entry(1, 50, second_tag, 1));
    for (int i = 0; i < 20; i++) send(window_for(2, 50), second_tag, 16'(i), aligned_offset(65536, 32), 32);

    // stream writes, skips and reads during the drain of another stream
    setup_stream(2, 5, 1);
    add_target(fresh, 2, 50, 16'h2055, 5, 1);
    for (int i = 0; i < 20; i++) send_next(fresh, aligned_offset(65536, 32), 32);
    skip(2, 3, 1);
    command(OP_DESC_READ, 2, 50, 0, '0, 0, result);
    check(result[63:0] == model.desc_read(2, 50), "descriptor read during traffic");
    wait_sent();
    wait_quiet(6000);
    header_gap_percent = 0;
    expect_stream(2, 3, "after a skip during traffic");
    expect_stream(2, 0, "after traffic");
    expect_register(REG_HEADERS, 32'(headers_since_reset), "HEADERS after traffic");

    ring_at_zero();
    collision_traffic();
    unpark_race();
    stream_write_bound();
  endtask

  // A record 512 ahead of a waiting one reaches done stage one from the
  // cycle in which the waiting one is released to two cycles after the
  // record 256 ahead, parked behind it, takes the key. It must park behind
  // that record and be written after it. Records of an arrival stream sent
  // ahead of the two free their slots before it comes, and one more takes
  // the slot offered ahead, so that it gets a lower slot than the parked
  // record and a second searchable slot of the key would be found first.
  task automatic unpark_race();
    int h;
    int f;
    add_target(h, 5, 60, 16'h5620, 14, 0);
    add_target(f, 5, 60, 16'h5621, 15, 1);
    keep_span = 0;
    for (int d = UNPARK_DISTANCE - 3; d <= UNPARK_DISTANCE; d++) begin
      bit [15:0] first = targets[h].seq_number;
      for (int k = 0; k < 3; k++) send_next(f, aligned_offset(65536, 32), 32);
      send_sequence(h, first + 16'(d));
      send_sequence(h, first + 16'(d + 256));
      cycles(30);
      send_next(f, aligned_offset(65536, 32), 32);
      send_sequence(h, first + 16'(d + 512));
      wait_sent();
      wait_quiet();
      targets[h].seq_number = first + 16'(d + 513);
      expect_stream(5, 14, $sformatf("after records %0d, 256 and 512 ahead", d));
    end
    keep_span = 1;
  endtask

  // Random traffic of four ordered streams of one slice with a waiting
  // limit of 6, with copies of recent numbers, records 90 to 300 ahead and
  // stalls of the ring port. Records are checked for identity only, because
  // overflows follow the stalls. At rest every stream must count as waiting
  // exactly its records not yet written, and a stream write must release
  // them.
  task automatic collision_traffic();
    int handles[4];
    bit [15:0] base[4] = '{default: 0};
    bit [15:0] recent[4][$];
    bit [7:0] waiting[4];
    bit [127:0] result;
    int beats;
    int quiet;
    int start;
    setup_window(5, 60);
    for (int n = 0; n < 4; n++) begin
      add_target(handles[n], 5, 60, 16'h5600 + 16'(n), 8 + n, 0, 6);
      model.loose[key_of(5, 8 + n)] = 1;
      loose_key[key_of(5, 8 + n)] = 1;
    end
    keep_span = 0;
    for (int i = 0; i < 400; i++) begin
      int n = $urandom_range(3);
      int kind = $urandom_range(99);
      bit [15:0] q;
      if (kind < 20 && recent[n].size() > 0) q = recent[n][$urandom_range(recent[n].size() - 1)];
      else if (kind < 35) q = base[n] + 16'($urandom_range(90, 300));
      else begin
        q = base[n] + 16'($urandom_range(0, 12));
        base[n]++;
      end
      recent[n].push_back(q);
      if (recent[n].size() > 4) void'(recent[n].pop_front());
      send_sequence(handles[n], q, aligned_offset(65536, 32), 32);
    end
    for (int round = 0; round < 2; round++) begin
      cycles(150);
      ring_hold = 1;
      cycles(300);
      ring_hold = 0;
    end
    wait_sent();
    keep_span = 1;

    // at rest: no ring beat for 300 cycles, and none while no stream
    // flushes and the four are read, since a flush can step over 256
    // numbers before it writes its next record
    for (int attempt = 0; attempt < 8; attempt++) begin
      bit moving = 0;
      quiet = 0;
      while (quiet < 300) begin
        beats = ring_beats;
        @(negedge clk);
        quiet = ring_beats == beats ? quiet + 1 : 0;
      end
      beats = ring_beats;
      for (int n = 0; n < 4; n++) begin
        command(OP_STREAM_READ, 5, 8 + n, 0, '0, 0, result);
        waiting[n] = result[103:96];
        moving |= result[103];
      end
      if (!moving && ring_beats == beats) break;
    end
    for (int n = 0; n < 4; n++) begin
      int left = model.loose_pool[key_of(5, 8 + n)].size();
      check(waiting[n] == {1'b0, 7'(left)},
            $sformatf("stream 5.%0d at rest reads %0d waiting records, flushing %0d, with %0d not yet written", 8 + n,
                      waiting[n][6:0], waiting[n][7], left));
    end
    for (int n = 0; n < 4; n++) setup_stream(5, 8 + n, 0, 96, base[n] + 16'd500);
    start = cycle;
    while (cycle - start < 4000) begin
      int left = 0;
      for (int n = 0; n < 4; n++) left += model.loose_pool[key_of(5, 8 + n)].size();
      if (left == 0) break;
      @(negedge clk);
    end
    for (int n = 0; n < 4; n++) begin
      model.loose[key_of(5, 8 + n)] = 0;
      loose_key.delete(key_of(5, 8 + n));
      check(model.loose_pool[key_of(5, 8 + n)].size() == 0,
            $sformatf("stream 5.%0d keeps %0d records after a stream write", 8 + n,
                      model.loose_pool[key_of(5, 8 + n)].size()));
    end
    wait_quiet();
    for (int n = 0; n < 4; n++) expect_stream(5, 8 + n, "after random traffic and a stream write");
    cap_check(5, 60, 12, 16'h5610);
  endtask

  // A stream write to a stream whose every record overflows, with its
  // traffic going on: one put every second cycle with every other number
  // lost, and a waiting limit of 0.
  task automatic stream_write_bound();
    int h;
    int start;
    int busy;
    bit [31:0] status;
    bit [127:0] result;
    bit [127:0] word;
    context_t c;
    setup_window(7, 61);
    add_target(h, 7, 61, 16'h7610, 9, 0, 0, 1000);
    model.loose[key_of(7, 9)] = 1;
    loose_key[key_of(7, 9)] = 1;
    keep_span = 0;
    header_spacing = 2;
    for (int i = 1; i <= 600; i++) send_sequence(h, 16'(1000 + 2 * i), aligned_offset(65536, 32), 32);
    cycles(200);
    c.next = 2000;
    c.write_index = 16'h0100;
    c.ring_base = ring_address(7, 9) >> 12;
    c.ring_size = 0;
    c.arrival = 0;
    c.limit = 0;
    word = context_word(c);
    model.stream_write(7, 9, word);
    for (int i = 0; i < 4; i++) begin
      axil_write(REG_ARG0 + 16'(4 * i), word[32*i +: 32]);
      arg_cache[i] = word[32*i +: 32];
      arg_known[i] = 1;
    end
    start = cycle;
    axil_write(REG_COMMAND, {14'h0, 2'd0, 8'd9, 1'b0, 3'd7, 4'(OP_STREAM_WRITE)});
    do axil_read(REG_STATUS, status); while (status[4] && cycle - start < 1500);
    busy = cycle - start;
    $display("stream write under traffic: busy for %0d cycles", busy);
    check(!status[4] && busy <= STREAM_WRITE_BUSY,
          $sformatf("stream write under traffic busy for %0d cycles, limit %0d", busy, STREAM_WRITE_BUSY));
    wait_sent();
    header_spacing = 1;
    keep_span = 1;
    start = cycle;
    while (model.loose_pool[key_of(7, 9)].size() > 0 && cycle - start < 2000) @(negedge clk);
    model.loose[key_of(7, 9)] = 0;
    loose_key.delete(key_of(7, 9));
    wait_quiet();
    command(OP_STREAM_READ, 7, 9, 0, '0, 0, result);
    check(result[15:0] == 16'd2201 && result[103:96] == 0,
          $sformatf("stream 7.9 reads next %0d, %0d waiting, flushing %0d after its traffic", result[15:0],
                    result[102:96], result[103]));
  endtask

  // a ring may be based at host address 0, where its first beat has line
  // address 0. Every group below is the last traffic before the block goes
  // quiet, so nothing follows its last beat.
  task automatic ring_at_zero();
    int handle;
    context_t c;
    int size_codes[5] = '{0, 0, 0, 0, 8};
    bit [15:0] indices[5] = '{16'd1, 16'd0, 16'd1, 16'h00FF, 16'hFFFF};
    int lengths[5] = '{1, 1, 2, 3, 2};
    setup_window(6, 12);
    add_target(handle, 6, 12, 16'h2612, 4, 0);
    foreach (indices[i]) begin
      bit [15:0] first = targets[handle].seq_number;
      c.next = first;
      c.write_index = indices[i];
      c.ring_base = '0;
      c.ring_size = 4'(size_codes[i]);
      c.arrival = 0;
      c.limit = 7'(96);
      stream_write(6, 4, c);

      // the group's first record goes last, so the group is released as one chain
      for (int k = lengths[i] - 1; k >= 0; k--)
        send_sequence(handle, first + 16'(k), aligned_offset(65536, 32), 32);
      targets[handle].seq_number = first + 16'(lengths[i]);
      wait_sent();
      wait_quiet();
      expect_stream(6, 4, $sformatf("%0d records from index %h of a ring at 0", lengths[i], indices[i]));
    end
  endtask

  // a common setup: one window and two streams in every slice
  int basic[8][2];

  task automatic setup_basic(int index);
    ways_used.delete();
    for (int s = 0; s < 8; s++) begin
      setup_anonymous(s);
      setup_window(s, index);
      add_target(basic[s][0], s, index, 16'h6000 + 16'(s), 0, 0);
      add_target(basic[s][1], s, index, 16'h6100 + 16'(s), 1, 1);
    end
  endtask

  // the tables alone, for after BIST, which keeps the stream contexts
  task automatic setup_tables(int index);
    ways_used.delete();
    for (int s = 0; s < 8; s++) begin
      setup_window(s, index);
      for (int n = 0; n < 2; n++) begin
        bit [15:0] tag = 16'h6000 + 16'(256 * n + s);
        int set = int'(set_of(8'(index), tag));
        if (!ways_used.exists(s * 256 + set)) ways_used[s * 256 + set] = 0;
        match_write(s, set, ways_used[s * 256 + set], match_entry(1, 8'(index), tag, 7'(n)));
        ways_used[s * 256 + set]++;
      end
    end
  endtask

  task automatic send_basic(int count, int length);
    for (int i = 0; i < count; i++)
      send_next(basic[i % 8][$urandom_range(1)], aligned_offset(65536, length), 16'(length));
  endtask

  // state of the bench after a core reset
  function automatic void bench_core_reset();
    header_queue.delete();
    payload_queue.delete();
    payload_flit = 0;
    flits_owed = 0;
    header_wait = 0;
    net_hdr_valid <= 0;
    net_pld_valid <= 0;
    model.clear();
    active_key.delete();
    records_accepted.delete();
    adds_accepted.delete();
    for (int s = 0; s < 8; s++) begin
      active_key[key_of(s, 0)] = 1;
      records_accepted[key_of(s, 0)] = 0;
      adds_accepted[key_of(s, 0)] = 0;
    end
    headers_since_reset = 0;
    ways_used.delete();
  endfunction

  // core reset held for the given cycles, with the port checks paused over it
  task automatic core_reset_pulse(int length);
    rst_n = 0;
    core_quiet = 1;
    core_quiet_from = cycle + 5;
    core_quiet_until = cycle + 1000000;
    bench_core_reset();
    cycles(length);
    rst_n = 1;
    core_quiet_until = cycle + 4;
    core_quiet = 0;
  endtask

  task automatic test_resets();
    bit [31:0] word;
    bit [127:0] result;
    bit [63:0] captured;
    int ready_edge;
    int first_id;
    int ticket;
    bit [63:0] kept = desc_word(52'h0_1234_5678_9, 4'd3, 1, 7'd9);
    bit [127:0] last_result;

    // core reset in the middle of a put, with entries at the sweep's first addresses
    setup_basic(60);
    for (int i = 0; i < 4; i++) begin
      desc_write(0, i, desc_word(52'h0_00AB_CDEF_0 + 52'(i), 4'(i), 1, 7'(i)));
      match_write(0, i, i, match_entry(1, 8'(i), 16'h5A00 + 16'(i), 7'(i)));
    end
    for (int s = 1; s < 8; s++) desc_write(s, 255, desc_word(52'h0_00AB_CDEF_0 + 52'(s), 4'd1, 1, 7'(s)));
    begin
      npm_put p = make_put(targets[basic[2][1]].window, targets[basic[2][1]].tag, targets[basic[2][1]].seq_number++,
                           0, 64);
      p.last_bits[0] = 1;
      queue_put(p);
    end
    send_basic(300, 128);
    while (!(headers_accepted > 40 && payload_flit == 2)) @(negedge clk);
    core_reset_pulse(10);
    first_id = next_put_id;
    send(window_for(5, 60), 16'h6005, 0, 0, 32);
    axil_post(0, REG_ID, 0, 0);
    ticket = axil_issued;
    while (!net_hdr_ready && cycle < core_quiet_until + 300) @(negedge clk);
    check(net_hdr_ready, "net_hdr_ready did not rise after core reset");
    ready_edge = cycle + 1;
    cycles(2);
    check(header_edge.exists(first_id) && header_edge[first_id] == ready_edge,
          "header held across the core reset not accepted in the first ready cycle");
    axil_wait(ticket);
    check(axil_data_out == ID_VALUE, "first control read after core reset");
    wait_quiet();
    expect_register(REG_HEADERS, 1, "HEADERS after core reset");
    expect_register(REG_FRAMING_ERRORS, 0, "FRAMING_ERRORS after core reset");
    forget_arguments();
    for (int i = 0; i < 4; i++) begin
      command(OP_DESC_READ, 0, i, 0, '0, 0, result);
      check(result[63:0] == 0, $sformatf("descriptor 0.%0d reads %h after core reset", i, result[63:0]));
      command(OP_MATCH_READ, 0, i, i, '0, 0, result);
      check(result[33:0] == 0, $sformatf("match 0.%0d.%0d reads %h after core reset", i, i, result[33:0]));
    end
    for (int s = 1; s < 8; s++) begin
      command(OP_DESC_READ, s, 255, 0, '0, 0, result);
      check(result[63:0] == 0, $sformatf("descriptor %0d.255 reads %h after core reset", s, result[63:0]));
    end
    setup_basic(60);
    send_basic(200, 64);
    wait_sent();
    wait_quiet();

    // control reset during an access, with traffic running; RESULT is on the
    // core clock and keeps the last read across it
    command(OP_DESC_READ, 1, 60, 0, '0, 0, result);
    last_result = result;
    check(result[63:0] == model.desc_read(1, 60), "descriptor 1.60 before the control reset");
    header_gap_percent = 50;
    send_basic(600, 32);
    axil_write(REG_ARG0, kept[31:0]);
    axil_write(REG_ARG0 + 4, kept[63:32]);
    axil_write(REG_COMMAND, {14'h0, 2'd0, 8'd200, 1'b0, 3'd0, 4'(OP_DESC_WRITE)});
    model.desc_write(0, 200, kept);
    cycles(4);
    axil_post(1, REG_ARG0 + 8, 32'h5555_AAAA, 4'hF);
    ticket = axil_issued;
    cycles(3);
    ctl_rst_n = 0;
    axil_abort_request = 1;
    ctl_quiet = 1;
    ctl_quiet_from = cycle + 9;
    ctl_quiet_until = cycle + 1000000;
    cycles(12);
    axil_wait(ticket);
    ctl_rst_n = 1;
    ctl_quiet_until = cycle + 7;
    axil_post(0, REG_ARG0 + 8, 0, 0);
    ticket = axil_issued;
    axil_wait(ticket);
    check(axil_data_out == 0, "ARG2 not cleared by the control reset");
    ctl_quiet = 0;
    forget_arguments();
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_ARG0 + 16'(4 * i), 0, "ARG after control reset");
      expect_register(REG_RESULT0 + 16'(4 * i), last_result[32*i +: 32], "RESULT after control reset");
    end
    expect_register(REG_ID, ID_VALUE, "ID after control reset");
    command(OP_DESC_READ, 0, 200, 0, '0, 0, result);
    check(result[63:0] == kept, "command passed to the core before the control reset was lost");
    wait_sent();
    wait_quiet();

    // test reset during a shift, with traffic running
    send_basic(600, 32);
    tap_reset();
    fork
      begin
        bit [63:0] lost;
        tap_data(32, 0, lost);
      end
    join_none
    repeat (12) @(negedge tck);
    tap_abort = 1;
    tap_pulse_reset();
    tap_abort = 0;
    begin
      bit out;
      tap_step(0, 0, out);
    end
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after test reset reads %h", captured[31:0]));
    wait_sent();
    wait_quiet();
    header_gap_percent = 0;
  endtask

  // wait for done through the TAP, reading three status bits per scan
  task automatic bist_wait_done(int limit, output int seen_at);
    bit [63:0] status;
    int start = cycle;
    seen_at = -1;
    tap_instruction(IR_BIST_STATUS);
    while (cycle - start < limit) begin
      tap_data(3, 0, status);
      if (status[0]) begin
        seen_at = cycle;
        return;
      end
    end
    error("BIST done not seen");
  endtask

  task automatic bist_control(bit [1:0] value);
    bit [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(2, 64'(value), captured);
  endtask

  // status after a failing run: done, fail, first slice, memory and address, failing slices
  function automatic bit [31:0] bist_failure(int slice, int memory, int address, bit [7:0] slices);
    return {7'd0, slices, 8'(address), 3'(memory), 3'(slice), 3'b011};
  endfunction

  // another run in BIST mode, on the faults planted in the memory models
  task automatic bist_fault_run(bit [31:0] expected, string what);
    bit [63:0] captured;
    bit [31:0] word;
    int start;
    int done_at;

    start = cycle;
    bist_control(2'b11);
    bist_wait_done(60000, done_at);
    check(done_at - start >= 2560 && done_at - start < 50000, $sformatf("BIST run with %s took %0d cycles", what, done_at - start));
    tap_data(32, 0, captured);
    check(captured[31:0] == expected, $sformatf("BIST status %h with %s, expected %h", captured[31:0], what, expected));
    axil_read(REG_BIST_RESULT, word);
    check(word == captured[31:0], $sformatf("BIST_RESULT %h differs from the TAP's %h", word, captured[31:0]));
    axil_read(REG_STATUS, word);
    check(word[3:0] == 4'b1110, $sformatf("STATUS %h after a failing run", word));
    $display("BIST run with %s: %0d cycles, status %h", what, done_at - start, captured[31:0]);
  endtask

  task automatic check_tables_cleared(string what);
    bit [127:0] result;
    command(OP_DESC_READ, 3, 60, 0, '0, 0, result);
    check(result[63:0] == 0, $sformatf("descriptor not cleared %s", what));
    command(OP_MATCH_READ, 3, int'(set_of(60, 16'h6003)), 0, '0, 0, result);
    check(result[33:0] == 0, $sformatf("match entry not cleared %s", what));
  endtask

  // a table write issued in BIST mode stays busy
  task automatic bist_held_command(int opcode, int slice, int index, int way, bit [63:0] value, string what);
    bit [31:0] status;
    axil_read(REG_STATUS, status);
    check(status[1], $sformatf("STATUS %h before %s, BIST mode not shown", status, what));
    command_post(opcode, slice, index, way, {64'h0, value}, 2);
    for (int i = 0; i < 4; i++) begin
      cycles(20);
      axil_read(REG_STATUS, status);
      check(status[4], $sformatf("%s completed in BIST mode, STATUS %h", what, status));
    end
  endtask

  task automatic test_bist();
    bit [63:0] captured;
    bit [31:0] word;
    bit [127:0] result;
    int start;
    int done_at;
    int header_count;
    bit [32:0] held_entry = match_entry(1, 8'hEE, 16'h7777, 7'd9);
    bit [63:0] held_desc = 64'h00A5_1234_5678_9ABC;

    setup_basic(60);
    send_basic(40, 64);
    wait_sent();
    wait_quiet();

    // a run on an idle block
    tap_reset();
    start = cycle;
    bist_control(2'b11);
    bist_wait_done(60000, done_at);
    $display("FIGURE bist_cycles %0d", done_at - start);
    check(done_at > 0 && done_at - start < 50000, $sformatf("BIST took %0d cycles", done_at - start));
    tap_data(32, 0, captured);
    check(captured[31:0] == 32'h1, $sformatf("BIST status %h after a run, expected done alone", captured[31:0]));
    axil_read(REG_BIST_RESULT, word);
    check(word == captured[31:0], $sformatf("BIST_RESULT %h differs from the TAP's %h", word, captured[31:0]));
    axil_read(REG_STATUS, word);
    check(word[3:0] == 4'b0110, $sformatf("STATUS %h in BIST mode after a run", word));
    check(!net_hdr_ready, "net_hdr_ready high in BIST mode");
    bist_held_command(OP_MATCH_WRITE, 5, 17, 3, 64'(held_entry), "a match write");
    bist_control(2'b00);
    model.clear_tables();
    model.match_write(5, 17, 3, held_entry);
    wait_header_ready(600, "BIST exit");
    wait_command(word);
    command(OP_MATCH_READ, 5, 17, 3, '0, 0, result);
    check(result[33:0] == model.match_read(5, 17, 3), $sformatf("match write issued in BIST mode reads %h, expected %h",
                                                                 result[33:0], model.match_read(5, 17, 3)));
    expect_register(REG_STATUS, 32'h5, "STATUS after BIST exit");
    check_tables_cleared("after BIST");
    forget_arguments();
    setup_tables(60);
    send_basic(40, 64);
    wait_sent();
    wait_quiet();

    // a start while a put's payload is still arriving
    payload_hold = 1;
    header_count = headers_accepted;
    send_next(basic[6][0], 0, 256);
    while (headers_accepted == header_count) @(negedge clk);
    bist_control(2'b11);
    cycles(40);
    check(!net_hdr_ready, "net_hdr_ready high after a BIST start");
    check(net_pld_ready, "payload of an accepted put not taken during BIST preparation");
    bist_held_command(OP_DESC_WRITE, 2, 200, 0, held_desc, "a descriptor write during the drain");
    send_next(basic[1][1], 0, 32);
    cycles(20);
    payload_hold = 0;
    bist_wait_done(60000, done_at);
    tap_data(32, 0, captured);
    check(captured[31:0] == 32'h1, $sformatf("BIST status %h after a run during traffic", captured[31:0]));
    check(header_queue.size() == 1, "header accepted during BIST");

    // a reorder buffer cell at an address with bit 3 set, and a later failure in a lower slice
    npm_memory_fault_pkg::plant("u_slice3", "u_buffer_low", 77, 21, 1'b0);
    npm_memory_fault_pkg::plant("u_slice0", "g_way[0].u_match", 200, 33, 1'b0);
    bist_fault_run(bist_failure(3, 5, 77, 8'h09), "slice 3 reorder buffer cell stuck at 0");
    npm_memory_fault_pkg::clear();

    // Slices 1 and 3 fail first on the same read. Slice 1 fails again later in another memory
    // and at a higher address, and its first failure must stand.
    npm_memory_fault_pkg::plant("u_slice1", "g_way[2].u_match", 90, 17, 1'b1);
    npm_memory_fault_pkg::plant("u_slice1", "u_buffer_high", 117, 40, 1'b1);
    npm_memory_fault_pkg::plant("u_slice3", "u_descriptor", 90, 63, 1'b1);
    bist_fault_run(bist_failure(1, 2, 90, 8'h0A), "cells stuck at 1 in slices 1 and 3");
    npm_memory_fault_pkg::clear();

    // two memories of slice 0 fail on the same read, and the lower one is reported
    npm_memory_fault_pkg::plant("u_slice0", "u_buffer_high", 40, 9, 1'b1);
    npm_memory_fault_pkg::plant("u_slice0", "u_descriptor", 40, 5, 1'b1);
    bist_fault_run(bist_failure(0, 4, 40, 8'h01), "cells stuck at 1 in two memories of slice 0");
    npm_memory_fault_pkg::clear();
    bist_control(2'b00);
    model.clear_tables();
    model.desc_write(2, 200, held_desc);
    wait_header_ready(600, "BIST exit");
    wait_command(word);
    command(OP_DESC_READ, 2, 200, 0, '0, 0, result);
    check(result[63:0] == held_desc, $sformatf("descriptor write issued during the drain reads %h, expected %h",
                                               result[63:0], held_desc));
    wait_sent();
    wait_quiet();
    setup_tables(60);
    send_basic(40, 64);
    wait_sent();
    wait_quiet();

    // a run aborted by the test reset, then traffic on rewritten tables
    bist_control(2'b11);
    cycles(1000);
    tap_pulse_reset();
    model.clear_tables();
    wait_header_ready(1000, "BIST abort");
    begin
      bit out;
      tap_step(0, 0, out);
    end
    tap_instruction(IR_BIST_STATUS);
    tap_data(32, 0, captured);
    check(captured[2] == 0, "BIST still running after the test reset");
    check_tables_cleared("after BIST abort");
    forget_arguments();
    send_basic(8, 32);
    wait_sent();
    wait_quiet();
    setup_tables(60);
    send_basic(200, 96);
    wait_sent();
    wait_quiet();
  endtask

  task automatic test_tap();
    bit [63:0] captured;
    bit out;
    bit [7:0] pattern = 8'b1011_0011;

    tap_step(0, 0, out);
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset reads %h", captured[31:0]));
    tap_instruction(IR_BYPASS);
    tap_data(9, 64'(pattern), captured);
    check(captured[0] == 0 && captured[8:1] == pattern, $sformatf("BYPASS shifts %b", captured[8:0]));
    tap_instruction(4'b0101);
    tap_data(9, 64'(pattern), captured);
    check(captured[0] == 0 && captured[8:1] == pattern, "an unused instruction does not select BYPASS");
    tap_instruction(IR_BIST_STATUS);
    tap_data(32, 64'hFFFF_FFFF, captured);
    check(captured[31:0] == 0, $sformatf("BIST_STATUS captures %h before any run", captured[31:0]));
    tap_data(32, 0, captured);
    check(captured[31:0] == 0, "BIST_STATUS not captured afresh");
    tap_instruction(IR_IDCODE);
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, "IDCODE by instruction");
    tap_instruction(IR_BYPASS);
    tap_reset();
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after Test-Logic-Reset reads %h", captured[31:0]));
    expect_register(REG_BIST_RESULT, 0, "BIST_RESULT");

    test_control_after_core_reset();
    test_update_edge();
    test_reset_with_core(0, "with TCK stopped");
    test_reset_with_core(1, "released before four TCK cycles");
    test_reset_in_bist();
  endtask

  // The control registers take the core's state as it stood before each control edge, so after a
  // core reset the AXI4-Lite readies rise together with net_hdr_ready or one cycle later, never
  // earlier. The reset is released once in each phase of the control clock.
  task automatic test_control_after_core_reset();
    for (int phase = 0; phase < 2; phase++) begin
      int header_ready_at = -1;
      int control_ready_at = -1;
      int start;

      while (ctl_phase != phase[0]) @(negedge clk);
      core_reset_pulse(10);
      start = cycle;
      while ((header_ready_at < 0 || control_ready_at < 0) && cycle - start < 400) begin
        @(negedge clk);
        if (header_ready_at < 0 && net_hdr_ready) header_ready_at = cycle;
        if (control_ready_at < 0 && axil_awready) begin
          control_ready_at = cycle;
          check(axil_wready && axil_arready, "AXI4-Lite readies rose apart after a core reset");
        end
      end
      check(header_ready_at >= 0 && control_ready_at >= header_ready_at && control_ready_at <= header_ready_at + 1,
            $sformatf("after a core reset released with ctl_phase %0d, axil_awready rose at cycle %0d and net_hdr_ready at %0d",
                      phase, control_ready_at, header_ready_at));
    end
    forget_arguments();
  endtask

  // BIST_CTRL is loaded on the falling TCK edge in Update-DR. TCK is slowed to a 294 ns half
  // period from that edge on, which sets it well apart from the rising edge that leaves the state.
  task automatic test_update_edge();
    bit out;
    int start;
    int fell = -1;

    tap_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 1, out);
    tap_step(1, 0, out);
    start = cycle;
    fork
      begin
        while (net_hdr_ready && cycle - start < 20000) @(negedge clk);
        fell = cycle;
      end
    join_none
    tap_step(1, 0, out);
    tck_half_ns = 294.0;
    fork
      begin
        @(negedge tck);
        tck_half_ns = 10.0;
      end
    join_none
    tap_step(0, 0, out);
    while (fell < 0) @(negedge clk);
    $display("net_hdr_ready fell %0d cycles after the falling TCK edge in Update-DR", fell - update_dr_fall);
    check(!net_hdr_ready && fell - update_dr_fall <= 6,
          $sformatf("net_hdr_ready fell %0d cycles after the falling TCK edge in Update-DR", fell - update_dr_fall));
    bist_control(2'b00);
    model.clear_tables();
    wait_header_ready(600, "BIST exit");
  endtask

  // With the BIST enable set, trst_n falls together with the core and control resets, which are
  // released 20 cycles later while trst_n stays low. The TAP must be in Test-Logic-Reset at once,
  // whether TCK runs or not, so the block comes up out of BIST mode after a single sweep.
  task automatic test_reset_with_core(bit tck_running, string what);
    bit [63:0] captured;
    bit out;

    bist_control(2'b01);
    cycles(200);
    check(!net_hdr_ready, "net_hdr_ready high with the BIST enable set");
    if (!tck_running) begin
      @(negedge tck);
      tck_stopped = 1;
    end

    @(negedge clk);
    tms = 1;
    trst_n = 0;
    ctl_rst_n = 0;
    core_reset_pulse(20);
    ctl_rst_n = 1;
    wait_header_ready(270, $sformatf("reset release with trst_n low, %s", what));
    forget_arguments();
    expect_register(REG_STATUS, 32'h1, $sformatf("STATUS with trst_n low, %s", what));
    cycles(300);
    check(net_hdr_ready, $sformatf("net_hdr_ready fell again with trst_n low, %s", what));

    // TAP back in use
    tck_stopped = 0;
    repeat (4) @(negedge tck);
    trst_n = 1;
    repeat (6) @(negedge tck);
    tap_step(0, 0, out);
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n %s reads %h", what, captured[31:0]));
  endtask

  // trst_n falls at the given cycle, whatever the phase of TCK
  task automatic trst_at(int at);
    while (cycle < at) @(negedge clk);
    trst_n = 0;
    tms = 1;
  endtask

  task automatic trst_release();
    bit out;
    repeat (5) @(negedge tck);
    trst_n = 1;
    repeat (6) @(negedge tck);
    tap_step(0, 0, out);
  endtask

  // the exit sweep has cleared the tables and no run has started since
  task automatic check_trst_exit(bit [31:0] result_word, string what);
    bit [127:0] result;
    bit readies_fell = 0;

    model.clear_tables();
    wait_header_ready(600, what);
    repeat (100) begin
      @(negedge clk);
      if (!net_hdr_ready || !axil_awready || !axil_wready || !axil_arready) readies_fell = 1;
    end
    check(!readies_fell, $sformatf("readies fell again after %s", what));
    expect_register(REG_STATUS, {28'd0, result_word[1:0], 2'b01}, $sformatf("STATUS after %s", what));
    expect_register(REG_BIST_RESULT, result_word, $sformatf("BIST_RESULT after %s", what));
    command(OP_DESC_READ, 3, 60, 0, '0, 0, result);
    check(result[63:0] == 0, $sformatf("descriptor not cleared after %s", what));
  endtask

  // trst_n in BIST mode clears enable and the start toggle at once. After an odd number of starts
  // the toggle changes, and the two cross into clk apart. The cases: idle after one start, in the
  // flush of a run after two starts, and early in a run with TCK stopped.
  task automatic test_reset_in_bist();
    bit [63:0] captured;
    bit [31:0] word;
    int done_at;
    int update_at;

    // idle after one start
    setup_window(3, 60);
    bist_control(2'b11);
    bist_wait_done(60000, done_at);
    axil_read(REG_STATUS, word);
    check(word[3:0] == 4'b0110, $sformatf("STATUS %h in BIST mode after a run", word));
    trst_at(cycle);
    trst_release();
    check_trst_exit(32'h1, "trst_n in BIST mode after one start");

    // enable alone starts no run, and the next start runs as usual
    bist_control(2'b01);
    cycles(100);
    axil_read(REG_STATUS, word);
    check(word[3:0] == 4'b0110, $sformatf("STATUS %h with enable alone after trst_n", word));
    bist_control(2'b11);
    bist_wait_done(60000, done_at);
    tap_data(32, 0, captured);
    check(captured[31:0] == 32'h1, $sformatf("BIST status %h after the run that follows trst_n", captured[31:0]));

    // A second start, with trst_n in its flush. The fail bits clear about 6 cycles after the
    // update, and done is set 2,624 cycles later.
    bist_control(2'b11);
    update_at = update_dr_fall;
    trst_at(update_at + 2612);
    trst_release();
    check_trst_exit(32'h0, "trst_n in the flush of a run");

    // One start from functional mode, and trst_n with TCK stopped while the fail bits settle. The
    // drain takes 16 quiet cycles, so the 32 cycles before the first operation begin about 21
    // cycles after the update.
    setup_window(3, 60);
    bist_control(2'b11);
    update_at = update_dr_fall;
    tck_stopped = 1;
    trst_at(update_at + 34);
    check_trst_exit(32'h0, "trst_n with TCK stopped early in a run");
    tck_stopped = 0;
    repeat (4) @(negedge tck);
    trst_release();
    tap_data(32, 0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n early in a run reads %h", captured[31:0]));
  endtask

  // the ring port held back while deposits and headers keep coming
  task automatic test_ring_stall();
    int headers_before;
    int deposits_before;
    setup_basic(80);
    send_basic(2000, 32);
    cycles(300);
    ring_hold = 1;
    deposits_before = deposit_beats;
    cycles(1500);
    headers_before = headers_accepted;
    cycles(300);
    check(headers_accepted == headers_before && !net_hdr_ready,
          "headers still accepted after 1,500 cycles of ring back-pressure");
    check(deposit_beats > deposits_before, "no deposits while the ring was held");
    ring_hold = 0;
    cycles(500);
    cnt_hold = 1;
    cycles(600);
    cnt_hold = 0;
    wait_sent();
    wait_quiet(10000);
    ring_ready_percent = 50;
    cnt_ready_percent = 30;
    send_basic(300, 32);
    wait_sent();
    wait_quiet(10000);
    ring_ready_percent = 100;
    cnt_ready_percent = 100;

    for (int s = 0; s < 3; s++) every_stream(s);
    every_slot();
    alias_at_head();
    high_slots();
  endtask

  // records at their key in slice 6's highest slots, which every_slot fills
  // with overflow records. With the ring port held, streams 0 and 1 take
  // overflow records under a waiting limit of 0 and then streams 2 to 21 one
  // record at the key each. Once the held port has stopped the drain nothing
  // more is released, so the records left take the slots upwards in header
  // order, and slot 123 holds one at its key for any 3 to 22 records that the
  // port absorbs. None of them ever waited, so the slice's count of waiting
  // records must come back to 0.
  task automatic high_slots();
    int handles[20];
    setup_window(6, 90);
    foreach (handles[i]) add_target(handles[i], 6, 90, 16'h9602 + 16'(i), 2 + i, 0);
    setup_stream(6, 0, 0, 0);
    setup_stream(6, 1, 0, 0);
    ring_hold = 1;
    keep_span = 0;
    for (int i = 0; i < 126; i++) send_sequence(basic[6][i % 2], 16'(2 * (i / 2) + 1), 0, 0);
    foreach (handles[i]) send_next(handles[i], 0, 0);
    wait_headers_idle(40);
    ring_hold = 0;
    wait_sent();
    wait_quiet(10000);
    keep_span = 1;
    expect_stream(6, 0, "after the highest slots held records at their key");
    expect_stream(6, 1, "after the highest slots held records at their key");

    // a record one ahead of its key waits without the overflow flag
    send_sequence(handles[0], 16'd2, 0, 0);
    send_next(handles[0], 0, 0);
    targets[handles[0]].seq_number++;
    wait_sent();
    wait_quiet();
    expect_stream(6, 2, "after a record one ahead of the key");
  endtask

  // two streams of every slice with a waiting limit of 0 take overflow
  // records while the ring is held, until all 128 slots of every slice hold
  // one; odd sequence numbers keep a missing number ahead of each record, so
  // each overflow flushes the stream up to itself alone
  task automatic every_slot();
    for (int s = 0; s < 8; s++) begin
      setup_stream(s, 0, 0, 0);
      setup_stream(s, 1, 0, 0);
    end
    ring_hold = 1;
    keep_span = 0;
    for (int i = 0; i < 72; i++)
      for (int s = 0; s < 8; s++) begin
        send_sequence(basic[s][0], 16'(2 * i + 1), 0, 0);
        send_sequence(basic[s][1], 16'(2 * i + 1), 0, 0);
      end
    wait_headers_idle(40);
    check(header_queue.size() > 0 && !net_hdr_ready, "headers still accepted with every slot taken");
    ring_hold = 0;
    wait_sent();
    wait_quiet(10000);
    keep_span = 1;
    for (int s = 0; s < 8; s++) begin
      expect_stream(s, 0, "after every slot held an overflow record");
      expect_stream(s, 1, "after every slot held an overflow record");
    end
  endtask

  // a record 256 ahead is found at the alias of the ready-queue head's key
  // while a run of unmatched puts of the same slice is released ahead of it;
  // the stream is written afterwards, because N continues from the alias
  task automatic alias_at_head();
    keep_span = 0;
    for (int s = 0; s < 8; s++) begin
      setup_stream(s, 0, 0, 96);
      for (int i = 0; i < 12; i++) begin
        if (i == 4) send_sequence(basic[s][0], 16'd256, aligned_offset(65536, 32), 32);
        send_miss(basic[s][0], 16'(i), aligned_offset(65536, 32), 32);
      end
    end
    wait_sent();
    wait_quiet();
    keep_span = 1;
    for (int s = 0; s < 8; s++) setup_stream(s, 0, 0, 96);
  endtask

  // every stream of a slice is woken while the ring port is held, so the
  // ready queue takes all 31 ordered streams; three records a stream keep the
  // waiting ones under the slice's 96, and unmatched puts then fill the
  // immediate queue until headers back up through the input FIFO, with even
  // sequence numbers so that no FIFO entry sees only odd ones
  task automatic every_stream(int slice);
    int handles[31];
    int order[$];
    context_t c;
    setup_window(slice, 90);
    for (int s = 0; s < 31; s++) begin
      add_target(handles[s], slice, 90, 16'h9000 + 16'(s), s, 0);
      c.next = 0;
      c.write_index = 16'hFFFE - 16'(s);
      c.ring_base = ring_address(slice, s) >> 12;
      c.ring_size = 4'(s % 9);
      c.arrival = 0;
      c.limit = 7'(96);
      stream_write(slice, s, c);
      order.push_back(s);
    end
    ring_hold = 1;
    for (int round = 0; round < 3; round++) begin
      order.shuffle();
      foreach (order[i]) send_next(handles[order[i]], aligned_offset(65536, 32), 32);
    end
    for (int i = 0; i < 80; i++) send_miss(handles[0], 16'(2 * i), aligned_offset(65536, 32), 32);
    cycles(600);
    check(!net_hdr_ready, $sformatf("headers to slice %0d still accepted with its ring writes held", slice));
    ring_hold = 0;
    wait_sent();
    wait_quiet(10000);
    for (int s = 0; s < 32; s++) expect_stream(slice, s, "after every stream was woken");
  endtask

  initial begin
    int seed;
    int limit_cycles;
    seed = 1;
    limit_cycles = 200000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(limit_cycles * period_ns);
        $display("watchdog: %s still running after %0d cycles", test_name, limit_cycles);
        $display("BENCH FAIL");
        $finish;
      end
      begin
        power_on();
        case (test_name)
          "workload": test_workload();
          "latency": test_latency();
          "ordering": test_ordering();
          "farslice": test_farslice();
          "done_alternate": test_done_alternate();
          "errors": test_errors();
          "unaligned": test_unaligned();
          "config": test_config();
          "resets": test_resets();
          "bist": test_bist();
          "tap": test_tap();
          "ring_stall": test_ring_stall();
          default: error($sformatf("no test named %s", test_name));
        endcase
        finish_run();
      end
    join_none
  end

  always @(negedge clk) begin
    if (errors > 40) stop_run();
  end

endmodule
