-- reorder tracker of one slice, one rule firing per clk cycle
--
-- Scaled sizes: 2 streams, 4 slots, 2 puts in flight, sequence numbers
-- modulo 8.  The reorder span of 96 becomes 3 (0 < d < 3 waits), the
-- stale boundary of 2^15 becomes 4, and the slice cap of 96 waiting
-- records becomes SLOTS - INFLIGHT = 2.

const
  STREAMS: 2;
  SLOTS: 4;
  SEQS: 8;
  HALF: 4;
  SPAN: 3;
  INFLIGHT: 2;

  -- put-order FIFO, deeper than the puts in flight as in the design (32
  -- against 24), because records held in the done stage keep their entries
  ORDER_DEPTH: 3;
  CAP: 2;

  -- set false to get the design before finding R4: done pulses are
  -- compared with the stored next sequence only
  LIVE_COMPARE: true;

  -- set false to compare done pulses with the drain's key as it stood at
  -- the start of the cycle, before this cycle's hit or step
  AFTER_DRAIN_COMPARE: true;

  -- traffic of one run
  HEADERS: 5;

type
  stream_t: 0..STREAMS-1;
  slot_t: scalarset(SLOTS);
  position_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..SLOTS;
  queue_count_t: 0..STREAMS;
  flight_t: 0..INFLIGHT;
  order_count_t: 0..ORDER_DEPTH;
  limit_t: 1..SPAN;
  mode_t: enum { ORDERED, ARRIVAL };
  pending_t: enum { NONE, SKIP, LOAD };
  input_t: enum { IDLE, HEADER, CMD_SKIP, CMD_WRITE };

  tag_t: record
    valid: boolean;
    deposited: boolean;
    waiting: boolean;
    immediate: boolean;
    stale: boolean;
    overflow: boolean;
    stream: stream_t;
    seq: seq_t;
  end;

  context_t: record
    next: seq_t;
    waiting: count_t;
    limit: limit_t;
    mode: mode_t;
    flushing: boolean;
    last: seq_t;
    flush_end: seq_t;
    gap: boolean;
    pending: pending_t;
    target: seq_t;
  end;

var
  tags: array [slot_t] of tag_t;

  -- put-order FIFO of slots, turns done pulses into deposited bits
  order: array [0..ORDER_DEPTH-1] of slot_t;
  order_count: order_count_t;

  -- arrival-mode, stale records in done order
  immediate: array [position_t] of slot_t;
  immediate_count: count_t;

  ready: array [stream_t] of stream_t;
  ready_count: queue_count_t;
  queued: array [stream_t] of boolean;

  ctx: array [stream_t] of context_t;

  -- drain
  cur_valid: boolean;
  cur_stream: stream_t;
  cur_next: seq_t;
  cur_gap: boolean;

  -- drain write-back, lands in ctx one cycle later
  wb_valid: boolean;
  wb_stream: stream_t;
  wb_next: seq_t;
  wb_gap: boolean;

  -- header pipeline
  s4_valid: boolean;
  s4_stream: stream_t;
  s4_seq: seq_t;
  s5_valid: boolean;
  s5_stream: stream_t;
  s5_seq: seq_t;
  s5_slot: slot_t;

  -- egress: commands whose done pulse is owed
  inflight: flight_t;
  young: boolean;

  -- done pulses taken and not yet classified
  owed: order_count_t;

  -- checker state
  sent: array [stream_t] of array [seq_t] of boolean;
  expect: array [stream_t] of seq_t;
  send_next: array [stream_t] of seq_t;
  headers_left: 0..HEADERS;
  commands_left: 0..1;
  reach: 1..HALF;
  skip_to: array [stream_t] of seq_t;
  load_left: array [stream_t] of count_t;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQS;
end;

function stored_next(s: stream_t): seq_t;
begin
  if wb_valid & wb_stream = s then
    return wb_next;
  endif;
  return ctx[s].next;
end;

function stored_gap(s: stream_t): boolean;
begin
  if wb_valid & wb_stream = s then
    return wb_gap;
  endif;
  return ctx[s].gap;
end;

function live_next(s: stream_t): seq_t;
begin
  if cur_valid & cur_stream = s then
    return cur_next;
  endif;
  return stored_next(s);
