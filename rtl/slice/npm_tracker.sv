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
  logic                     rel_stale;
  logic                     rel_check;
  logic [15:0]              rel_key;
  logic                     r1_check;
  logic [15:0]              r1_key;
  logic [15:0]              r1_index;
  logic                     r2_valid;
  logic [SW-1:0]            r2_stream;
  logic [15:0]              r2_index;

  logic                     coal_space;
  logic                     coal_empty;
  logic [SW-1:0]            stream_a;
  logic [STREAMS-1:0]       ring_select;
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
  logic                     stall_command;
  logic                     load_pending;
  logic                     load_wait;
  logic                     load_apply;
  logic                     load_busy_next;
  logic                     dr_blocked;

  // tag array
  logic [127:0]             tag_valid;
  logic [127:0][SW-1:0]     tag_stream;
  logic [127:0][7:0]        tag_seq;
  logic [127:0]             flag_wait;
  logic [127:0]             flag_over;
  logic [127:0]             parked;
  logic [127:0]             member;
  logic [127:0]             member_next;
  logic [127:0]             member_vector;

  // per-stream state
  logic [STREAMS-1:0][7:0]  wait_count;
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
  logic                     head_valid;
  logic [SW-1:0]            head_stream;
  logic [15:0]              head_next;
  logic [15:0]              head_next1;
  logic [15:0]              head_next2;
  logic                     head_gap;
  logic                     second_valid;
  logic [SW-1:0]            second_stream;
  logic [15:0]              second_next;
  logic [7:0]               second_next1;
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
  logic [5:0]               reserved;
  logic [5:0]               order_count;
  logic                     order_room;

  assign available = free | freed;
  assign offer     = ~slot_valid | slot_take;

  // A slot is offered only while the put-order FIFO has room for its record,
  // counting the slots taken and not yet inserted. Done pulses that stage one
  // has not taken yet hold their entries, and without this check a long
  // stall there would let returned put numbers overrun the FIFO.
  assign order_room = ({1'b0, order_count} + {1'b0, reserved} + {6'd0, slot_take}) < 7'd32;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {5'd0, slot_take} - {5'd0, ins_valid};
    end
  end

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
    end else if (offer && order_room) begin
      free       <= available & ~(128'(pick_any) << pick);
      slot_valid <= pick_any;
      slot_id    <= pick;
    end else if (offer) begin
      free       <= available;
      slot_valid <= 1'b0;
    end else begin
      free       <= available;
    end
  end

  // put order of the slice's deposits
  logic                     order_pop;
  logic [30:0]              order_front;
  logic                     order_empty;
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
  logic                     dh_zero;
  logic                     dh_stale;
  logic                     dh_far;
  logic                     dh_wait;
  logic                     dh_over;
  logic                     dh_wake;
  logic                     dh_immediate;
  logic                     dh_release;
  logic                     limit_full;
  logic                     cap_full;
  logic                     held_release;
  logic [SW-1:0]            stream_c;
  logic [SW-1:0]            stream_b;
  logic [SW-1:0]            stream_b_next;
  logic [15:0]              stored_b;
  logic [15:0]              next_b;
  logic [7:0]               count_b;
  logic [6:0]               limit_b;
  logic [SW-1:0]            front_stream;
  logic                     dq_valid;
  logic                     dq_move;
  logic [6:0]               dq_slot;
  logic [SW-1:0]            dq_stream;
  logic [15:0]              dq_seq;
  logic                     dq_arrival;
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
  logic                     dh_ordered;
  logic                     dh_tentative;
  logic                     dh_limit_reached;
  logic                     dh_limit_exact;
  logic [8:0]               dr_count;
  logic [15:0]              dr_target_distance;
  logic                     dh_behind;
  logic [127:0]             dq_match;
  logic [127:0]             dr_match;
  logic [127:0]             dh_drop;
  logic                     dr_held;
  logic                     dr_taken;
  logic                     dr_unparked;
  logic                     dh_held;
  logic                     dh_copy;
  logic                     dh_park;
  logic [127:0]             r1_match;
  logic [127:0]             unpark_request;
  logic                     unpark_any;
  logic [6:0]               unpark_slot;

  // Two free immediate entries cover the record in stage two and this one.
  // Stage one holds while a command waits, so that stage two is empty when
  // the command is applied.
  assign imm_room  = (imm_count <= 4'(IMMEDIATE_DEPTH - 2));
  assign order_pop = (owed != '0) & ~order_empty & (~dq_valid | dq_move);
  assign dq_move   = dq_valid & (~dr_valid | dr_move);
  assign dr_move   = dr_valid & ~cfg_pending & ~cfg_apply & imm_room & ~dr_blocked;

  // The deposited record waits a cycle in a register ahead of stage one, so
  // that the read port's select starts from registers.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dq_valid <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      dq_valid <= order_pop | (dq_valid & ~dq_move);
      dr_valid <= dq_move | (dr_valid & ~dr_move);
    end
  end

  // a stream number past the table is released in arrival order on stream 0's ring
  assign front_stream = (order_front[13:7] < 7'(STREAMS)) ? SW'(order_front[13:7]) : '0;

  always_ff @(posedge clk) begin
    if (order_pop) begin
      dq_slot    <= order_front[6:0];
      dq_stream  <= front_stream;
      dq_seq     <= order_front[29:14];
      dq_arrival <= order_front[30] | (order_front[13:7] >= 7'(STREAMS));
    end
  end

  // slots that hold the key of the record in this stage, kept for stage one
  for (genvar i = 0; i < 128; i++) begin : g_key
    assign dq_match[i] = (tag_stream[i] == dq_stream) & (tag_seq[i] == dq_seq[7:0]);
  end

  // A record of a stream with a stream write pending stays in stage one
  // until the new context is loaded. Records deposited meanwhile would
  // otherwise join the flush, which then never ends under steady traffic.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dr_blocked <= 1'b0;
    end else begin
      dr_blocked <= load_busy_next & ((dq_move ? dq_stream : dr_stream) == cfg_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (dq_move) begin
      dr_slot    <= dq_slot;
      dr_stream  <= dq_stream;
      dr_seq     <= dq_seq;
      dr_arrival <= dq_arrival;
      dr_match   <= dq_match;
    end
  end

  // Stage one and a command share the key, count and limit read port. The
  // stored key and the count are read a cycle ahead, the count as it will
  // stand after this cycle's updates.
  assign stream_b_next = cfg_pending ? cfg_slot : dq_move ? dq_stream : dr_stream;

  always_ff @(posedge clk) begin
    stream_b <= stream_b_next;
    stored_b <= stored_next(stream_b_next);
    count_b  <= wait_count[stream_b_next] + {7'd0, dh_go & dh_wait & (dh_stream == stream_b_next)}
                - {7'd0, r1_wait & (r1_stream == stream_b_next)};
  end

  always_comb begin
    if (cur_valid && cur_stream == stream_b) begin
      next_b = cur_next;
    end else if (wb_valid && wb_stream == stream_b) begin
      next_b = wb_next;
    end else begin
      next_b = stored_b;
    end
  end

  assign limit_b     = (ctx_limit[stream_b] > 7'(SPAN)) ? 7'(SPAN) : ctx_limit[stream_b];
  assign dr_ordered  = ~dr_arrival & ~ctx_mode[stream_b];
  assign dr_key      = next_b;
  assign dr_distance = dr_seq - dr_key;
  assign dr_current  = cur_valid & (dr_stream == cur_stream);
  assign dr_head     = head_valid & (dr_stream == head_stream);
  assign dr_stepped  = (dr_current & advance) | (dr_head & go_found);
  assign dr_jumped   = dr_current & leave & move;

  // Only one slot of a key is searchable. The key is held by a searchable
  // slot that stays so after this cycle: the slot in release stage one and a
  // class-cycle record turning stale are left out, and so is a slot of the
  // key released now, unless a parked slot takes the key after it. A slot
  // of the key unparked now holds it as well.
  assign dh_drop     = (dh_go & dh_tentative & dh_stale) ? (128'd1 << dh_slot) : '0;
  assign dr_taken    = (go_cur & dr_current & (dr_seq[7:0] == cur_next[7:0]))
                       | (go_found & dr_head & (dr_seq[7:0] == head_next[7:0]));
  assign dr_unparked = unpark_any & (r1_stream == dr_stream) & (r1_key[7:0] == dr_seq[7:0]);
  assign dr_held     = (|(dr_match & tag_valid & ~freed & ~dh_drop) & ~dr_taken)
                       | (|(dr_match & parked) & dr_taken) | dr_unparked;

  // distance classes for the three keys this cycle can leave, picked by the
  // drain's late decision
  assign dr_target_distance = dr_seq - cfg_target;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dh_valid <= 1'b0;
    end else if (dr_move) begin
      dh_valid <= 1'b1;
    end else if (dh_go) begin
      dh_valid <= 1'b0;
    end
  end

  // the stream's waiting count as it will stand in stage two, against its limit
  assign dr_count = {1'b0, count_b}
                    + {8'd0, dh_go & dh_wait & (dh_stream == dr_stream)}
                    - {8'd0, r1_wait & (r1_stream == dr_stream)};

  always_ff @(posedge clk) begin
    if (dr_move) begin
      dh_limit_reached <= (dr_count >= {2'b00, limit_b});
      dh_limit_exact   <= (dr_count == {2'b00, limit_b});
      dh_slot      <= dr_slot;
      dh_stream    <= dr_stream;
      dh_ordered   <= dr_ordered;
      dh_tentative <= dr_ordered & ~dr_distance[15] & ~dr_held;
      dh_held      <= dr_held;
      if (dr_jumped) begin
        dh_zero   <= (dr_target_distance == '0);
        dh_behind <= dr_target_distance[15];
        dh_far    <= (dr_target_distance >= 16'(SPAN));
      end else if (dr_stepped) begin
        dh_zero   <= (dr_distance == 16'd1);
        dh_behind <= (dr_distance == '0) | (dr_distance > 16'h8000);
        dh_far    <= (dr_distance >= 16'(SPAN + 1));
      end else begin
        dh_zero   <= (dr_distance == '0);
        dh_behind <= dr_distance[15];
        dh_far    <= (dr_distance >= 16'(SPAN));
      end
    end
  end

  // stream of stage two, or of a command while it is applied
  always_ff @(posedge clk) begin
    if (cfg_pending) begin
      stream_c <= cfg_slot;
    end else if (dr_move) begin
      stream_c <= dr_stream;
    end else begin
      stream_c <= dh_stream;
    end
  end

  // done stage two: classify and count
  assign dh_go        = dh_valid & ~cfg_apply;
  // a record within the span whose key is held is a copy and is written at
  // once; one 96 or more ahead waits parked until the holder leaves
  assign dh_copy      = dh_held & ~dh_far;
  assign dh_park      = dh_ordered & dh_held & dh_far & ~dh_behind;
  assign dh_stale     = dh_ordered & (dh_behind | dh_copy);
  assign dh_release   = r1_wait & (r1_stream == dh_stream);
  assign held_release = r1_wait & ~r1_over;

  // the counts lag the release in stage one by a cycle, which is taken off here
  assign limit_full   = dh_limit_reached & ~(dh_limit_exact & dh_release);
  assign cap_full     = (held > 7'(SPAN)) | ((held == 7'(SPAN)) & ~held_release);

  assign dh_wake      = dh_ordered & dh_zero & ~dh_held;
  assign dh_wait      = dh_ordered & ~dh_zero & ~dh_behind & ~dh_copy;
  assign dh_over      = dh_wait & (dh_far | limit_full | cap_full);
  assign dh_immediate = ~dh_ordered | dh_stale;

  // flags, written with the class
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (dh_go && dh_slot == 7'(i)) begin
        flag_wait[i] <= dh_wait;
        flag_over[i] <= dh_over;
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
          tag_valid[i] <= dr_ordered & ~dr_distance[15] & ~dr_held;
        end else if (dh_go && dh_slot == 7'(i) && dh_tentative != (dh_ordered & ~dh_stale & ~dh_held)) begin
          tag_valid[i] <= dh_ordered & ~dh_stale & ~dh_held;
        end else if (r1_valid && r1_slot == 7'(i)) begin
          tag_valid[i] <= 1'b0;
        end else if (unpark_any && unpark_slot == 7'(i)) begin
          tag_valid[i] <= 1'b1;
        end
      end
    end
  end

  // parked slots, one of which takes the key when its holder has left
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      parked <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (dh_go && dh_slot == 7'(i)) begin
          parked[i] <= dh_park;
        end else if (unpark_any && unpark_slot == 7'(i)) begin
          parked[i] <= 1'b0;
        end
      end
    end
  end

  // immediate queue in done order
  logic                     imm_empty;
  logic [6:0]               imm_slot;
  logic [SW-1:0]            imm_stream;
  logic                     imm_stale;

  npm_tracker_fifo #(
    .WIDTH (8 + SW),
    .DEPTH (IMMEDIATE_DEPTH)
  ) u_immediate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (dh_go & dh_immediate),
    .push_data ({dh_stale, dh_stream, dh_slot}),
    .pop       (go_imm),
    .front     ({imm_stale, imm_stream, imm_slot}),
    .count     (imm_count)
  );

  assign imm_empty = (imm_count == '0);

  // configuration commands
  logic [15:0]              cfg_target_distance;
  logic                     cfg_flush;
  logic                     cfg_pend;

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

  assign cfg_target_distance = cfg_target - next_b;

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

  // commands stall the drain from the cycle after they arrive until they are
  // applied, kept in one register for the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_command <= 1'b0;
    end else begin
      stall_command <= scfg_valid | cfg_pending | (~clear & ((pend_finish & pend_load) | load_pending | load_wait));
    end
  end

  // a stream write loads the rest of its context after its flush, with the
  // drain stalled until both release stages are empty, because the index
  // shares its data mux with the ring update
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_pending <= 1'b0;
      load_wait    <= 1'b0;
      load_apply   <= 1'b0;
    end else begin
      load_pending <= pend_finish & pend_load;
      load_wait    <= load_pending;
      load_apply   <= load_wait;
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
      scfg_rdata[103:0] <= {flush[cfg_slot], count_b[7] ? 7'h7f : count_b[6:0],
                            ctx_limit[stream_b], ctx_mode[stream_b], size_a, base_a, r1_index, next_b};
    end else if (cfg_apply) begin
      scfg_rdata[103:0] <= '0;
    end
  end

  assign scfg_rdata[127:104] = '0;

  // ready queue: head, second and third registers ahead of a FIFO
  logic                     wake;
  logic [SW-1:0]            wake_stream;
  logic                     rq_push;
  logic                     push_second;
  logic                     push_third;
  logic                     second_load;
  logic                     third_load;
  logic                     third_valid;
  logic [SW-1:0]            third_stream;
  logic                     body_push;
  logic                     body_empty;
  logic [SW-1:0]            body_front;
  logic [SW-1:0]            second_source;
  logic [15:0]              second_source_next;
  logic [SW:0]              body_count;

  assign wake        = cfg_flush | (dh_go & (dh_wake | dh_over));
  assign wake_stream = stream_c;
  assign rq_push     = wake & ~queued[wake_stream] & ~(cur_valid & (cur_stream == wake_stream));

  assign body_empty  = (body_count == '0);

  // Each entry moves up when the one ahead is empty or moves. A wake goes to
  // the first empty entry with nothing queued behind it. The second entry
  // reads its stream's key from a register select, which is why the FIFO
  // front waits in the third.
  assign head_load   = second_valid & (~head_valid | go_head);
  assign second_load = third_valid & (~second_valid | head_load);
  assign third_load  = ~body_empty & (~third_valid | second_load);
  assign push_second = rq_push & ~second_valid & ~third_valid & body_empty;
  assign push_third  = rq_push & ~push_second & ~third_valid & body_empty;
  assign body_push   = rq_push & ~push_second & ~push_third;

  assign second_source      = third_valid ? third_stream : wake_stream;
  assign second_source_next = stored_next(second_source);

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
    .pop       (third_load),
    .front     (body_front),
    .count     (body_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      third_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      third_valid  <= third_load | push_third | (third_valid & ~second_load);
      second_valid <= second_load | push_second | (second_valid & ~head_load);
    end
  end

  always_ff @(posedge clk) begin
    if (third_load) begin
      third_stream <= body_front;
    end else if (push_third) begin
      third_stream <= wake_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load || push_second) begin
      second_stream <= second_source;
      second_next   <= second_source_next;
      second_gap    <= gap[second_source];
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
      head_next1  <= second_next + 16'd1;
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
  logic [127:0]             cmp_stream_second;
  logic [127:0]             member_cur;
  logic [127:0]             stream_cur;
  logic [127:0]             stream_head;
  logic [127:0]             hit_cur;
  logic [127:0]             hit_head;
  logic [127:0]             wait_now;
  logic [127:0]             over_now;
  logic                     over_cur;
  logic                     over_head;
  logic                     rel_over;
  logic                     hit_cur_any;
  logic                     hit_head_any;
  logic [6:0]               hit_cur_slot;
  logic [6:0]               hit_head_slot;
  logic                     wait_cur;
  logic                     wait_head;

  assign cur_next2    = cur_next1 + 16'd1;
  assign second_next1 = second_next[7:0] + 8'd1;
  assign head_next2 = head_next1 + 16'd1;

  for (genvar i = 0; i < 128; i++) begin : g_search
    logic stream_second;

    assign stream_second        = (tag_stream[i] == second_stream);
    assign cmp_stream_second[i] = stream_second;
    assign cmp_cur2[i]    = stream_cur[i] & (tag_seq[i] == cur_next2[7:0]);
    assign cmp_head2[i]   = stream_head[i] & (tag_seq[i] == head_next2[7:0]);
    assign cmp_second[i]  = stream_second & (tag_seq[i] == second_next[7:0]);
    assign cmp_second1[i] = stream_second & (tag_seq[i] == second_next1);
    assign member_cur[i]  = member_vector[i] & (tag_valid[i] | parked[i]);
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
  assign ins_second_seq = {ins_record[7:0] == second_next1, ins_record[7:0] == second_next[7:0]} & {2{ins_second}};

  // the released record's flags travel with it, to count its stream and the
  // slice down; a record found in its own class cycle waits only when it is
  // an overflow found at an alias of its sequence
  always_comb begin
    wait_now = flag_wait;
    over_now = flag_over;
    if (dh_valid) begin
      wait_now[dh_slot] = ~dh_zero;
      over_now[dh_slot] = ~dh_zero;
    end
  end

  assign hit_cur   = vector_cur & tag_valid;
  assign hit_head  = vector_head & tag_valid;
  assign wait_cur  = |(hit_cur & wait_now);
  assign wait_head = |(hit_head & wait_now);
  assign over_cur  = |(hit_cur & over_now);
  assign over_head = |(hit_head & over_now);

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
  logic                     cur_flush;
  logic                     cur_more;
  logic                     cur_load;
  logic                     cur_skip;
  logic                     cur_members;
  logic                     step_ok;
  logic                     finish;

  assign stall       = stall_command | ~coal_space;
  assign cur_members = |member_cur;

  // A flush steps while records that waited when it began, or when an
  // overflow moved it on, remain. Released in order, the last of them is the
  // furthest, so this is the flush end. A pending skip keeps it going until
  // it reaches the target, and a pending stream write while any record waits.
  assign step_ok     = cur_flush & cur_more & (cur_load | cur_skip | cur_members);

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
      rel_over   = over_cur;
      rel_stale  = 1'b0;
      rel_check  = 1'b1;
      rel_key    = cur_next;
    end else if (go_imm) begin
      rel_slot   = imm_slot;
      rel_stream = imm_stream;
      rel_gap    = 1'b0;
      rel_wait   = 1'b0;
      rel_over   = 1'b0;
      rel_stale  = imm_stale;
      rel_check  = 1'b0;
      rel_key    = head_next;
    end else begin
      rel_slot   = hit_head_slot;
      rel_stream = head_stream;
      rel_gap    = head_gap;
      rel_wait   = wait_head;
      rel_over   = over_head;
      rel_stale  = 1'b0;
      rel_check  = 1'b1;
      rel_key    = head_next;
    end
  end

  // compare vectors of the next cycle, with the stream halves of the current
  // and head keys kept alongside
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (ins_valid && ins_slot == 7'(i)) begin
        vector_cur[i]   <= patch_cur;
        vector_cur1[i]  <= patch_cur1;
        vector_head[i]  <= patch_head;
        vector_head1[i] <= patch_head1;
        stream_cur[i]   <= go_head ? ins_head : ins_cur;
        stream_head[i]  <= head_load ? ins_second : ins_head;
      end else begin
        if (go_head) begin
          vector_cur[i]  <= hit_head_any ? vector_head1[i] : vector_head[i];
          vector_cur1[i] <= hit_head_any ? cmp_head2[i] : vector_head1[i];
          stream_cur[i]  <= stream_head[i];
        end else if (advance) begin
          vector_cur[i]  <= vector_cur1[i];
          vector_cur1[i] <= cmp_cur2[i];
        end
        if (head_load) begin
          vector_head[i]  <= cmp_second[i];
          vector_head1[i] <= cmp_second1[i];
          stream_head[i]  <= cmp_stream_second[i];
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

  logic                     flush_start;
  logic                     mark;
  logic [SW-1:0]            mark_stream;

  // state of the next cycle's current stream, read ahead for both candidates
  // so that the step decision starts from registers
  logic [7:0]               count_cur;
  logic [7:0]               count_head;
  logic [7:0]               count_cur_next;
  logic [7:0]               count_head_next;
  logic                     more_cur;
  logic                     more_head;
  logic                     pend_active_next;
  logic                     pend_load_next;
  logic                     dh_next_valid;
  logic [SW-1:0]            dh_next_stream;

  assign count_cur       = wait_count[cur_stream];
  assign count_head      = wait_count[head_stream];
  assign count_cur_next  = count_cur + {7'd0, dh_go & dh_wait & (dh_stream == cur_stream)}
                           - {7'd0, r1_wait & (r1_stream == cur_stream)};
  assign count_head_next = count_head + {7'd0, dh_go & dh_wait & (dh_stream == head_stream)}
                           - {7'd0, r1_wait & (r1_stream == head_stream)};

  // a waiting record released in this cycle is counted down one cycle late
  assign more_cur  = (go_cur & wait_cur) ? (count_cur_next > 8'd1) : (count_cur_next != '0);
  assign more_head = wait_head ? (count_head_next > 8'd1) : (count_head_next != '0);

  assign pend_active_next = cfg_pend | (pend_active & ~pend_finish & ~skip_reached);
  assign pend_load_next   = cfg_pend ? config_write : pend_load;
  assign load_busy_next   = (pend_active_next & pend_load_next) | (pend_finish & pend_load)
                            | load_pending | load_wait;
  assign dh_next_valid    = dr_move | (dh_valid & ~dh_go);
  assign dh_next_stream   = dr_move ? dr_stream : dh_stream;

  always_ff @(posedge clk) begin
    if (go_head) begin
      cur_flush <= flush[head_stream] | (flush_start & (mark_stream == head_stream));
      cur_more  <= more_head;
      cur_load  <= pend_active_next & pend_load_next & (cfg_slot == head_stream);
      cur_skip  <= pend_active_next & ~pend_load_next & (cfg_slot == head_stream);
      hold      <= dh_next_valid & (dh_next_stream == head_stream);
    end else begin
      cur_flush <= flush[cur_stream] | (flush_start & (mark_stream == cur_stream));
      cur_more  <= more_cur;
      cur_load  <= pend_active_next & pend_load_next & (cfg_slot == cur_stream);
      cur_skip  <= pend_active_next & ~pend_load_next & (cfg_slot == cur_stream);
      hold      <= dh_next_valid & (dh_next_stream == cur_stream);
    end
  end

  // Members of the next cycle's current stream. The slot released in this
  // cycle stays valid for one more cycle and is left out here.
  always_ff @(posedge clk) begin
    if (go_head) begin
      member_vector <= member_next & stream_head & ~hit_head;
    end else if (go_cur) begin
      member_vector <= member_next & stream_cur & ~hit_cur;
    end else begin
      member_vector <= member_next & stream_cur;
    end
  end

  // end of a flush: a pending write loads the next sequence, a pending skip
  // moves it when the target lies ahead
  logic [15:0]              skip_distance;
  logic                     skip_ahead;
  logic [15:0]              leave_next;
  logic                     leave_gap;

  assign finish        = leave & cur_flush;
  assign pend_finish   = finish & (cur_load | cur_skip);
  assign skip_distance = cfg_target - cur_next;
  assign skip_ahead    = (skip_distance != '0) & ~skip_distance[15];
  assign move          = pend_finish & (pend_load | skip_ahead);
  assign leave_next    = move ? cfg_target : cur_next;
  assign leave_gap     = (move & ~pend_load) | (cur_gap & ~(pend_finish & pend_load));

  // a skip is done once the drain reaches its target
  assign skip_reached = pend_active & ~pend_load
                        & ((advance & cur_skip & (cur_next1 == cfg_target))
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

  // flush state: a flush starts, or an overflow moves it on, by marking every
  // waiting record of the stream. A skip marks none, because the records at
  // or beyond its target keep waiting. Its own steps end at the target.

  assign flush_start = cfg_flush | (dh_go & dh_over);
  assign mark        = config_write | (dh_go & dh_over);
  assign mark_stream = stream_c;

  always_comb begin
    member_next = member;
    for (int i = 0; i < 128; i++) begin
      if (dr_move && dr_slot == 7'(i)) begin
        member_next[i] = 1'b0;
      end else if (dh_go && dh_slot == 7'(i)) begin
        member_next[i] = dh_over;
      end else if (mark && tag_stream[i] == mark_stream && flag_wait[i]) begin
        member_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    member <= member_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush <= '0;
      gap   <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (flush_start && mark_stream == SW'(s)) begin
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
    r1_match  <= go_cur ? vector_cur : vector_head;
    r1_stream <= rel_stream;
    r1_gap    <= rel_gap;
    r1_stale  <= rel_stale;
    r1_over   <= rel_over;
    r1_check  <= rel_check;
    r1_key    <= rel_key;
  end

  // Ring read port: the released record's stream, or a command's while the
  // drain is stalled for it. The select is also held decoded, because it
  // steers 72 bits of every stream's context.
  always_ff @(posedge clk) begin
    stream_a    <= cfg_pending ? cfg_slot : rel_stream;
    ring_select <= STREAMS'(1) << (cfg_pending ? cfg_slot : rel_stream);
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~cur_valid & ~head_valid & ~second_valid & ~third_valid & imm_empty & ~(|flush) & coal_empty & (owed == '0)
              & ~dq_valid & ~dr_valid & ~dh_valid & ~scfg_valid & ~cfg_pending & ~cfg_apply & ~pend_active
              & ~load_pending & ~load_wait & ~load_apply;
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
    .index_we      (r2_valid),
    .index_stream  (7'(r2_stream)),
    .index_value   (r2_index),
    .next          (ctx_next),
    .index         (ctx_index),
    .base          (ctx_base),
    .size          (ctx_size),
    .mode          (ctx_mode),
    .limit         (ctx_limit)
  );

  // release stage one: free the slot, count down, read the ring position
  // the ring read port also serves a configuration read, when no record is in this stage
  always_comb begin
    base_a  = '0;
    size_a  = '0;
    index_a = '0;
    for (int s = 0; s < STREAMS; s++) begin
      base_a  = base_a | ({52{ring_select[s]}} & ctx_base[s]);
      size_a  = size_a | ({4{ring_select[s]}} & ctx_size[s]);
      index_a = index_a | ({16{ring_select[s]}} & ctx_index[s]);
    end
  end

  // the ring index is written back a cycle later, so a record of the same
  // stream right behind takes it from that stage
  assign r1_index = (r2_valid && r2_stream == stream_a) ? r2_index : index_a;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_stream <= r1_stream;
    r2_index  <= r1_index + 16'd1;
  end
  assign freed    = r1_valid ? (128'd1 << r1_slot) : '0;

  // the released record's key goes to one slot parked behind it
  assign unpark_request = (r1_valid & r1_check) ? (r1_match & parked) : '0;

  npm_tracker_encode u_unpark_encode (
    .request (unpark_request),
    .any     (unpark_any),
    .index   (unpark_slot)
  );

  npm_coalescer u_coalescer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .issue       (rel_valid),
    .space       (coal_space),
    .line_valid  (r1_valid),
    .line_stream (7'(r1_stream)),
    .line_flags  ({r1_gap, r1_over, r1_stale}),
    .line_check  (r1_check),
    .line_key    (r1_key),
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
  // Record bits 127:117, 63:57 and 48:46 are always zero. Synthesis leaves out the registers that
  // carry them ahead of the buffer, but in simulation those start at random, so the buffer takes
  // constant zeros there and simulation and netlist agree from the first cycle.
  localparam logic [127:0] RECORD_ZERO = {11'h7ff, 53'd0, 7'h7f, 8'd0, 3'b111, 46'd0};

  logic [127:0]             buffer_record;
  logic [1:0]               bist_fail;
  logic [7:0]               bist_fail_addr_low;
  logic [7:0]               bist_fail_addr_high;

  assign buffer_record = ins_record & ~RECORD_ZERO;

  npm_rf_128x64 u_buffer_low (
    .clk             (clk),
    .wr_en           (ins_valid),
    .wr_addr         (ins_slot),
    .wr_data         (buffer_record[63:0]),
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
    .wr_data         (buffer_record[127:64]),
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
