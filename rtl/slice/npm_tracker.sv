module npm_tracker #(
  parameter int STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         slot_valid,
  output logic [6:0]   slot_id,
  input  logic         slot_take,
  input  logic         ins_valid,
  input  logic [6:0]   ins_slot,
  input  logic [6:0]   ins_stream,
  input  logic [127:0] ins_record,
  input  logic         done,
  input  logic         scfg_valid,
  input  logic [1:0]   scfg_op,
  input  logic [6:0]   scfg_stream,
  input  logic [127:0] scfg_data,
  output logic         scfg_done,
  output logic [127:0] scfg_rdata,
  input  logic         clear,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [194:0] rec_data,
  output logic         idle,
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic         bist_bg,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_error,
  output logic [7:0]   bist_error_addr
);

  localparam int SW = $clog2(STREAMS);
  localparam int SPAN = 96;
  localparam int IMMEDIATE_DEPTH = 8;

  logic [STREAMS-1:0][15:0] ctx_next;
  logic [STREAMS-1:0][15:0] ctx_index;
  logic [STREAMS-1:0][51:0] ctx_base;
  logic [STREAMS-1:0][3:0]  ctx_size;
  logic [STREAMS-1:0]       ctx_mode;
  logic [STREAMS-1:0][6:0]  ctx_limit;

  logic [127:0]             read_data;
  logic [6:0]               rel_slot;
  logic [SW-1:0]            rel_stream;
  logic                     rel_gap;
  logic                     rel_wait;
  logic                     rel_valid;

  logic                     r1_valid;
  logic [6:0]               r1_slot;
  logic [SW-1:0]            r1_stream;
  logic                     r1_gap;
  logic                     r1_wait;
  logic                     r1_over;
  logic                     r1_stale;
  logic [15:0]              r1_index;

  logic                     coal_space;
  logic                     coal_empty;
  logic [SW-1:0]            stream_a;
  logic [51:0]              base_a;
  logic [3:0]               size_a;
  logic [15:0]              index_a;

  // configuration command, held until the command completes
  logic                     cfg_pending;
  logic                     cfg_apply;
  logic [1:0]               cfg_op;
  logic [6:0]               cfg_stream;
  logic [95:0]              cfg_data;
  logic [SW-1:0]            cfg_slot;
  logic [15:0]              cfg_target;
  logic                     config_write;
  logic                     config_read;
  logic                     config_skip;
  logic                     pend_active;
  logic                     pend_load;
  logic                     pend_finish;
  logic                     skip_reached;
  logic                     load_pending;
  logic                     load_apply;

  // tag array
  logic [127:0]             tag_valid;
  logic [127:0][SW-1:0]     tag_stream;
  logic [127:0][7:0]        tag_seq;
  logic [127:0]             flag_wait;
  logic [127:0]             flag_over;
  logic [127:0]             flag_stale;

  // per-stream state
  logic [STREAMS-1:0][7:0]  wait_count;
  logic [STREAMS-1:0][15:0] last;
  logic [STREAMS-1:0][15:0] flush_end;
  logic [STREAMS-1:0]       flush;
  logic [STREAMS-1:0]       gap;
  logic [STREAMS-1:0]       queued;
  logic [6:0]               held;

  // drain keys: current stream, ready-queue head and the entry behind it
  logic                     cur_valid;
  logic [SW-1:0]            cur_stream;
  logic [15:0]              cur_next;
  logic [15:0]              cur_next1;
  logic [15:0]              cur_next2;
  logic                     cur_gap;
  logic [15:0]              cur_end;
  logic                     head_valid;
  logic [SW-1:0]            head_stream;
  logic [15:0]              head_next;
  logic [15:0]              head_next1;
  logic [15:0]              head_next2;
  logic                     head_gap;
  logic                     second_valid;
  logic [SW-1:0]            second_stream;
  logic [15:0]              second_next;
  logic [15:0]              second_next1;
  logic                     second_gap;

  logic                     wb_valid;
  logic [SW-1:0]            wb_stream;
  logic [15:0]              wb_next;

  logic                     go_cur;
  logic                     go_step;
  logic                     go_imm;
  logic                     go_head;
  logic                     go_found;
  logic                     advance;
  logic                     leave;
  logic                     move;
  logic                     head_load;

  function automatic logic [15:0] stored_next(input logic [SW-1:0] s);
    if (wb_valid && wb_stream == s) begin
      return wb_next;
    end
    return ctx_next[s];
  endfunction

  function automatic logic [15:0] live_next(input logic [SW-1:0] s);
    if (cur_valid && cur_stream == s) begin
      return cur_next;
    end
    return stored_next(s);
  endfunction

  // free slots
  logic [127:0]             free;
  logic [127:0]             freed;
  logic [127:0]             available;
  logic                     pick_any;
  logic [6:0]               pick;
  logic                     offer;

  assign available = free | freed;
  assign offer     = ~slot_valid | slot_take;

  npm_tracker_encode u_free_encode (
    .request (available),
    .any     (pick_any),
    .index   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      free       <= '1;
      slot_valid <= 1'b0;
      slot_id    <= '0;
    end else if (offer) begin
      free       <= available & ~(128'(pick_any) << pick);
      slot_valid <= pick_any;
      slot_id    <= pick;
    end else begin
      free       <= available;
    end
  end

  // put order of the slice's deposits
  logic                     order_pop;
  logic [30:0]              order_front;
  logic                     order_empty;
  logic [5:0]               order_count;
  logic [5:0]               owed;

  npm_tracker_fifo #(
    .WIDTH (31),
    .DEPTH (32)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (ins_valid),
    .push_data ({ins_record[43], ins_record[15:0], ins_stream, ins_slot}),
    .pop       (order_pop),
    .front     (order_front),
    .count     (order_count)
  );

  assign order_empty = (order_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      owed <= '0;
    end else begin
      owed <= owed + {5'd0, done} - {5'd0, order_pop};
    end
  end

  // tag key, written at insert
  for (genvar i = 0; i < 128; i++) begin : g_tag
    logic          tag_clk;
    logic [SW-1:0] stream_q;
    logic [7:0]    seq_q;

    npm_clock_gate gate (
      .clk         (clk),
      .enable      (ins_valid & (ins_slot == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stream_q <= SW'(ins_stream);
      seq_q    <= ins_record[7:0];
    end

    assign tag_stream[i] = stream_q;
    assign tag_seq[i]    = seq_q;
  end

  // done stage one: distance to the live key
  // The record becomes searchable at the end of this stage, so it is measured
  // against the key as it stands after this cycle's release, step or jump.
  logic                     dr_valid;
  logic                     dr_move;
  logic [6:0]               dr_slot;
  logic [SW-1:0]            dr_stream;
  logic [15:0]              dr_seq;
  logic                     dr_arrival;
  logic                     dr_ordered;
  logic                     dr_current;
  logic                     dr_head;
  logic [15:0]              dr_key;
  logic [15:0]              dr_distance;
  logic                     dr_stepped;
  logic                     dr_jumped;
  logic                     imm_room;
  logic [3:0]               imm_count;

  logic                     dh_valid;
  logic                     dh_go;
  logic [6:0]               dh_slot;
  logic [SW-1:0]            dh_stream;
  logic [15:0]              dh_seq;
  logic                     dh_ordered;
  logic                     dh_tentative;
  logic [15:0]              dh_key;
  logic [15:0]              dh_distance;

  // two free immediate entries cover the record in stage two and this one
  assign imm_room  = (imm_count <= 4'(IMMEDIATE_DEPTH - 2));
  assign order_pop = (owed != '0) & ~order_empty & (~dr_valid | dr_move);
  assign dr_move   = dr_valid & ~cfg_apply & imm_room;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dr_valid <= 1'b0;
    end else if (order_pop) begin
      dr_valid <= 1'b1;
    end else if (dr_move) begin
      dr_valid <= 1'b0;
    end
  end

  // a stream number past the table is released in arrival order on stream 0's ring
  always_ff @(posedge clk) begin
    if (order_pop) begin
      dr_slot    <= order_front[6:0];
      dr_stream  <= (order_front[13:7] < 7'(STREAMS)) ? SW'(order_front[13:7]) : '0;
      dr_seq     <= order_front[29:14];
      dr_arrival <= order_front[30] | (order_front[13:7] >= 7'(STREAMS));
    end
  end

  assign dr_ordered  = ~dr_arrival & ~ctx_mode[dr_stream];
  assign dr_key      = live_next(dr_stream);
  assign dr_distance = dr_seq - dr_key;
  assign dr_current  = cur_valid & (dr_stream == cur_stream);
  assign dr_head     = head_valid & (dr_stream == head_stream);
  assign dr_stepped  = (dr_current & advance) | (dr_head & go_found);
  assign dr_jumped   = dr_current & leave & move;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dh_valid <= 1'b0;
    end else if (dr_move) begin
      dh_valid <= 1'b1;
    end else if (dh_go) begin
      dh_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_move) begin
      dh_slot      <= dr_slot;
      dh_stream    <= dr_stream;
      dh_seq       <= dr_seq;
      dh_ordered   <= dr_ordered;
      dh_tentative <= dr_ordered & ~dr_distance[15];
      if (dr_jumped) begin
        dh_key      <= cfg_target;
        dh_distance <= dr_seq - cfg_target;
      end else if (dr_stepped) begin
        dh_key      <= dr_key + 16'd1;
        dh_distance <= dr_distance - 16'd1;
      end else begin
        dh_key      <= dr_key;
        dh_distance <= dr_distance;
      end
    end
  end

  // done stage two: classify and count
  logic                     dh_zero;
  logic                     dh_stale;
  logic                     dh_far;
  logic                     dh_wait;
  logic                     dh_over;
  logic                     dh_wake;
  logic                     dh_immediate;
  logic [7:0]               dh_count;
  logic [6:0]               dh_limit;
  logic                     dh_release;
  logic                     dh_first;
  logic                     limit_full;
  logic                     cap_full;
  logic                     held_release;
  logic [15:0]              last_distance;
  logic [15:0]              end_distance;
  logic                     last_take;
  logic [15:0]              last_new;
  logic [15:0]              last_new_distance;
  logic [15:0]              end_new;
  logic                     end_keep;

  assign dh_go        = dh_valid & ~cfg_apply;
  assign dh_zero      = (dh_distance == '0);
  assign dh_stale     = dh_ordered & dh_distance[15];
  assign dh_far       = (dh_distance >= 16'(SPAN));
  assign dh_count     = wait_count[dh_stream];
  assign dh_limit     = (ctx_limit[dh_stream] > 7'(SPAN)) ? 7'(SPAN) : ctx_limit[dh_stream];
  assign dh_release   = r1_wait & (r1_stream == dh_stream);
  assign held_release = r1_wait & ~r1_over;

  // the counts lag the release in stage one by a cycle, which is taken off here
  assign limit_full   = (dh_count > {1'b0, dh_limit}) | ((dh_count == {1'b0, dh_limit}) & ~dh_release);
  assign cap_full     = (held > 7'(SPAN)) | ((held == 7'(SPAN)) & ~held_release);
  assign dh_first     = (dh_count == 8'd0) | ((dh_count == 8'd1) & dh_release);

  assign dh_wake      = dh_ordered & dh_zero;
  assign dh_wait      = dh_ordered & ~dh_zero & ~dh_distance[15];
  assign dh_over      = dh_wait & (dh_far | limit_full | cap_full);
  assign dh_immediate = ~dh_ordered | dh_stale;

  // furthest waiting sequence, and the flush end that an overflow moves on
  assign last_distance     = last[dh_stream] - dh_key;
  assign end_distance      = flush_end[dh_stream] - dh_key;
  assign last_take         = dh_first | last_distance[15] | (dh_distance > last_distance);
  assign last_new          = last_take ? dh_seq : last[dh_stream];
  assign last_new_distance = last_take ? dh_distance : last_distance;
  assign end_keep          = flush[dh_stream] & ~end_distance[15] & (end_distance >= last_new_distance);
  assign end_new           = end_keep ? flush_end[dh_stream] : last_new;

  // flags, written with the class
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (dh_go && dh_slot == 7'(i)) begin
        flag_wait[i]  <= dh_wait;
        flag_over[i]  <= dh_over;
        flag_stale[i] <= dh_stale;
      end
    end
  end

  // deposited bits: set when stage one hands over, corrected by the class,
  // cleared one cycle after the release
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (dr_move && dr_slot == 7'(i)) begin
          tag_valid[i] <= dr_ordered & ~dr_distance[15];
        end else if (dh_go && dh_slot == 7'(i) && dh_tentative != (dh_ordered & ~dh_stale)) begin
          tag_valid[i] <= dh_ordered & ~dh_stale;
        end else if (r1_valid && r1_slot == 7'(i)) begin
          tag_valid[i] <= 1'b0;
        end
      end
    end
  end

  // immediate queue in done order
  logic                     imm_empty;
  logic [6:0]               imm_slot;
  logic [SW-1:0]            imm_stream;

  npm_tracker_fifo #(
    .WIDTH (7 + SW),
    .DEPTH (IMMEDIATE_DEPTH)
  ) u_immediate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (dh_go & dh_immediate),
    .push_data ({dh_stream, dh_slot}),
    .pop       (go_imm),
    .front     ({imm_stream, imm_slot}),
    .count     (imm_count)
  );

  assign imm_empty = (imm_count == '0);

  // configuration commands
  logic [15:0]              cfg_key;
  logic [15:0]              cfg_before;
  logic [15:0]              cfg_before_distance;
  logic [15:0]              cfg_target_distance;
  logic [15:0]              cfg_last_distance;
  logic                     cfg_waiting;
  logic [15:0]              cfg_end;
  logic                     cfg_flush;
  logic                     cfg_pend;
  logic [SW-1:0]            stream_b;
  logic [15:0]              next_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_apply   <= 1'b0;
    end else begin
      cfg_pending <= scfg_valid;
      cfg_apply   <= cfg_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (scfg_valid) begin
      cfg_op     <= scfg_op;
      cfg_stream <= scfg_stream;
      cfg_data   <= scfg_data[95:0];
    end
  end

  // A command stalls the drain for a cycle before it is applied, so that no
  // write-back or ring update meets it and no record is in release stage one.
  assign cfg_slot     = SW'(cfg_stream);
  assign cfg_target   = cfg_data[15:0];
  assign config_write = cfg_apply & (cfg_stream < 7'(STREAMS)) & (cfg_op == 2'd0);
  assign config_read  = cfg_apply & (cfg_stream < 7'(STREAMS)) & (cfg_op == 2'd1);
  assign config_skip  = cfg_apply & (cfg_stream < 7'(STREAMS)) & (cfg_op == 2'd2);
  assign cfg_flush    = config_write | config_skip;

  // the key read port serves stage one and a command, which never meet
  assign stream_b = cfg_apply ? cfg_slot : dr_stream;
  assign next_b   = live_next(stream_b);
  assign cfg_key  = next_b;

  // a skip flushes to the number before its target, or to the furthest
  // waiting record when that lies beyond; an end behind the key means none
  assign cfg_before          = cfg_target - 16'd1;
  assign cfg_before_distance = cfg_before - cfg_key;
  assign cfg_target_distance = cfg_target - cfg_key;
  assign cfg_last_distance   = last[cfg_slot] - cfg_key;
  assign cfg_waiting         = (wait_count[cfg_slot] != '0);

  always_comb begin
    if (config_skip && !cfg_before_distance[15]) begin
      if (cfg_waiting && cfg_last_distance > cfg_before_distance) begin
        cfg_end = last[cfg_slot];
      end else begin
        cfg_end = cfg_before;
      end
    end else if (cfg_waiting) begin
      cfg_end = last[cfg_slot];
    end else begin
      cfg_end = {~cfg_key[15], cfg_key[14:0]};
    end
  end

  // a skip to the key or behind it only flushes
  assign cfg_pend = config_write | (config_skip & (cfg_target_distance != '0) & ~cfg_target_distance[15]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pend_active <= 1'b0;
    end else if (cfg_pend) begin
      pend_active <= 1'b1;
    end else if (pend_finish || skip_reached) begin
      pend_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_pend) begin
      pend_load <= config_write;
    end
  end

  // a stream write loads the rest of its context after its flush, again with
  // the drain stalled for two cycles, because the index shares its data mux
  // with the ring update
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_pending <= 1'b0;
      load_apply   <= 1'b0;
    end else begin
      load_pending <= pend_finish & pend_load;
      load_apply   <= load_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scfg_done <= 1'b0;
    end else begin
      scfg_done <= (cfg_apply & ~cfg_pend) | (pend_finish & ~pend_load) | skip_reached | load_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      scfg_rdata <= {24'd0, flush[cfg_slot], wait_count[cfg_slot][7] ? 7'h7f : wait_count[cfg_slot][6:0],
                     ctx_limit[cfg_slot], ctx_mode[cfg_slot], size_a, base_a, index_a, next_b};
    end else if (cfg_apply) begin
      scfg_rdata <= '0;
    end
  end

  // ready queue: head and second registers ahead of a FIFO
  logic                     wake;
  logic [SW-1:0]            wake_stream;
  logic                     rq_push;
  logic                     push_second;
  logic                     second_load;
  logic                     body_push;
  logic                     body_pop;
  logic                     body_empty;
  logic [SW-1:0]            body_front;
  logic [15:0]              next_body;
  logic [15:0]              next_wake;
  logic [SW:0]              body_count;

  assign wake        = cfg_flush | (dh_go & (dh_wake | dh_over));
  assign wake_stream = cfg_apply ? cfg_slot : dh_stream;
  assign rq_push     = wake & ~queued[wake_stream] & ~(cur_valid & (cur_stream == wake_stream));

  assign body_empty  = (body_count == '0);
  assign next_body   = stored_next(body_front);
  assign next_wake   = stored_next(wake_stream);

  // the head takes the second entry when it is empty or leaves; a wake goes
  // straight to the second entry only when nothing queues ahead of it
  assign head_load   = second_valid & (~head_valid | go_head);
  assign push_second = rq_push & ~second_valid & body_empty;
  assign body_push   = rq_push & ~push_second;
  assign second_load = ~body_empty & (~second_valid | head_load);
  assign body_pop    = second_load;

  npm_tracker_fifo #(
    .WIDTH (SW),
    .DEPTH (STREAMS)
  ) u_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (body_push),
    .push_data (wake_stream),
    .pop       (body_pop),
    .front     (body_front),
    .count     (body_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= second_load | push_second | (second_valid & ~head_load);
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_stream <= body_front;
      second_next   <= next_body;
      second_next1  <= next_body + 16'd1;
      second_gap    <= gap[body_front];
    end else if (push_second) begin
      second_stream <= wake_stream;
      second_next   <= next_wake;
      second_next1  <= next_wake + 16'd1;
      second_gap    <= gap[wake_stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~go_head);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_stream <= second_stream;
      head_next   <= second_next;
      head_next1  <= second_next1;
      head_gap    <= second_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queued <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (rq_push && wake_stream == SW'(s)) begin
          queued[s] <= 1'b1;
        end else if (go_head && head_stream == SW'(s)) begin
          queued[s] <= 1'b0;
        end
      end
    end
  end

  // drain search
  // Each key of the next cycle has its compare vector ready in a register, so
  // the loop is the deposited bits, a wide OR and the select. Vectors are
  // built from registers of the cycle before, and the slot written by an
  // insert in this cycle gets its bit from the insert's own compare.
  logic [127:0]             vector_cur;
  logic [127:0]             vector_cur1;
  logic [127:0]             vector_head;
  logic [127:0]             vector_head1;
  logic [127:0]             cmp_cur2;
  logic [127:0]             cmp_head2;
  logic [127:0]             cmp_second;
  logic [127:0]             cmp_second1;
  logic [127:0]             hit_cur;
  logic [127:0]             hit_head;
  logic [127:0]             wait_now;
  logic                     hit_cur_any;
  logic                     hit_head_any;
  logic [6:0]               hit_cur_slot;
  logic [6:0]               hit_head_slot;
  logic                     wait_cur;
  logic                     wait_head;

  assign cur_next2  = cur_next1 + 16'd1;
  assign head_next2 = head_next1 + 16'd1;

  for (genvar i = 0; i < 128; i++) begin : g_search
    logic stream_cur;
    logic stream_head;
    logic stream_second;

    assign stream_cur     = (tag_stream[i] == cur_stream);
    assign stream_head    = (tag_stream[i] == head_stream);
    assign stream_second  = (tag_stream[i] == second_stream);
    assign cmp_cur2[i]    = stream_cur & (tag_seq[i] == cur_next2[7:0]);
    assign cmp_head2[i]   = stream_head & (tag_seq[i] == head_next2[7:0]);
    assign cmp_second[i]  = stream_second & (tag_seq[i] == second_next[7:0]);
    assign cmp_second1[i] = stream_second & (tag_seq[i] == second_next1[7:0]);
  end

  // insert compare against every key of this cycle
  logic                     ins_cur;
  logic                     ins_head;
  logic                     ins_second;
  logic [2:0]               ins_cur_seq;
  logic [2:0]               ins_head_seq;
  logic [1:0]               ins_second_seq;
  logic                     patch_cur;
  logic                     patch_cur1;
  logic                     patch_head;
  logic                     patch_head1;

  assign ins_cur        = (SW'(ins_stream) == cur_stream);
  assign ins_head       = (SW'(ins_stream) == head_stream);
  assign ins_second     = (SW'(ins_stream) == second_stream);
  assign ins_cur_seq    = {ins_record[7:0] == cur_next2[7:0], ins_record[7:0] == cur_next1[7:0], ins_record[7:0] == cur_next[7:0]} & {3{ins_cur}};
  assign ins_head_seq   = {ins_record[7:0] == head_next2[7:0], ins_record[7:0] == head_next1[7:0], ins_record[7:0] == head_next[7:0]} & {3{ins_head}};
  assign ins_second_seq = {ins_record[7:0] == second_next1[7:0], ins_record[7:0] == second_next[7:0]} & {2{ins_second}};

  // the released record's waiting flag travels with it, to count its stream
  // down; a record found in its own class cycle waits only when it is an
  // overflow found at an alias of its sequence
  always_comb begin
    wait_now = flag_wait;
    if (dh_valid) begin
      wait_now[dh_slot] = ~dh_zero;
    end
  end

  assign hit_cur   = vector_cur & tag_valid;
  assign hit_head  = vector_head & tag_valid;
  assign wait_cur  = |(hit_cur & wait_now);
  assign wait_head = |(hit_head & wait_now);

  npm_tracker_encode u_cur_encode (
    .request (hit_cur),
    .any     (hit_cur_any),
    .index   (hit_cur_slot)
  );

  npm_tracker_encode u_head_encode (
    .request (hit_head),
    .any     (hit_head_any),
    .index   (hit_head_slot)
  );

  // step or leave on a miss, both from registers
  logic                     stall;
  logic                     hold;
  logic                     miss;
  logic                     open;
  logic [7:0]               cur_count;
  logic                     cur_release;
  logic                     cur_more;
  logic                     cur_load;
  logic                     cur_within;
  logic                     step_ok;
  logic                     finish;

  assign stall            = cfg_pending | cfg_apply | load_pending | load_apply | ~coal_space;
  assign cur_count        = wait_count[cur_stream];
  assign cur_release      = r1_wait & (r1_stream == cur_stream);
  assign cur_more         = (cur_count > 8'd1) | ((cur_count == 8'd1) & ~cur_release);
  assign cur_load         = pend_active & pend_load & (cfg_slot == cur_stream);
  assign cur_within       = (cur_end - cur_next) < 16'h8000;
  assign step_ok          = flush[cur_stream] & cur_more & (cur_load | cur_within);

  // a record of the current stream in class keeps the stream current for
  // that cycle, so that its wake-up or flush is never lost
  assign hold = dh_valid & cur_valid & (dh_stream == cur_stream);

  assign go_cur   = ~stall & cur_valid & hit_cur_any;
  assign miss     = ~stall & cur_valid & ~hit_cur_any;
  assign go_step  = miss & step_ok;
  assign leave    = miss & ~step_ok & ~hold;
  assign advance  = go_cur | go_step;
  assign open     = ~stall & (~cur_valid | leave);
  assign go_imm   = open & ~imm_empty;
  assign go_head  = open & imm_empty & head_valid;
  assign go_found = go_head & hit_head_any;

  assign rel_valid = go_cur | go_imm | go_found;

  always_comb begin
    if (go_cur) begin
      rel_slot   = hit_cur_slot;
      rel_stream = cur_stream;
      rel_gap    = cur_gap;
      rel_wait   = wait_cur;
    end else if (go_imm) begin
      rel_slot   = imm_slot;
      rel_stream = imm_stream;
      rel_gap    = 1'b0;
      rel_wait   = 1'b0;
    end else begin
      rel_slot   = hit_head_slot;
      rel_stream = head_stream;
      rel_gap    = head_gap;
      rel_wait   = wait_head;
    end
  end

  // compare vectors of the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (ins_valid && ins_slot == 7'(i)) begin
        vector_cur[i]   <= patch_cur;
        vector_cur1[i]  <= patch_cur1;
        vector_head[i]  <= patch_head;
        vector_head1[i] <= patch_head1;
      end else begin
        if (go_head) begin
          vector_cur[i]  <= hit_head_any ? vector_head1[i] : vector_head[i];
          vector_cur1[i] <= hit_head_any ? cmp_head2[i] : vector_head1[i];
        end else if (advance) begin
          vector_cur[i]  <= vector_cur1[i];
          vector_cur1[i] <= cmp_cur2[i];
        end
        if (head_load) begin
          vector_head[i]  <= cmp_second[i];
          vector_head1[i] <= cmp_second1[i];
        end
      end
    end
  end

  always_comb begin
    if (go_head) begin
      patch_cur  = hit_head_any ? ins_head_seq[1] : ins_head_seq[0];
      patch_cur1 = hit_head_any ? ins_head_seq[2] : ins_head_seq[1];
    end else if (advance) begin
      patch_cur  = ins_cur_seq[1];
      patch_cur1 = ins_cur_seq[2];
    end else begin
      patch_cur  = ins_cur_seq[0];
      patch_cur1 = ins_cur_seq[1];
    end
    if (head_load) begin
      patch_head  = ins_second_seq[0];
      patch_head1 = ins_second_seq[1];
    end else begin
      patch_head  = ins_head_seq[0];
      patch_head1 = ins_head_seq[1];
    end
  end

  // current key
  logic                     end_write;
  logic [SW-1:0]            end_stream;
  logic [15:0]              end_value;
  logic [15:0]              head_end;

  assign head_end = (end_write && end_stream == head_stream) ? end_value : flush_end[head_stream];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cur_valid <= 1'b0;
    end else if (go_head) begin
      cur_valid <= 1'b1;
    end else if (leave) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go_head) begin
      cur_stream <= head_stream;
      cur_next   <= hit_head_any ? head_next1 : head_next;
      cur_next1  <= hit_head_any ? head_next2 : head_next1;
      cur_gap    <= ~hit_head_any & head_gap;
    end else if (advance) begin
      cur_next   <= cur_next1;
      cur_next1  <= cur_next2;
      cur_gap    <= go_step;
    end
  end

  always_ff @(posedge clk) begin
    if (go_head) begin
      cur_end <= head_end;
    end else if (end_write && end_stream == cur_stream) begin
      cur_end <= end_value;
    end
  end

  // end of a flush: a pending write loads the next sequence, a pending skip
  // moves it when the target lies ahead
  logic                     pend_cur;
  logic [15:0]              skip_distance;
  logic                     skip_ahead;
  logic [15:0]              leave_next;
  logic                     leave_gap;

  assign pend_cur      = pend_active & (cfg_slot == cur_stream);
  assign finish        = leave & flush[cur_stream];
  assign pend_finish   = finish & pend_cur;
  assign skip_distance = cfg_target - cur_next;
  assign skip_ahead    = (skip_distance != '0) & ~skip_distance[15];
  assign move          = pend_finish & (pend_load | skip_ahead);
  assign leave_next    = move ? cfg_target : cur_next;
  assign leave_gap     = (move & ~pend_load) | (cur_gap & ~(pend_finish & pend_load));

  // a skip is done once the drain reaches its target
  assign skip_reached = pend_active & ~pend_load
                        & ((advance & (cfg_slot == cur_stream) & (cur_next1 == cfg_target))
                           | (go_found & (cfg_slot == head_stream) & (head_next1 == cfg_target)));

  // write-back of the left stream's next sequence, one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= leave | (clear & cur_valid);
    end
  end

  always_ff @(posedge clk) begin
    wb_stream <= cur_stream;
    wb_next   <= leave_next;
  end

  // per-stream flush state
  assign end_write  = cfg_flush | (dh_go & dh_over);
  assign end_stream = cfg_apply ? cfg_slot : dh_stream;
  assign end_value  = cfg_apply ? cfg_end : end_new;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush <= '0;
      gap   <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (end_write && end_stream == SW'(s)) begin
          flush[s] <= 1'b1;
        end else if (finish && cur_stream == SW'(s)) begin
          flush[s] <= 1'b0;
        end
        if (leave && cur_stream == SW'(s)) begin
          gap[s] <= leave_gap;
        end
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_flush
    logic        last_clk;
    logic        end_clk;
    logic [15:0] last_q;
    logic [15:0] end_q;

    npm_clock_gate last_gate (
      .clk         (clk),
      .enable      (dh_go & dh_wait & (dh_stream == SW'(s))),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    npm_clock_gate end_gate (
      .clk         (clk),
      .enable      (end_write & (end_stream == SW'(s))),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge last_clk) begin
      last_q <= last_new;
    end

    always_ff @(posedge end_clk) begin
      end_q <= end_value;
    end

    assign last[s]      = last_q;
    assign flush_end[s] = end_q;
  end

  // waiting records of each stream, and of the slice without the overflow flag
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wait_count <= '0;
      held       <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        wait_count[s] <= wait_count[s] + {7'd0, dh_go && dh_wait && dh_stream == SW'(s)}
                         - {7'd0, r1_wait && r1_stream == SW'(s)};
      end
      held <= held + {6'd0, dh_go & dh_wait & ~dh_over} - {6'd0, held_release};
    end
  end

  // release stage one
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      r1_valid <= 1'b0;
      r1_wait  <= 1'b0;
    end else begin
      r1_valid <= rel_valid;
      r1_wait  <= rel_valid & rel_wait;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot   <= rel_slot;
    r1_stream <= rel_stream;
    r1_gap    <= rel_gap;
  end

  assign r1_over  = flag_over[r1_slot];
  assign r1_stale = flag_stale[r1_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~cur_valid & ~head_valid & ~second_valid & imm_empty & ~(|flush) & coal_empty & (owed == '0)
              & ~dr_valid & ~dh_valid & ~scfg_valid & ~cfg_pending & ~cfg_apply & ~pend_active
              & ~load_pending & ~load_apply;
    end
  end

  // stream contexts
  npm_stream_table #(
    .STREAMS (STREAMS)
  ) u_streams (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .config_we     (load_apply),
    .config_stream (cfg_stream),
    .config_index  (cfg_data[31:16]),
    .config_base   (cfg_data[83:32]),
    .config_size   (cfg_data[87:84]),
    .config_mode   (cfg_data[88]),
    .limit_we      (config_write),
    .limit_stream  (cfg_stream),
    .limit_value   (cfg_data[95:89]),
    .next_we       (wb_valid),
    .next_stream   (7'(wb_stream)),
    .next_value    (wb_next),
    .index_we      (r1_valid),
    .index_stream  (7'(r1_stream)),
    .index_value   (r1_index + 16'd1),
    .next          (ctx_next),
    .index         (ctx_index),
    .base          (ctx_base),
    .size          (ctx_size),
    .mode          (ctx_mode),
    .limit         (ctx_limit)
  );

  // release stage one: free the slot, count down, read the ring position
  // the ring read port also serves a configuration read, when no record is in this stage
  assign stream_a = cfg_apply ? cfg_slot : r1_stream;
  assign base_a   = ctx_base[stream_a];
  assign size_a   = ctx_size[stream_a];
  assign index_a  = ctx_index[stream_a];
  assign r1_index = index_a;
  assign freed    = r1_valid ? (128'd1 << r1_slot) : '0;

  npm_coalescer u_coalescer (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .issue       (rel_valid),
    .space       (coal_space),
    .line_valid  (r1_valid),
    .line_stream (7'(r1_stream)),
    .line_flags  ({r1_gap, r1_over, r1_stale}),
    .line_base   (base_a),
    .line_size   (size_a),
    .line_index  (r1_index),
    .record      (read_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .empty       (coal_empty)
  );

  // reorder buffer, low and high halves of each record
  logic [1:0]               bist_fail;
  logic [7:0]               bist_fail_addr_low;
  logic [7:0]               bist_fail_addr_high;

  npm_rf_128x64 u_buffer_low (
    .clk             (clk),
    .wr_en           (ins_valid),
    .wr_addr         (ins_slot),
    .wr_data         (ins_record[63:0]),
    .rd_en           (rel_valid),
    .rd_addr         (rel_slot),
    .rd_data         (read_data[63:0]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_bg         (bist_bg),
    .bist_addr       (bist_addr),
    .bist_error      (bist_fail[0]),
    .bist_error_addr (bist_fail_addr_low)
  );

  npm_rf_128x64 u_buffer_high (
    .clk             (clk),
    .wr_en           (ins_valid),
    .wr_addr         (ins_slot),
    .wr_data         (ins_record[127:64]),
    .rd_en           (rel_valid),
    .rd_addr         (rel_slot),
    .rd_data         (read_data[127:64]),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid),
    .bist_we         (bist_we),
    .bist_bg         (bist_bg),
    .bist_addr       (bist_addr),
    .bist_error      (bist_fail[1]),
    .bist_error_addr (bist_fail_addr_high)
  );

  // both halves see the same operation, so either address will do
  assign bist_error      = bist_fail;
  assign bist_error_addr = bist_fail[0] ? bist_fail_addr_low : bist_fail_addr_high;

endmodule
