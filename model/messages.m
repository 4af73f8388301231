-- messages between network, ingress, slice, egress and host for one slice
--
-- Scaled sizes: 2 streams, 5 slots, 2 put numbers, sequence numbers
-- modulo 8, span 3, stale from d = 4, slice cap of 3 waiting records,
-- ring lines of 2 records.  Each rule is one message
-- taken by its receiver; a message that its receiver's state does not
-- expect fails an assertion.

const
  STREAMS: 2;
  SLOTS: 5;
  NUMBERS: 2;
  SEQS: 8;
  HALF: 4;
  SPAN: 3;
  CAP: 3;
  LINE: 2;
  PUTS: 4;
  -- every channel is one register; a deeper channel adds interleavings
  -- but no new order between channels
  DEPTH: 1;

  -- set true to get the design before finding R5: the direct path
  -- advances N at insert
  ADVANCE_AT_INSERT: false;

  -- waiting limits; their sum must not exceed CAP
  LIMIT0: 2;
  LIMIT1: 1;

type
  stream_t: 0..STREAMS-1;
  slot_t: 0..SLOTS-1;
  number_t: 0..NUMBERS-1;
  seq_t: 0..SEQS-1;
  put_t: 0..PUTS-1;
  count_t: 0..SLOTS;
  depth_t: 0..DEPTH;
  line_count_t: 0..LINE;
  mode_t: enum { ORDERED, ARRIVAL };

  put_desc_t: record
    stream: stream_t;
    seq: seq_t;
    flits: 0..1;
  end;

  header_t: record
    id: put_t;
    number: number_t;
  end;

  command_t: record
    valid: boolean;
    id: put_t;
    beats: 0..1;
  end;

  slot_state_t: record
    valid: boolean;
    id: put_t;
    deposited: boolean;
    waiting: boolean;
    immediate: boolean;
    direct: boolean;
    stale: boolean;
    overflow: boolean;
  end;

  record_t: record
    id: put_t;
    gap: boolean;
    stale: boolean;
    overflow: boolean;
  end;

  piece_t: record
    rec: record_t;
    add: 0..LINE;
  end;

  context_t: record
    mode: mode_t;
    next: seq_t;
    waiting: count_t;
    limit: 1..SPAN;
    flushing: boolean;
    last: seq_t;
    flush_end: seq_t;
    gap: boolean;
    skip: boolean;
    target: seq_t;
  end;

var
  -- sender and host view of each put
  puts: array [put_t] of put_desc_t;
  sent: 0..PUTS;
  deposited: array [put_t] of boolean;
  notified: array [put_t] of boolean;
  sent_seq: array [stream_t] of array [seq_t] of boolean;
  send_next: array [stream_t] of seq_t;
  expect: array [stream_t] of seq_t;
  clean: array [stream_t] of boolean;
  keeps_limit: array [stream_t] of boolean;

  -- network receive channels
  net_hdr: array [0..DEPTH-1] of put_t;
  net_hdr_count: depth_t;
  net_pld: array [0..DEPTH-1] of put_t;
  net_pld_count: depth_t;

  -- ingress
  owed: array [0..DEPTH-1] of put_t;
  owed_count: depth_t;
  numbers_free: 0..NUMBERS;
  number_next: number_t;
  slice_in: array [0..DEPTH-1] of header_t;
  slice_in_count: depth_t;
  payload: array [0..DEPTH-1] of put_t;
  payload_count: depth_t;

  -- slice tracker
  slots: array [slot_t] of slot_state_t;
  order: array [0..NUMBERS-1] of slot_t;
  order_count: 0..NUMBERS;
  immediate: array [slot_t] of slot_t;
  immediate_count: count_t;
  ctx: array [stream_t] of context_t;

  -- coalescer
  line_valid: boolean;
  line_stream: stream_t;
  line: array [0..LINE-1] of record_t;
  line_count: line_count_t;

  -- merge to egress
  commands: array [number_t] of command_t;
  pieces: array [0..LINE-1] of piece_t;
  pieces_count: line_count_t;

  -- egress
  deposit_next: number_t;
  done: array [0..NUMBERS-1] of put_t;
  done_count: 0..NUMBERS;
  adds: array [0..LINE-1] of stream_t;
  add_values: array [0..LINE-1] of 0..LINE;
  adds_count: line_count_t;

  -- host
  ring_since_add: array [stream_t] of 0..PUTS;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQS;
end;

