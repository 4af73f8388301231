package npm_model_pkg;

  localparam int SLICES = 8;
  localparam int STREAMS = 64;
  localparam int KEYS = SLICES * 128;
  localparam int REORDER_SPAN = 96;

  localparam int FLAG_ANONYMOUS = 43;
  localparam int FLAG_DISABLED = 44;
  localparam int FLAG_BOUNDS = 45;
  localparam int FLAG_STALE = 46;
  localparam int FLAG_OVERFLOW = 47;
  localparam int FLAG_GAP = 48;
  localparam int FLAG_PARITY = 49;

  typedef struct {
    bit [63:0] addr;
    bit [255:0] data;
    bit [31:0] strb;
    int put;
    bit last;
  } beat_t;

  typedef struct {
    bit [127:0] record;
    bit [63:0] addr;
    bit [127:0] ignore;
    int put;
  } record_t;

  typedef struct {
    bit [6:0] stream;
    bit [15:0] tag;
    bit [7:0] index;
    bit valid;
  } match_t;

  typedef struct {
    bit [51:0] base;
    bit [3:0] size;
    bit enable;
    bit [6:0] anonymous;
  } desc_t;

  typedef struct {
    bit [15:0] next;
    bit [15:0] write_index;
    bit [51:0] ring_base;
    bit [3:0] ring_size;
    bit arrival;
    bit [6:0] limit;
  } context_t;

  // header fields
  function automatic bit [10:0] hdr_window(bit [127:0] h);
    return h[10:0];
  endfunction

  function automatic bit [15:0] hdr_tag(bit [127:0] h);
    return h[26:11];
  endfunction

  function automatic bit [15:0] hdr_sequence(bit [127:0] h);
    return h[42:27];
  endfunction

  function automatic bit [31:0] hdr_offset(bit [127:0] h);
    return h[74:43];
  endfunction

  function automatic bit [15:0] hdr_length(bit [127:0] h);
    return h[90:75];
  endfunction

  function automatic bit [127:0] make_header(bit [10:0] window, bit [15:0] tag, bit [15:0] seq_number,
                                              bit [31:0] offset, bit [15:0] length, bit [15:0] source,
                                              bit [20:0] user);
    bit [127:0] h;
    h[10:0] = window;
    h[26:11] = tag;
    h[42:27] = seq_number;
    h[74:43] = offset;
    h[90:75] = length;
    h[106:91] = source;
    h[127:107] = user;
    return h;
  endfunction

  // steering and indexing
  function automatic int slice_of(bit [10:0] w);
    return int'(w[2:0] ^ w[5:3] ^ w[8:6] ^ {1'b0, w[10:9]});
  endfunction

  function automatic bit [10:0] window_for(int slice, bit [7:0] index);
    bit [10:0] w;
    w[10:3] = index;
    w[2:0] = 3'(slice) ^ w[5:3] ^ w[8:6] ^ {1'b0, w[10:9]};
    return w;
  endfunction

  function automatic bit [7:0] set_of(bit [7:0] index, bit [15:0] tag);
    return index ^ tag[7:0] ^ tag[15:8];
  endfunction

  // a tag that lands in the given set for the given window index
  function automatic bit [15:0] tag_for_set(bit [7:0] index, bit [7:0] set, bit [7:0] high);
    bit [15:0] t;
    t[15:8] = high;
    t[7:0] = set ^ index ^ high;
    return t;
  endfunction

  function automatic int flits_of(bit [15:0] length);
    return (int'(length) + 31) / 32;
  endfunction

  function automatic bit [32:0] match_entry(bit valid, bit [7:0] index, bit [15:0] tag, bit [6:0] stream);
    return {valid, index, tag, 1'b0, stream};
  endfunction

  function automatic bit [63:0] desc_word(bit [51:0] base, bit [3:0] size, bit enable, bit [6:0] anonymous);
    return {anonymous, enable, size, base};
  endfunction

  function automatic bit [127:0] context_word(context_t c);
    bit [127:0] w;
    w[15:0] = c.next;
    w[31:16] = c.write_index;
    w[83:32] = c.ring_base;
    w[87:84] = c.ring_size;
    w[88] = c.arrival;
    w[95:89] = c.limit;
    return w;
  endfunction

  function automatic int key_of(int slice, int stream);
    return slice * 128 + stream;
  endfunction

  class npm_put;
    int id;
    bit [127:0] header;
    bit [255:0] flits[$];
    bit last_bits[$];

    function new(int id, bit [127:0] header);
      this.id = id;
      this.header = header;
    endfunction

    function void fill_random();
      int count = flits_of(hdr_length(header));
      flits.delete();
      last_bits.delete();
      for (int k = 0; k < count; k++) begin
        bit [255:0] f;
        for (int j = 0; j < 8; j++) f[32*j +: 32] = $urandom();
        flits.push_back(f);
        last_bits.push_back(k == count - 1);
      end
    endfunction

    function bit [7:0] payload_byte(int k);
      return flits[k / 32][8 * (k % 32) +: 8];
    endfunction
  endclass

  class npm_model;
    match_t match_table[SLICES][256][4];
    desc_t desc_table[SLICES][256];
    context_t contexts[KEYS];
    record_t waiting[KEYS][$];
    bit gap_pending[KEYS];

    // streams whose records are checked for identity only, in any order
    bit loose[KEYS];
    record_t loose_pool[KEYS][$];

    beat_t deposits[$];
    record_t records[KEYS][$];
    int put_stream_key[int];
    int put_beats[int];

    function new();
      clear();
    endfunction

    // core reset, or the sweep after BIST for the tables only
    function void clear_tables();
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 256; i++) begin
          desc_table[s][i] = '{default: 0};
          for (int w = 0; w < 4; w++) match_table[s][i][w] = '{default: 0};
        end
    endfunction

    function void clear_traffic();
      deposits.delete();
      for (int k = 0; k < KEYS; k++) begin
        records[k].delete();
        waiting[k].delete();
        gap_pending[k] = 0;
        loose_pool[k].delete();
      end
    endfunction

    function void clear();
      clear_tables();
      clear_traffic();
      for (int k = 0; k < KEYS; k++) contexts[k] = '{default: 0};
    endfunction

    function bit [63:0] ring_base_of(int key);
      return {contexts[key].ring_base, 12'h0};
    endfunction

    function bit [63:0] ring_bytes_of(int key);
      return 64'd4096 << contexts[key].ring_size;
    endfunction

    function bit [63:0] counter_of(int key);
      return ring_base_of(key) + ring_bytes_of(key);
    endfunction

    // configuration commands
    function void match_write(int slice, int set, int way, bit [32:0] entry);
      match_table[slice][set][way] = '{stream: entry[6:0], tag: entry[23:8], index: entry[31:24], valid: entry[32]};
    endfunction

    function bit [33:0] match_read(int slice, int set, int way);
      match_t m = match_table[slice][set][way];
      bit [32:0] e = match_entry(m.valid, m.index, m.tag, m.stream);
      return {^e, e};
    endfunction

    function void desc_write(int slice, int index, bit [63:0] word);
      desc_table[slice][index] = '{base: word[51:0], size: word[55:52], enable: word[56], anonymous: word[63:57]};
    endfunction

    function bit [63:0] desc_read(int slice, int index);
      desc_t d = desc_table[slice][index];
      return desc_word(d.base, d.size, d.enable, d.anonymous);
    endfunction

    // a stream write flushes the stream's waiting records before it loads the context
    function void stream_write(int slice, int stream, bit [127:0] word);
      int key = key_of(slice, stream);
      flush(key);
      contexts[key].next = word[15:0];
      contexts[key].write_index = word[31:16];
      contexts[key].ring_base = word[83:32];
      contexts[key].ring_size = word[87:84];
      contexts[key].arrival = word[88];
      contexts[key].limit = word[95:89];
      gap_pending[key] = 0;
    endfunction

    function bit [127:0] stream_read(int slice, int stream);
      int key = key_of(slice, stream);
      bit [127:0] w = context_word(contexts[key]);
      w[102:96] = 7'(waiting[key].size());
      return w;
    endfunction

    // a skip flushes the records below its target, and the rest keep waiting
    function void skip(int slice, int stream, bit [15:0] target);
      int key = key_of(slice, stream);
      bit [15:0] ahead = target - contexts[key].next;
      record_t below[$];
      record_t beyond[$];
      if (ahead == 0 || ahead >= 16'h8000) return;
      foreach (waiting[key][i]) begin
        if (16'(waiting[key][i].record[15:0] - contexts[key].next) < ahead) below.push_back(waiting[key][i]);
        else beyond.push_back(waiting[key][i]);
      end
      waiting[key] = below;
      flush(key);
      waiting[key] = beyond;
      ahead = target - contexts[key].next;
      if (ahead != 0 && ahead < 16'h8000) begin
        contexts[key].next = target;
        gap_pending[key] = 1;
      end
      drain_ready(key);
    endfunction

    // release of one record into its ring
    function void emit(int key, record_t r);
      bit [63:0] slots = ring_bytes_of(key) / 16;
      r.addr = ring_base_of(key) + 64'(16) * (64'(contexts[key].write_index) % slots);
      contexts[key].write_index++;
      records[key].push_back(r);
    endfunction

    function void flush(int key);
      record_t sorted[$];
      bit [15:0] expected = contexts[key].next;
      sorted = waiting[key];
      sorted.sort() with (16'(item.record[15:0] - contexts[key].next));
      waiting[key].delete();
      foreach (sorted[i]) begin
        record_t r = sorted[i];
        if (r.record[15:0] != expected || gap_pending[key]) r.record[FLAG_GAP] = 1;
        gap_pending[key] = 0;
        expected = r.record[15:0] + 16'd1;
        emit(key, r);
      end
      if (sorted.size() > 0) contexts[key].next = expected;
    endfunction

    function void drain_ready(int key);
      bit found = 1;
      while (found) begin
        found = 0;
        foreach (waiting[key][i]) begin
          if (waiting[key][i].record[15:0] == contexts[key].next) begin
            record_t r = waiting[key][i];
            waiting[key].delete(i);
            if (gap_pending[key]) r.record[FLAG_GAP] = 1;
            gap_pending[key] = 0;
            emit(key, r);
            contexts[key].next++;
            found = 1;
            break;
          end
        end
      end
    endfunction

    // one accepted header; deposits are predicted in header order
    function void put(npm_put p);
      bit [127:0] h = p.header;
      int slice = slice_of(hdr_window(h));
      bit [7:0] index = hdr_window(h)[10:3];
      bit [15:0] tag = hdr_tag(h);
      bit [7:0] set = set_of(index, tag);
      desc_t d = desc_table[slice][index];
      bit hit = 0;
      bit [6:0] stream = d.anonymous;
      bit [63:0] window_bytes = 64'd4096 << d.size;
      bit [63:0] start = {d.base, 12'h0} + 64'(hdr_offset(h));
      bit [63:0] length = 64'(hdr_length(h));
      bit drop;
      record_t r;
      int key;
      int beats = 0;

      for (int w = 0; w < 4; w++) begin
        match_t m = match_table[slice][set][w];
        if (!hit && m.valid && m.index == index && m.tag == tag) begin
          hit = 1;
          stream = m.stream;
        end
      end

      r = '{default: 0};
      r.put = p.id;
      r.record[15:0] = hdr_sequence(h);
      r.record[31:16] = tag;
      r.record[42:32] = hdr_window(h);
      r.record[FLAG_ANONYMOUS] = !hit;
      r.record[FLAG_DISABLED] = !d.enable;
      r.record[FLAG_BOUNDS] = d.enable && (64'(hdr_offset(h)) + length > window_bytes);
      r.record[56:50] = stream;
      r.record[79:64] = h[106:91];
      r.record[95:80] = hdr_length(h);
      r.record[116:96] = h[127:107];
      drop = r.record[FLAG_DISABLED] || r.record[FLAG_BOUNDS];
      if (!d.enable) r.ignore[FLAG_BOUNDS] = 1;

      if (!drop && length != 0) begin
        bit [63:0] first = start & ~64'd31;
        bit [63:0] last = (start + length - 1) & ~64'd31;
        for (bit [63:0] line = first; line <= last; line += 32) begin
          beat_t b;
          b.addr = line;
          b.data = '0;
          b.strb = '0;
          b.put = p.id;
          b.last = (line == last);
          for (int j = 0; j < 32; j++) begin
            bit [63:0] a = line + 64'(j);
            if (a >= start && a < start + length) begin
              b.strb[j] = 1;
              b.data[8*j +: 8] = p.payload_byte(int'(a - start));
            end
          end
          deposits.push_back(b);
          beats++;
        end
      end

      key = key_of(slice, stream);
      put_stream_key[p.id] = key;
      put_beats[p.id] = beats;
      if (loose[key]) loose_pool[key].push_back(r);
      else deposit(key, r);
    endfunction

    // the loose record of this put, taken from its stream's pool
    function bit loose_take(int key, bit [127:0] record, output record_t r);
      foreach (loose_pool[key][i]) begin
        if (loose_pool[key][i].record[116:96] == record[116:96]) begin
          r = loose_pool[key][i];
          loose_pool[key].delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // a waiting record whose number has the same low 8 bits
    function bit key_waits(int key, bit [15:0] seq_number);
      foreach (waiting[key][i]) if (waiting[key][i].record[7:0] == seq_number[7:0]) return 1;
      return 0;
    endfunction

    // the record once its put is deposited
    function void deposit(int key, record_t r);
      bit [15:0] distance = r.record[15:0] - contexts[key].next;
      if (r.record[FLAG_ANONYMOUS] || contexts[key].arrival) begin
        emit(key, r);
      end else if (distance == 0) begin
        if (gap_pending[key]) r.record[FLAG_GAP] = 1;
        gap_pending[key] = 0;
        emit(key, r);
        contexts[key].next++;
        drain_ready(key);
      end else if (distance >= 16'h8000 || (distance < REORDER_SPAN && key_waits(key, r.record[15:0]))) begin
        r.record[FLAG_STALE] = 1;
        emit(key, r);
      end else if (distance < REORDER_SPAN && waiting[key].size() < int'(contexts[key].limit)) begin
        waiting[key].push_back(r);
      end else begin
        r.record[FLAG_OVERFLOW] = 1;
        waiting[key].push_back(r);
        flush(key);
      end
    endfunction

    // stream that a header will take, and whether it is ordered
    function int predict_key(bit [127:0] h, output bit ordered);
      int slice = slice_of(hdr_window(h));
      bit [7:0] index = hdr_window(h)[10:3];
      bit [7:0] set = set_of(index, hdr_tag(h));
      int stream = int'(desc_table[slice][index].anonymous);
      bit hit = 0;
      for (int w = 0; w < 4; w++) begin
        match_t m = match_table[slice][set][w];
        if (!hit && m.valid && m.index == index && m.tag == hdr_tag(h)) begin
          hit = 1;
          stream = int'(m.stream);
        end
      end
      ordered = hit && !contexts[key_of(slice, stream)].arrival;
      return key_of(slice, stream);
    endfunction

    // the first sequence of an ordered stream not yet written to its ring
    function bit [15:0] first_undelivered(int key);
      return records[key].size() > 0 ? records[key][0].record[15:0] : contexts[key].next;
    endfunction

    function int pending_records();
      int n = 0;
      for (int k = 0; k < KEYS; k++) n += records[k].size();
      return n;
    endfunction

    function int waiting_records(int key);
      return waiting[key].size();
    endfunction

    // stream whose ring or counter holds this address, preferring one with records due
    function int key_of_address(bit [63:0] addr, bit want_records);
      int fallback = -1;
      for (int k = 0; k < KEYS; k++) begin
        bit [63:0] base = ring_base_of(k);
        if (addr >= base && addr <= base + ring_bytes_of(k)) begin
          if (!want_records || records[k].size() > 0) return k;
          if (fallback < 0) fallback = k;
        end
      end
      return fallback;
    endfunction
  endclass

endpackage