end;

function is_current(s: stream_t): boolean;
begin
  return cur_valid & cur_stream = s;
end;

-- overflow records leave with their flush, so the cap leaves them out
function slice_waiting(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if tags[i].valid & tags[i].waiting & !tags[i].overflow then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- last is the furthest waiting sequence, measured from the live N
procedure count_waiting(s: stream_t; q: seq_t; n: seq_t);
begin
  if ctx[s].waiting = 0 then
    ctx[s].last := q;
  elsif dist(q, n) > dist(ctx[s].last, n) then
    ctx[s].last := q;
  endif;
  ctx[s].waiting := ctx[s].waiting + 1;
end;

function waiting_in_tags(s: stream_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if tags[i].valid & tags[i].waiting & tags[i].stream = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- waiting records that only a missing predecessor can release
function held_waiting(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if tags[i].valid & tags[i].waiting & !tags[i].overflow then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if !tags[i].valid & !(s5_valid & s5_slot = i) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_free(): slot_t;
begin
  for i: slot_t do
    if !tags[i].valid & !(s5_valid & s5_slot = i) then
      return i;
    endif;
  endfor;
  error "no free slot";
end;

-- tag array search for (stream, sequence, deposited)
function hit(s: stream_t; q: seq_t): boolean;
begin
  return exists i: slot_t do
    tags[i].valid & tags[i].deposited & !tags[i].immediate
    & tags[i].stream = s & tags[i].seq = q
  endexists;
end;

function hit_slot(s: stream_t; q: seq_t): slot_t;
begin
  for i: slot_t do
    if tags[i].valid & tags[i].deposited & !tags[i].immediate
       & tags[i].stream = s & tags[i].seq = q then
      return i;
    endif;
  endfor;
  error "search without hit";
end;

procedure enqueue(s: stream_t);
begin
  if !queued[s] & !is_current(s) then
    ready[ready_count] := s;
    ready_count := ready_count + 1;
    queued[s] := true;
  endif;
end;

procedure pop_ready();
begin
  for k: 0..STREAMS-2 do
    if k + 1 < ready_count then
      ready[k] := ready[k+1];
    endif;
  endfor;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
end;

procedure pop_immediate();
begin
  for k: 0..SLOTS-2 do
    if k + 1 < immediate_count then
      immediate[k] := immediate[k+1];
    endif;
  endfor;
  immediate_count := immediate_count - 1;
  undefine immediate[immediate_count];
end;

-- one record leaves to the coalescer; the host-side checks sit here
procedure release(i: slot_t; gap: boolean);
var s: stream_t;
    q: seq_t;
begin
  assert tags[i].valid "release of a free slot";
  assert tags[i].deposited "notification before its payload";
  s := tags[i].stream;
  q := tags[i].seq;
  assert sent[s][q] "record released twice or never sent";
  sent[s][q] := false;

  if ctx[s].mode = ARRIVAL then
    assert q = expect[s] "arrival stream out of done order";
    expect[s] := inc(q);
  elsif !tags[i].stale then
    if gap then
      assert dist(q, expect[s]) < HALF "gap flag on a record behind";
    else
      assert q = expect[s] "ordered stream out of sequence";
    endif;
    expect[s] := inc(q);
    -- the numbers from a skip's target on are still to come
    if !isundefined(skip_to[s]) then
      if dist(q, skip_to[s]) < HALF then
        assert !gap | q = skip_to[s] "record beyond a skip's target flushed";
        undefine skip_to[s];
      endif;
    endif;
  endif;

  if tags[i].waiting then
    ctx[s].waiting := ctx[s].waiting - 1;
    if ctx[s].waiting = 0 then
      undefine ctx[s].last;
    endif;
  endif;
  tags[i].valid := false;
  undefine tags[i];
  tags[i].valid := false;
end;

-- a skip whose target the drain reaches is done
procedure skip_reached(s: stream_t);
begin
  if ctx[s].pending = SKIP then
    if ctx[s].target = cur_next then
      ctx[s].pending := NONE;
      undefine ctx[s].target;
    endif;
  endif;
end;

-- end of a flush: apply a pending skip or stream write
procedure finish_flush(s: stream_t; var n: seq_t; var gap: boolean);
begin
  ctx[s].flushing := false;
  undefine ctx[s].flush_end;
  if ctx[s].pending = SKIP then
    assert ctx[s].waiting = 0 "skip target applied over waiting records";
    if dist(ctx[s].target, n) != 0 & dist(ctx[s].target, n) < HALF then
      n := ctx[s].target;
      gap := true;
    endif;
  elsif ctx[s].pending = LOAD then
    n := ctx[s].target;
    gap := false;
  endif;
  expect[s] := n;
  ctx[s].pending := NONE;
  undefine ctx[s].target;
  undefine skip_to[s];
  undefine load_left[s];
end;

procedure drain();
var s: stream_t;
    n: seq_t;
    g: boolean;
    leave: boolean;
    new_wb_valid: boolean;
    new_wb_stream: stream_t;
    new_wb_next: seq_t;
    new_wb_gap: boolean;
begin
  leave := !cur_valid;
  new_wb_valid := false;

  -- current stream key
  if cur_valid then
    s := cur_stream;
    n := cur_next;
    if hit(s, n) then
      release(hit_slot(s, n), cur_gap);
      cur_next := inc(n);
      cur_gap := false;
      skip_reached(s);
    elsif ctx[s].flushing & ctx[s].waiting > 0
          & (ctx[s].pending = LOAD
             | !isundefined(ctx[s].flush_end)
               & dist(ctx[s].flush_end, n) < HALF) then
      -- step over a missing number
      cur_next := inc(n);
      cur_gap := true;
      skip_reached(s);
    else
      g := cur_gap;
      if ctx[s].flushing then
        finish_flush(s, n, g);
      endif;
      new_wb_valid := true;
      new_wb_stream := s;
      new_wb_next := n;
      new_wb_gap := g;
      cur_valid := false;
      undefine cur_stream;
      undefine cur_next;
      undefine cur_gap;
      leave := true;
    endif;
  endif;

  -- on a miss, the immediate queue, then the ready-queue head
  if leave then
    if immediate_count > 0 then
      release(immediate[0], false);
      pop_immediate();
    elsif ready_count > 0 then
      s := ready[0];
      pop_ready();
      queued[s] := false;
      n := stored_next(s);
      cur_valid := true;
      cur_stream := s;
      cur_gap := stored_gap(s);
      if hit(s, n) then
        release(hit_slot(s, n), cur_gap);
        cur_next := inc(n);
        cur_gap := false;
        skip_reached(s);
      else
        cur_next := n;
      endif;
    endif;
  endif;

  -- registered write-back
  if wb_valid then
    ctx[wb_stream].next := wb_next;
    ctx[wb_stream].gap := wb_gap;
  endif;
  wb_valid := new_wb_valid;
  if new_wb_valid then
    wb_stream := new_wb_stream;
    wb_next := new_wb_next;
    wb_gap := new_wb_gap;
  else
    undefine wb_stream;
    undefine wb_next;
    undefine wb_gap;
  endif;
end;

procedure done_pulse(stored: seq_t; before: seq_t);
var i: slot_t;
    s: stream_t;
    d: seq_t;
begin
  assert order_count > 0 "done pulse with no record in the put-order FIFO";
  i := order[0];
  if ORDER_DEPTH > 1 then
    for k: 0..ORDER_DEPTH-2 do
      if k + 1 < order_count then
        order[k] := order[k+1];
      endif;
    endfor;
  endif;
  order_count := order_count - 1;
  undefine order[order_count];
  owed := owed - 1;

  assert tags[i].valid & !tags[i].deposited "done pulse for a slot not owed one";
  tags[i].deposited := true;
  s := tags[i].stream;

  if ctx[s].mode = ARRIVAL then
    tags[i].immediate := true;
  else
    if LIVE_COMPARE & AFTER_DRAIN_COMPARE then
      d := dist(tags[i].seq, live_next(s));
    elsif LIVE_COMPARE then
      d := dist(tags[i].seq, before);
    else
      d := dist(tags[i].seq, stored);
    endif;
    if d = 0 then
      enqueue(s);
    elsif d >= HALF then
      tags[i].stale := true;
      tags[i].immediate := true;
    elsif d < SPAN & ctx[s].waiting < ctx[s].limit & slice_waiting() < CAP then
      tags[i].waiting := true;
      count_waiting(s, tags[i].seq, dist(tags[i].seq, d));
    else
      tags[i].overflow := true;
      tags[i].waiting := true;
      count_waiting(s, tags[i].seq, dist(tags[i].seq, d));
      if ctx[s].flushing & !isundefined(ctx[s].flush_end) then
        if dist(ctx[s].last, dist(tags[i].seq, d))
           > dist(ctx[s].flush_end, dist(tags[i].seq, d)) then
          ctx[s].flush_end := ctx[s].last;
        endif;
      else
        ctx[s].flush_end := ctx[s].last;
      endif;
      ctx[s].flushing := true;
      undefine skip_to[s];
      enqueue(s);
    endif;
  endif;

  if tags[i].immediate then
    immediate[immediate_count] := i;
    immediate_count := immediate_count + 1;
  endif;
end;

procedure configure(c: input_t; s: stream_t; v: seq_t; l: limit_t);
var n: seq_t;
    before_target: seq_t;
    running: boolean;
begin
  commands_left := commands_left - 1;
  n := live_next(s);
  running := false;
  if ctx[s].flushing & !isundefined(ctx[s].flush_end) then
    running := dist(ctx[s].flush_end, n) < HALF;
  endif;
  ctx[s].flushing := true;

  -- A skip steps up to the number before its target, and the records at or
  -- beyond it keep waiting. A flush already running keeps its own end when
  -- that lies further. A skip whose target N has reached changes nothing.
  before_target := (v + SEQS - 1) % SEQS;
  if c = CMD_SKIP then
    if dist(v, n) != 0 & dist(v, n) < HALF then
      if !running | dist(ctx[s].flush_end, n) < dist(before_target, n) then
        ctx[s].flush_end := before_target;
        skip_to[s] := v;
      endif;
      ctx[s].target := v;
      ctx[s].pending := SKIP;
    endif;
  else
    if ctx[s].waiting > 0 then
      ctx[s].flush_end := ctx[s].last;
    else
      undefine ctx[s].flush_end;
    endif;
    ctx[s].target := v;
    ctx[s].pending := LOAD;
    ctx[s].limit := l;
    load_left[s] := ctx[s].waiting;
  endif;
  enqueue(s);
end;

procedure header_pipeline(c: input_t; s: stream_t; q: seq_t;
                          issue: boolean; f: slot_t);
begin
  -- S5: tag write and put-order push
  if s5_valid then
    tags[s5_slot].valid := true;
    tags[s5_slot].deposited := false;
    tags[s5_slot].waiting := false;
    tags[s5_slot].immediate := false;
    tags[s5_slot].stale := false;
    tags[s5_slot].overflow := false;
    tags[s5_slot].stream := s5_stream;
    tags[s5_slot].seq := s5_seq;
    order[order_count] := s5_slot;
    order_count := order_count + 1;
    s5_valid := false;
    undefine s5_stream;
    undefine s5_seq;
    undefine s5_slot;
  endif;

  -- S4: the command leaves only with a slot reserved and a put number
  young := false;
  if issue then
    s5_valid := true;
    s5_stream := s4_stream;
    s5_seq := s4_seq;
    s5_slot := f;
    inflight := inflight + 1;
    young := true;
    s4_valid := false;
    undefine s4_stream;
    undefine s4_seq;
  endif;

  -- a header offered to a stalled S4 stays in the input FIFO
  if c = HEADER & !s4_valid then
    s4_valid := true;
    s4_stream := s;
    s4_seq := q;
    sent[s][q] := true;
    headers_left := headers_left - 1;
    if ctx[s].mode = ARRIVAL then
      send_next[s] := inc(q);
    endif;
  endif;
end;

procedure cycle(c: input_t; s: stream_t; q: seq_t; l: limit_t;
                done: boolean; ring_ready: boolean);
var stored: seq_t;
    before: seq_t;
    issue: boolean;
    f: slot_t;
begin
  -- a slot is reserved only while the put-order FIFO has room for its record
  issue := s4_valid & free_slots() > 0 & inflight < INFLIGHT
           & order_count + (s5_valid ? 1 : 0) < ORDER_DEPTH;
  if issue then
    f := first_free();
  endif;
  if done then
    inflight := inflight - 1;
    owed := owed + 1;
    assert order_count >= owed "done pulse with no record in the put-order FIFO";
  endif;
  if owed > 0 then
    stored := ctx[tags[order[0]].stream].next;
    before := live_next(tags[order[0]].stream);
  endif;
  if ring_ready then
    drain();
  endif;

  -- a record of a stream with a stream write pending waits in the done
  -- stage, with every record behind it, until the new context is loaded
  if owed > 0 then
    if ctx[tags[order[0]].stream].pending != LOAD then
      done_pulse(stored, before);
    endif;
  endif;
  if c = CMD_SKIP | c = CMD_WRITE then
    configure(c, s, q, l);
  endif;
  header_pipeline(c, s, q, issue, f);
end;

procedure reset(mode1: mode_t; limit0: limit_t; headers: 0..HEADERS;
                commands: 0..1; ahead: 1..HALF);
begin
  for i: slot_t do
    undefine tags[i];
    tags[i].valid := false;
  endfor;
  undefine immediate;
  undefine order;
  order_count := 0;
  immediate_count := 0;
  undefine ready;
  ready_count := 0;
  for s: stream_t do
    queued[s] := false;
    ctx[s].waiting := 0;
    ctx[s].flushing := false;
    undefine ctx[s].last;
    undefine ctx[s].flush_end;
    ctx[s].gap := false;
    ctx[s].pending := NONE;
    undefine ctx[s].target;
    ctx[s].limit := SPAN - 1;
    ctx[s].mode := ORDERED;
    for q: seq_t do
      sent[s][q] := false;
    endfor;
  endfor;
  -- stream 0 starts near the wrap
  ctx[0].next := SEQS - 2;
  ctx[0].limit := limit0;
  ctx[1].next := 0;
  ctx[1].mode := mode1;
  for s: stream_t do
    expect[s] := ctx[s].next;
    send_next[s] := ctx[s].next;
  endfor;

  cur_valid := false;
  undefine cur_stream;
  undefine cur_next;
  undefine cur_gap;
  wb_valid := false;
  undefine wb_stream;
  undefine wb_next;
  undefine wb_gap;
  s4_valid := false;
  undefine s4_stream;
  undefine s4_seq;
  s5_valid := false;
  undefine s5_stream;
  undefine s5_seq;
  undefine s5_slot;
  inflight := 0;
  young := false;
  owed := 0;
  undefine skip_to;
  undefine load_left;
  headers_left := headers;
  commands_left := commands;
  reach := ahead;
end;

-- two ordered streams, ordered and arrival, commands to stream 0
ruleset limit0: 1..SPAN-1 do
  startstate "ordered pair"
  begin
    reset(ORDERED, limit0, 4, 0, HALF);
  end;

  startstate "ordered and arrival"
  begin
    reset(ARRIVAL, limit0, 4, 0, HALF);
  end;

  startstate "commands"
  begin
    reset(ORDERED, limit0, 3, 1, HALF);
  end;

  startstate "full tracker"
  begin
    reset(ORDERED, limit0, 5, 0, SPAN);
  end;
end;

-- one clk cycle: at most one header or configuration command, done, ring ready
ruleset done: boolean; ring_ready: boolean do

  rule "idle"
    (!done | inflight > (young ? 1 : 0))
  ==>
  begin
    cycle(IDLE, 0, 0, 1, done, ring_ready);
  end;

  ruleset s: stream_t; q: seq_t do
    rule "header"
      headers_left > 0 & (!done | inflight > (young ? 1 : 0))
      & !sent[s][q]
      & (ctx[s].mode = ORDERED & dist(q, expect[s]) < reach
         | ctx[s].mode = ARRIVAL & q = send_next[s])
    ==>
    begin
      cycle(HEADER, s, q, 1, done, ring_ready);
    end;
  end;

  ruleset q: seq_t do
    rule "skip"
      commands_left > 0 & (!done | inflight > (young ? 1 : 0))
      & dist(q, expect[0]) > 0 & dist(q, expect[0]) < HALF
    ==>
    begin
      cycle(CMD_SKIP, 0, q, 1, done, ring_ready);
    end;
  end;

  -- a stream write moves N two ahead and sets the limit
  ruleset l: limit_t do
    rule "stream write"
      commands_left > 0 & (!done | inflight > (young ? 1 : 0))
    ==>
    begin
      cycle(CMD_WRITE, 0, (expect[0] + 2) % SEQS, l, done, ring_ready);
    end;
  end;

end;

-- ownership
invariant "put-order FIFO holds undeposited slots once each"
  forall k: 0..ORDER_DEPTH-1 do
    k < order_count ->
      (tags[order[k]].valid & !tags[order[k]].deposited
       & forall j: 0..ORDER_DEPTH-1 do
           (j < order_count & j != k) -> order[j] != order[k]
         endforall)
  endforall;

invariant "every undeposited slot is in the put-order FIFO"
  forall i: slot_t do
    (tags[i].valid & !tags[i].deposited) ->
      exists k: 0..ORDER_DEPTH-1 do k < order_count & order[k] = i endexists
  endforall;

invariant "immediate queue holds deposited slots once each"
  forall k: position_t do
    k < immediate_count ->
      (tags[immediate[k]].valid & tags[immediate[k]].deposited
       & tags[immediate[k]].immediate
       & forall j: position_t do
           (j < immediate_count & j != k) -> immediate[j] != immediate[k]
         endforall)
  endforall;

invariant "every immediate slot is queued"
  forall i: slot_t do
    (tags[i].valid & tags[i].immediate) ->
      exists k: position_t do k < immediate_count & immediate[k] = i endexists
  endforall;

invariant "reserved slot is free"
  s5_valid -> !tags[s5_slot].valid;

invariant "stored next sequence is the host's next"
  forall s: stream_t do
    (ctx[s].mode = ORDERED & !ctx[s].flushing) -> live_next(s) = expect[s]
  endforall;

invariant "waiting counts match the tag array"
  forall s: stream_t do
    ctx[s].waiting = waiting_in_tags(s)
  endforall;

invariant "waiting records within the slice cap"
  held_waiting() <= CAP;

-- a stream write's flush takes no record that came after it
invariant "stream write flush bounded by its arrival"
  forall s: stream_t do
    ctx[s].pending = LOAD -> ctx[s].waiting <= load_left[s]
  endforall;

-- no lost wake-up: whatever the drain may release by itself is in reach
invariant "releasable stream is current or queued"
  forall i: slot_t do
    (tags[i].valid & tags[i].deposited & !tags[i].immediate
     & (tags[i].seq = live_next(tags[i].stream)
        | ctx[tags[i].stream].flushing))
    -> (is_current(tags[i].stream) | queued[tags[i].stream])
  endforall;

invariant "flushing stream is current or queued"
  forall s: stream_t do
    ctx[s].flushing -> (is_current(s) | queued[s])
  endforall;

-- deadlock: once traffic stops, every record whose predecessors are
-- released can still leave
liveness "tracker drains"
  !s4_valid & !s5_valid & order_count = 0 & immediate_count = 0
  & forall s: stream_t do !ctx[s].flushing endforall
  & forall i: slot_t do
      tags[i].valid -> tags[i].seq != live_next(tags[i].stream)
    endforall;

-- cases the traffic must reach
cover "header stalled with every slot taken"
  s4_valid & free_slots() = 0;

cover "overflow record"
  exists i: slot_t do tags[i].valid & tags[i].overflow endexists;

cover "stale record"
  exists i: slot_t do tags[i].valid & tags[i].stale endexists;

cover "flush stepping over a missing number"
  cur_valid & ctx[cur_stream].flushing & cur_gap;

cover "skip pending while its stream drains"
  cur_valid & cur_stream = 0 & ctx[0].pending = SKIP
  & exists i: slot_t do tags[i].valid & tags[i].stream = 0 endexists;

cover "two streams ready"
  ready_count = 2;

cover "popped stream still in the write-back register"
  wb_valid & ready_count > 0 & ready[0] = wb_stream & immediate_count = 0
  & !cur_valid;