function stream_of(i: slot_t): stream_t;
begin
  return puts[slots[i].id].stream;
end;

function seq_of(i: slot_t): seq_t;
begin
  return puts[slots[i].id].seq;
end;

-- overflow records leave with their flush, so the cap leaves them out
function slice_waiting(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if slots[i].valid & slots[i].waiting & !slots[i].overflow then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function outstanding(s: stream_t): 0..PUTS;
var n: 0..PUTS;
begin
  n := 0;
  for p: put_t do
    if p < sent & !notified[p] & puts[p].stream = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(): boolean;
begin
  return exists i: slot_t do !slots[i].valid endexists;
end;

function first_free(): slot_t;
begin
  for i: slot_t do
    if !slots[i].valid then
      return i;
    endif;
  endfor;
  error "no free slot";
end;

-- ordered record at the stream's N, deposited
function next_ready(s: stream_t): boolean;
begin
  return exists i: slot_t do
    slots[i].valid & slots[i].deposited & !slots[i].immediate
    & stream_of(i) = s & seq_of(i) = ctx[s].next
  endexists;
end;

function next_slot(s: stream_t): slot_t;
begin
  for i: slot_t do
    if slots[i].valid & slots[i].deposited & !slots[i].immediate
       & stream_of(i) = s & seq_of(i) = ctx[s].next then
      return i;
    endif;
  endfor;
  error "no record at N";
end;

-- a flush runs until N passes the furthest record waiting when it began
function flush_left(s: stream_t): boolean;
begin
  return ctx[s].flushing & ctx[s].waiting > 0
    & dist(ctx[s].flush_end, ctx[s].next) < HALF;
end;

procedure count_waiting(s: stream_t; q: seq_t);
begin
  if ctx[s].waiting = 0 then
    ctx[s].last := q;
  elsif dist(q, ctx[s].next) > dist(ctx[s].last, ctx[s].next) then
    ctx[s].last := q;
  endif;
  ctx[s].waiting := ctx[s].waiting + 1;
end;

function release_possible(): boolean;
begin
  return immediate_count > 0
    | exists s: stream_t do next_ready(s) | ctx[s].flushing endexists;
end;

procedure free(i: slot_t);
begin
  undefine slots[i];
  slots[i].valid := false;
end;

-- coalescer: the line goes to the merge as one piece per record
procedure close_line();
begin
  assert pieces_count = 0 "merge still holds the previous line";
  for k: 0..LINE-1 do
    if k < line_count then
      pieces[k].rec := line[k];
      if k = line_count - 1 then
        pieces[k].add := line_count;
      else
        pieces[k].add := 0;
      endif;
    endif;
  endfor;
  pieces_count := line_count;
  line_valid := false;
  undefine line_stream;
  undefine line;
  line_count := 0;
end;

procedure release(i: slot_t; gap: boolean);
var r: record_t;
    s: stream_t;
begin
  assert slots[i].deposited "record released before its done pulse";
  s := stream_of(i);
  r.id := slots[i].id;
  r.gap := gap;
  r.stale := slots[i].stale;
  r.overflow := slots[i].overflow;
  if slots[i].waiting then
    ctx[s].waiting := ctx[s].waiting - 1;
    if ctx[s].waiting = 0 then
      undefine ctx[s].last;
    endif;
  endif;
  free(i);

  if line_valid & line_stream != s then
    close_line();
  endif;
  if !line_valid then
    line_valid := true;
    line_stream := s;
  endif;
  line[line_count] := r;
  line_count := line_count + 1;
  if line_count = LINE then
    close_line();
  endif;
end;

procedure push_immediate(i: slot_t);
begin
  slots[i].immediate := true;
  immediate[immediate_count] := i;
  immediate_count := immediate_count + 1;
end;

procedure reset(mode1: mode_t; limit0: 1..SPAN; keeps0: boolean);
begin
  undefine puts;
  sent := 0;
  for p: put_t do
    deposited[p] := false;
    notified[p] := false;
  endfor;
  for s: stream_t do
    for q: seq_t do
      sent_seq[s][q] := false;
    endfor;
    clean[s] := true;
    keeps_limit[s] := true;
    ring_since_add[s] := 0;
    ctx[s].mode := ORDERED;
    ctx[s].waiting := 0;
    ctx[s].flushing := false;
    ctx[s].gap := false;
    ctx[s].skip := false;
    undefine ctx[s].target;
    undefine ctx[s].last;
    undefine ctx[s].flush_end;
  endfor;
  ctx[0].next := SEQS - 2;
  ctx[0].limit := limit0;
  keeps_limit[0] := keeps0;
  clean[0] := keeps0;
  ctx[1].next := 0;
  ctx[1].limit := LIMIT1;
  ctx[1].mode := mode1;
  for s: stream_t do
    expect[s] := ctx[s].next;
    send_next[s] := ctx[s].next;
  endfor;

  undefine net_hdr;
  net_hdr_count := 0;
  undefine net_pld;
  net_pld_count := 0;
  undefine owed;
  owed_count := 0;
  numbers_free := NUMBERS;
  number_next := 0;
  undefine slice_in;
  slice_in_count := 0;
  undefine payload;
  payload_count := 0;

  for i: slot_t do
    undefine slots[i];
    slots[i].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  undefine immediate;
  immediate_count := 0;

  line_valid := false;
  undefine line_stream;
  undefine line;
  line_count := 0;

  for n: number_t do
    undefine commands[n];
    commands[n].valid := false;
  endfor;
  undefine pieces;
  pieces_count := 0;
  deposit_next := 0;
  undefine done;
  done_count := 0;
  undefine adds;
  undefine add_values;
  adds_count := 0;
end;

ruleset mode1: mode_t do
  startstate "reset"
  begin
    reset(mode1, LIMIT0, true);
  end;
end;

-- stream 0 sends past its limit of 1; stream 1 must not notice
startstate "stream 0 past its limit"
begin
  reset(ORDERED, 1, false);
end;

-- network: a put's header and flit enter their channels together; the
-- ingress takes them in any order
ruleset s: stream_t; q: seq_t; flits: 1..1 do
  rule "network sends a put"
    sent < PUTS & net_hdr_count < DEPTH & net_pld_count + flits <= DEPTH
    & !sent_seq[s][q]
    & (ctx[s].mode = ARRIVAL -> q = send_next[s])
    & (ctx[s].mode = ORDERED ->
         dist(q, expect[s]) < SPAN & dist(q, ctx[s].next) < SPAN
         & (outstanding(s) < ctx[s].limit | !keeps_limit[s]))
  ==>
  begin
    puts[sent].stream := s;
    puts[sent].seq := q;
    puts[sent].flits := flits;
    sent_seq[s][q] := true;
    send_next[s] := inc(q);
    net_hdr[net_hdr_count] := sent;
    net_hdr_count := net_hdr_count + 1;
    if flits = 1 then
      net_pld[net_pld_count] := sent;
      net_pld_count := net_pld_count + 1;
    endif;
    sent := sent + 1;
  end;
end;

rule "ingress takes a header"
  net_hdr_count > 0 & numbers_free > 0 & slice_in_count < DEPTH
  & owed_count < DEPTH
==>
var p: put_t;
begin
  p := net_hdr[0];
  net_hdr_count := net_hdr_count - 1;
  undefine net_hdr[net_hdr_count];

  slice_in[slice_in_count].id := p;
  slice_in[slice_in_count].number := number_next;
  slice_in_count := slice_in_count + 1;
  number_next := (number_next + 1) % NUMBERS;
  numbers_free := numbers_free - 1;
  if puts[p].flits = 1 then
    owed[owed_count] := p;
    owed_count := owed_count + 1;
  endif;
end;

-- net_pld_ready is high only while accepted headers are owed flits
rule "ingress takes a flit"
  net_pld_count > 0 & owed_count > 0 & payload_count < DEPTH
==>
var p: put_t;
begin
  p := net_pld[0];
  assert p = owed[0] "flit of another put";
  net_pld_count := net_pld_count - 1;
  undefine net_pld[net_pld_count];
  owed_count := owed_count - 1;
  undefine owed[owed_count];
  payload[payload_count] := p;
  payload_count := payload_count + 1;
end;

-- slice S0 to S5: command out, then the record takes its reserved slot
rule "slice takes a header"
  slice_in_count > 0 & free_slot()
==>
var h: header_t;
    i: slot_t;
    s: stream_t;
begin
  h := slice_in[0];
  slice_in_count := slice_in_count - 1;
  undefine slice_in[slice_in_count];

  assert !commands[h.number].valid "command for a put number in use";
  commands[h.number].valid := true;
  commands[h.number].id := h.id;
  commands[h.number].beats := puts[h.id].flits;

  i := first_free();
  slots[i].valid := true;
  slots[i].id := h.id;
  slots[i].deposited := false;
  slots[i].waiting := false;
  slots[i].immediate := false;
  slots[i].stale := false;
  slots[i].overflow := false;
  slots[i].direct := false;
  s := puts[h.id].stream;
  if ADVANCE_AT_INSERT & ctx[s].mode = ORDERED
     & puts[h.id].seq = ctx[s].next then
    slots[i].direct := true;
    ctx[s].next := inc(ctx[s].next);
  endif;
  assert order_count < NUMBERS "more records than put numbers";
  order[order_count] := i;
  order_count := order_count + 1;
end;

-- egress deposit engine: put numbers in order, command and flits, then done
rule "egress deposits a put"
  commands[deposit_next].valid
  & (commands[deposit_next].beats = 0 | payload_count > 0)
  & done_count < NUMBERS
==>
var p: put_t;
begin
  p := commands[deposit_next].id;
  if commands[deposit_next].beats = 1 then
    assert payload[0] = p "payload flit of another put";
      payload_count := payload_count - 1;
    undefine payload[payload_count];
  endif;
  deposited[p] := true;
  undefine commands[deposit_next];
  commands[deposit_next].valid := false;
  deposit_next := (deposit_next + 1) % NUMBERS;
  done[done_count] := p;
  done_count := done_count + 1;
end;

rule "slice takes a done pulse"
  done_count > 0
==>
var p: put_t;
    i: slot_t;
    s: stream_t;
    d: seq_t;
begin
  p := done[0];
  if done_count > 1 then
    done[0] := done[1];
  endif;
  done_count := done_count - 1;
  undefine done[done_count];

  assert order_count > 0 "done pulse with no record owed one";
  i := order[0];
  if order_count > 1 then
    order[0] := order[1];
  endif;
  order_count := order_count - 1;
  undefine order[order_count];
  assert slots[i].valid & slots[i].id = p "done pulse for another put";

  -- the put number returns to the ingress no earlier than its done pulse
  -- reaches the slice
  numbers_free := numbers_free + 1;
  slots[i].deposited := true;

  s := puts[p].stream;
  if ctx[s].mode = ARRIVAL | slots[i].direct then
    push_immediate(i);
  else
    d := dist(puts[p].seq, ctx[s].next);
    if d = 0 then
      -- released by "tracker releases at N"
    elsif d >= HALF then
      slots[i].stale := true;
      push_immediate(i);
    elsif d < SPAN & ctx[s].waiting < ctx[s].limit & slice_waiting() < CAP then
      slots[i].waiting := true;
      count_waiting(s, puts[p].seq);
    else
      slots[i].overflow := true;
      slots[i].waiting := true;
      count_waiting(s, puts[p].seq);
      ctx[s].flushing := true;
      ctx[s].flush_end := ctx[s].last;
    endif;
  endif;
end;

rule "tracker releases from the immediate queue"
  immediate_count > 0 & pieces_count = 0
==>
begin
  release(immediate[0], false);
  for k: 0..SLOTS-2 do
    if k + 1 < immediate_count then
      immediate[k] := immediate[k+1];
    endif;
  endfor;
  immediate_count := immediate_count - 1;
  undefine immediate[immediate_count];
end;

ruleset s: stream_t do
  rule "tracker releases at N"
    next_ready(s) & pieces_count = 0
  ==>
  var g: boolean;
  begin
    g := ctx[s].gap;
    ctx[s].gap := false;
    release(next_slot(s), g);
    ctx[s].next := inc(ctx[s].next);
  end;

  rule "flush steps over a missing number"
    flush_left(s) & !next_ready(s)
  ==>
  begin
    ctx[s].next := inc(ctx[s].next);
    ctx[s].gap := true;
  end;

  rule "flush ends"
    ctx[s].flushing & !flush_left(s)
  ==>
  begin
    ctx[s].flushing := false;
    undefine ctx[s].flush_end;
    if ctx[s].skip then
      if dist(ctx[s].target, ctx[s].next) > 0
         & dist(ctx[s].target, ctx[s].next) < HALF then
        ctx[s].next := ctx[s].target;
        ctx[s].gap := true;
      endif;
      ctx[s].skip := false;
      undefine ctx[s].target;
    endif;
  end;

  -- software skips a put that never came: the stream holds waiting records
  -- and nothing is in flight at N, the skip steps over N alone, and the
  -- records from its target on wait for their turn
  rule "software skips a lost put"
    ctx[s].mode = ORDERED & !ctx[s].flushing & ctx[s].waiting > 0
    & !sent_seq[s][ctx[s].next]
  ==>
  begin
    clean[s] := false;
    ctx[s].flushing := true;
    ctx[s].flush_end := ctx[s].next;
    ctx[s].skip := true;
    ctx[s].target := inc(ctx[s].next);
  end;
end;

rule "coalescer closes the line when the release path is idle"
  line_valid & !release_possible() & pieces_count = 0
==>
begin
  close_line();
end;

-- egress ring writer: one beat per piece; the counter add follows the
-- beat that carries it
rule "egress writes a ring beat"
  pieces_count > 0 & adds_count < LINE
==>
var r: record_t;
    p: put_t;
    s: stream_t;
begin
  r := pieces[0].rec;
  p := r.id;
  s := puts[p].stream;

  assert deposited[p] "notification before its payload";
  assert !notified[p] "record written twice";
  notified[p] := true;
  sent_seq[s][puts[p].seq] := false;

  if ctx[s].mode = ARRIVAL then
    assert puts[p].seq = expect[s] "arrival stream out of deposit order";
    expect[s] := inc(expect[s]);
  elsif !r.stale then
    if r.gap then
      assert dist(puts[p].seq, expect[s]) < HALF "gap flag on a record behind";
    else
      assert puts[p].seq = expect[s] "ordered stream out of sequence";
    endif;
    expect[s] := inc(puts[p].seq);
  endif;
  assert !clean[s] | !(r.gap | r.stale | r.overflow)
    "flag on a stream that kept its span and limit";
  ring_since_add[s] := ring_since_add[s] + 1;

  if pieces[0].add > 0 then
    adds[adds_count] := s;
    add_values[adds_count] := pieces[0].add;
    adds_count := adds_count + 1;
  endif;
  for k: 0..LINE-2 do
    if k + 1 < pieces_count then
      pieces[k] := pieces[k+1];
    endif;
  endfor;
  pieces_count := pieces_count - 1;
  undefine pieces[pieces_count];
  undefine puts[p];
end;

rule "host takes a counter add"
  adds_count > 0
==>
var s: stream_t;
begin
  s := adds[0];
  assert add_values[0] <= ring_since_add[s] "counter add counts a record not yet written";
  ring_since_add[s] := ring_since_add[s] - add_values[0];
  for k: 0..LINE-2 do
    if k + 1 < adds_count then
      adds[k] := adds[k+1];
      add_values[k] := add_values[k+1];
    endif;
  endfor;
  adds_count := adds_count - 1;
  undefine adds[adds_count];
  undefine add_values[adds_count];
end;

invariant "every record written is counted once the lines are out"
  (!line_valid & pieces_count = 0 & adds_count = 0)
  -> forall s: stream_t do ring_since_add[s] = 0 endforall;

invariant "a slot is held by one put"
  forall i: slot_t do
    forall j: slot_t do
      (i != j & slots[i].valid & slots[j].valid) -> slots[i].id != slots[j].id
    endforall
  endforall;

invariant "waiting counts match the slots"
  forall s: stream_t do
    ctx[s].waiting = 0
    | exists i: slot_t do slots[i].valid & slots[i].waiting & stream_of(i) = s endexists
  endforall;

invariant "a clean stream's N is the host's next"
  forall s: stream_t do
    (ctx[s].mode = ORDERED & clean[s] & !ADVANCE_AT_INSERT & pieces_count = 0
     & !line_valid)
    -> ctx[s].next = expect[s]
  endforall;

-- deadlock: every put sent is notified, except puts waiting behind a
-- number that was never sent
liveness "every put is notified"
  net_hdr_count = 0 & net_pld_count = 0 & slice_in_count = 0
  & payload_count = 0 & done_count = 0 & pieces_count = 0
  & adds_count = 0 & !line_valid & immediate_count = 0
  & forall s: stream_t do !ctx[s].flushing & !next_ready(s) endforall
  & forall p: put_t do
      (p < sent & !notified[p])
      -> (ctx[puts[p].stream].mode = ORDERED
          & !sent_seq[puts[p].stream][ctx[puts[p].stream].next])
    endforall;

cover "overflow record"
  exists i: slot_t do slots[i].valid & slots[i].overflow endexists;

cover "line of two records"
  line_count = LINE - 1 & line_valid & pieces_count > 0;

cover "skip of a lost put"
  exists s: stream_t do ctx[s].skip endexists;
