// Nancy-DAM reference model

package nancy_dam_model_pkg;

  typedef enum int {TAB_TAG, TAB_WIN, TAB_CNT} table_e;

  typedef struct {
    int          idx;
    bit          malformed;
    bit [63:0]   header;
    bit [447:0]  payload;
    longint      done_edge;
  } sub_t;

  typedef struct {
    int          idx;
    bit [44:0]   addr;
    bit [447:0]  data;
    bit [6:0]    mask;
  } write_t;

  typedef struct {
    int          idx;
    bit [63:0]   word;
  } event_t;

  typedef struct {
    int          idx;
    int          entry;
    bit [63:0]   old_value;
  } undo_t;

  typedef struct {
    int          id;
    bit          write;
    table_e      tab;
    int          entry;
    bit [63:0]   mask;
    bit [63:0]   data;
    bit          optional;
  } access_t;

  typedef struct {
    int          pos;
    access_t     access;
  } applied_t;

  // Mix a 64-bit value (splitmix64 finaliser)
  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] entry_hash(table_e tab, int entry, bit [63:0] value, bit [63:0] known);
    return mix64(mix64({32'(tab), 32'(entry)}) ^ value) ^ mix64(known + 64'd77);
  endfunction

  function automatic bit [63:0] wide_hash(bit [447:0] data, bit [6:0] mask);
    bit [63:0] h = 0;
    for (int j = 0; j < 7; j++)
      if (mask[j]) h = mix64(h ^ data[64*j +: 64]);
    return h;
  endfunction

  function automatic int payload_words(bit [5:0] len);
    int words = (int'(len) + 7) / 8;
    return (words > 7) ? 7 : words;
  endfunction

  // One consistent history of the table accesses against the traffic
  class nd_world;
    bit [31:0]  tag_mem   [2048];
    bit         tag_known [2048];
    bit [63:0]  win_mem   [256];
    bit         win_known [256];
    bit [63:0]  cnt_mem   [256];
    bit [63:0]  cnt_known [256];
    bit [63:0]  table_hash;

    write_t     writes[$];
    event_t     events[$];
    undo_t      journal[$];
    applied_t   applied[$];
    access_t    pending[$];
    bit [63:0]  read_value[int];
    bit [63:0]  read_known[int];
    bit         resolved[int];
    int         last_point;
    int         seen;
    int         next_idx;
    string      problem;

    function new();
      seen = -1;
      last_point = 0;
      next_idx = 0;
      table_hash = 0;
      problem = "";
    endfunction

    // Start with every entry unknown
    function void clear();
      foreach (tag_mem[i]) begin tag_mem[i] = 0; tag_known[i] = 0; end
      foreach (win_mem[i]) begin win_mem[i] = 0; win_known[i] = 0; end
      foreach (cnt_mem[i]) begin cnt_mem[i] = 0; cnt_known[i] = 0; end
    endfunction

    function nd_world copy();
      nd_world w = new();
      w.tag_mem = tag_mem;   w.tag_known = tag_known;
      w.win_mem = win_mem;   w.win_known = win_known;
      w.cnt_mem = cnt_mem;   w.cnt_known = cnt_known;
      w.table_hash = table_hash;
      w.writes = writes;     w.events = events;
      w.journal = journal;   w.applied = applied;
      w.pending = pending;
      w.read_value = read_value;
      w.read_known = read_known;
      w.resolved = resolved;
      w.last_point = last_point;
      w.seen = seen;
      w.next_idx = next_idx;
      w.problem = problem;
      return w;
    endfunction

    // Table entry access
    function bit [63:0] get_entry(table_e tab, int entry, output bit [63:0] known);
      case (tab)
        TAB_TAG: begin known = tag_known[entry] ? 64'hFFFF_FFFF : 0; return 64'(tag_mem[entry]); end
        TAB_WIN: begin known = win_known[entry] ? '1 : 0; return win_mem[entry]; end
        default: begin known = cnt_known[entry]; return cnt_mem[entry]; end
      endcase
    endfunction

    function void set_entry(table_e tab, int entry, bit [63:0] value, bit [63:0] known);
      bit [63:0] old_known;
      bit [63:0] old_value = get_entry(tab, entry, old_known);
      table_hash ^= entry_hash(tab, entry, old_value, old_known);
      table_hash ^= entry_hash(tab, entry, value, known);
      case (tab)
        TAB_TAG: begin tag_mem[entry] = value[31:0]; tag_known[entry] = known[0]; end
        TAB_WIN: begin win_mem[entry] = value; win_known[entry] = known[0]; end
        default: begin cnt_mem[entry] = value; cnt_known[entry] = known; end
      endcase
    endfunction

    // Apply one access before submessage pos
    function void apply(access_t a, int pos);
      bit [63:0] known;
      bit [63:0] value = get_entry(a.tab, a.entry, known);
      if (a.write) begin
        value = (value & ~a.mask) | (a.data & a.mask);
        known = known | a.mask;
        if (a.tab != TAB_CNT) known = '1;
        set_entry(a.tab, a.entry, value, known);
        applied.push_back('{pos: pos, access: a});
      end else if (!a.optional) begin
        read_value[a.id] = value & a.mask;
        read_known[a.id] = known & a.mask;
      end
      resolved[a.id] = 1;
      if (pos > last_point) last_point = pos;
    endfunction

    function void drop(access_t a);
      resolved[a.id] = 0;
      if (read_value.exists(a.id)) begin read_value.delete(a.id); read_known.delete(a.id); end
    endfunction

    // Judge one submessage against the tables
    function void process(sub_t s);
      bit [23:0] tag    = s.header[23:0];
      bit [5:0]  len    = s.header[29:24];
      bit        flag   = s.header[30];
      bit [31:0] offset = s.header[63:32];
      int        set    = int'(tag[8:0]);
      int        hit_way;
      int        window;
      bit [63:0] wentry, centry;
      bit [33:0] size_bytes, end_byte;
      bit [32:0] count_next;

      next_idx = s.idx + 1;
      if (s.malformed) begin
        events.push_back('{idx: s.idx, word: {2'd3, offset[31:2], 8'd0, tag}});
        return;
      end

      // Look up the tag
      hit_way = -1;
      for (int way = 3; way >= 0; way--) begin
        int entry = set * 4 + way;
        if (!tag_known[entry]) begin
          if (problem == "") problem = $sformatf("submessage %0d reads tag entry set %0d way %0d before it was written", s.idx, set, way);
          return;
        end
        if (tag_mem[entry][31] && tag_mem[entry][22:8] == tag[23:9]) hit_way = way;
      end
      if (hit_way < 0) begin
        events.push_back('{idx: s.idx, word: {2'd2, offset[31:2], 8'd0, tag}});
        return;
      end

      // Check the window
      window = int'(tag_mem[set * 4 + hit_way][7:0]);
      if (!win_known[window]) begin
        if (problem == "") problem = $sformatf("submessage %0d reads window %0d before it was written", s.idx, window);
        return;
      end
      wentry = win_mem[window];
      size_bytes = {wentry[53:33], 12'd0};
      end_byte = 34'(offset) + 34'(len);
      if (!wentry[63] || !wentry[62] || len > 56 || offset[2:0] != 0 || end_byte > size_bytes) begin
        events.push_back('{idx: s.idx, word: {2'd3, offset[31:2], 8'(window), tag}});
        return;
      end

      // Issue the write
      if (len != 0) begin
        bit [6:0] mask = 7'((1 << payload_words(len)) - 1);
        bit [44:0] addr = {wentry[32:0], 12'd0} + 45'(offset);
        writes.push_back('{idx: s.idx, addr: addr, data: s.payload, mask: mask});
      end

      // Count a flagged submessage
      if (flag) begin
        if (cnt_known[window] != '1) begin
          if (problem == "") problem = $sformatf("submessage %0d counts in counter %0d before it was written", s.idx, window);
          return;
        end
        centry = cnt_mem[window];
        journal.push_back('{idx: s.idx, entry: window, old_value: centry});
        count_next = 33'(centry[31:0]) + 33'd1;
        if (centry[63:32] != 0 && count_next == 33'(centry[63:32]))
          events.push_back('{idx: s.idx, word: {2'd1, count_next[29:0], 8'(window), tag}});
        set_entry(TAB_CNT, window, {centry[63:32], count_next[31:0]}, '1);
      end
    endfunction

    // Return the counters to their state before submessage pos
    function void rewind(int pos);
      while (journal.size() > 0 && journal[$].idx >= pos) begin
        undo_t u = journal.pop_back();
        set_entry(TAB_CNT, u.entry, u.old_value, '1);
      end
      while (writes.size() > 0 && writes[$].idx >= pos) void'(writes.pop_back());
      while (events.size() > 0 && events[$].idx >= pos) void'(events.pop_back());
    endfunction

    // Forget history that no later choice can reach
    function void trim();
      while (journal.size() > 0 && journal[0].idx <= seen) void'(journal.pop_front());
      while (applied.size() > 0 && applied[0].pos <= seen) void'(applied.pop_front());
    endfunction

    function bit [63:0] signature();
      bit [63:0] s = table_hash;
      foreach (writes[i]) s = mix64(s ^ {32'(writes[i].idx), 19'd0, writes[i].mask, 6'd0} ^ writes[i].addr ^ wide_hash(writes[i].data, writes[i].mask));
      foreach (events[i]) s = mix64(s ^ events[i].word ^ 64'(events[i].idx) << 40);
      foreach (journal[i]) s = mix64(s ^ journal[i].old_value ^ {32'(journal[i].idx), 32'(journal[i].entry)});
      foreach (pending[i]) s = mix64(s ^ {31'(pending[i].id), pending[i].optional, 32'h5A5A});
      foreach (read_value[id]) s = mix64(s ^ read_value[id] ^ mix64(64'(id)) ^ read_known[id]);
      s = mix64(s ^ 64'(seen) ^ (64'(next_idx) << 32));
      return s;
    endfunction
  endclass

  // Reference model: carrier walk plus the set of consistent worlds
  class nd_model;
    nd_world    worlds[$];
    sub_t       subs[$];
    int         max_worlds;
    int         peak_worlds;
    int         problem_count;

    bit         in_carrier;
    bit         carry_open;
    bit [63:0]  carry_header;
    bit [447:0] carry_payload;
    int         carry_have;
    int         carry_need;
    int         dropped;
    longint     flit_edge;

    int         writes_seen;
    int         events_seen;
    int         written_idx;

    function new();
      nd_world w = new();
      w.clear();
      worlds.push_back(w);
      max_worlds = 3000;
      peak_worlds = 1;
      problem_count = 0;
      in_carrier = 0;
      carry_open = 0;
      carry_have = 0;
      carry_need = 0;
      dropped = 0;
      flit_edge = 0;
      writes_seen = 0;
      events_seen = 0;
      written_idx = -1;
    endfunction

    // Carrier walk
    function void emit(bit [63:0] header, bit [447:0] payload, bit malformed);
      sub_t s;
      s.idx = subs.size();
      s.header = header;
      s.payload = payload;
      s.malformed = malformed;
      s.done_edge = flit_edge;
      subs.push_back(s);
      add_sub(s);
    endfunction

    function void flit(bit [511:0] data, bit sop, bit eop, bit [6:0] bytes, longint edge_number);
      int valid_words;
      int p;
      flit_edge = edge_number;
      if (!sop && !in_carrier) begin
        dropped++;
        return;
      end
      if (sop && carry_open) begin
        emit(carry_header, carry_payload, 1);
        carry_open = 0;
      end
      if (sop) in_carrier = 1;
      if (eop && (bytes < 8 || bytes > 64 || bytes[2:0] != 0)) begin
        if (carry_open) emit(carry_header, carry_payload, 1);
        carry_open = 0;
        in_carrier = 0;
        dropped++;
        return;
      end
      valid_words = eop ? int'(bytes) / 8 : 8;
      p = 0;

      // Finish the carried submessage
      if (carry_open) begin
        int remaining = carry_need - carry_have;
        if (remaining <= valid_words) begin
          for (int k = 0; k < remaining; k++)
            carry_payload[64*(carry_have + k) +: 64] = data[64*k +: 64];
          emit(carry_header, carry_payload, 0);
          p = remaining;
        end else begin
          emit(carry_header, carry_payload, 1);
          p = valid_words;
        end
        carry_open = 0;
      end

      // Walk the headers
      while (p < valid_words) begin
        bit [63:0]  header = data[64*p +: 64];
        int         need = payload_words(header[29:24]);
        bit [447:0] payload = '0;
        if (p + need < valid_words) begin
          for (int k = 0; k < need; k++) payload[64*k +: 64] = data[64*(p + 1 + k) +: 64];
          emit(header, payload, 0);
          p = p + need + 1;
        end else if (!eop) begin
          carry_open = 1;
          carry_header = header;
          carry_need = need;
          carry_have = 7 - p;
          carry_payload = '0;
          for (int k = 0; k < carry_have; k++) carry_payload[64*k +: 64] = data[64*(p + 1 + k) +: 64];
          p = 8;
        end else begin
          emit(header, '0, 1);
          p = valid_words;
        end
      end
      if (eop) in_carrier = 0;
    endfunction

    // Give the submessage to every world, letting pending accesses land first
    function void add_sub(sub_t s);
      nd_world next[$];
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        if (w.pending.size() > 0) begin
          nd_world variants[$];
          for (int count = 1; count <= w.pending.size(); count++)
            land_pending(w, s.idx, count, variants);
          foreach (variants[k]) begin
            variants[k].process(s);
            next.push_back(variants[k]);
          end
        end
        w.process(s);
        next.push_back(w);
      end
      worlds = next;
      merge();
      if (worlds.size() > max_worlds && problem_count == 0) begin
        problem_count++;
        $display("model: %0d alternative histories after submessage %0d", worlds.size(), s.idx);
      end
    endfunction

    // Variants of w where the first count pending accesses land at pos (optional ones may vanish)
    function void land_pending(nd_world w, int pos, int count, ref nd_world variants[$]);
      nd_world partial[$];
      nd_world grown[$];
      nd_world base = w.copy();
      base.pending = {};
      for (int k = count; k < w.pending.size(); k++) base.pending.push_back(w.pending[k]);
      partial.push_back(base);
      for (int k = 0; k < count; k++) begin
        grown = {};
        foreach (partial[i]) begin
          if (w.pending[k].optional) begin
            nd_world skip = partial[i].copy();
            skip.drop(w.pending[k]);
            grown.push_back(skip);
          end
          partial[i].apply(w.pending[k], pos);
          grown.push_back(partial[i]);
        end
        partial = grown;
      end
      foreach (partial[i]) if (count > 0) variants.push_back(partial[i]);
    endfunction

    function void merge();
      int        keep[bit [63:0]];
      nd_world   next[$];
      if (worlds.size() > peak_worlds) peak_worlds = worlds.size();
      foreach (worlds[i]) worlds[i].trim();
      if (worlds.size() < 2) return;
      foreach (worlds[i]) begin
        bit [63:0] sig;
        sig = worlds[i].signature();
        if (keep.exists(sig)) begin
          nd_world kept = next[keep[sig]];
          if (worlds[i].last_point < kept.last_point) kept.last_point = worlds[i].last_point;
        end else begin
          keep[sig] = next.size();
          next.push_back(worlds[i]);
        end
      end
      worlds = next;
    endfunction

    // Observed outputs
    function string observe_write(bit [44:0] addr, bit [447:0] data, bit [6:0] mask);
      nd_world next[$];
      string   wanted = "nothing";
      written_idx = -1;
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        bit match;
        if (w.writes.size() == 0) continue;
        if (i == 0) wanted = $sformatf("submessage %0d addr %h mask %b", w.writes[0].idx, w.writes[0].addr, w.writes[0].mask);
        match = (w.writes[0].addr == addr) && (w.writes[0].mask == mask);
        for (int j = 0; j < 7; j++)
          if (mask[j] && w.writes[0].data[64*j +: 64] != data[64*j +: 64]) match = 0;
        if (match) begin
          write_t e = w.writes.pop_front();
          if (e.idx > w.seen) w.seen = e.idx;
          if (written_idx < 0 || e.idx < written_idx) written_idx = e.idx;
          next.push_back(w);
        end
      end
      writes_seen++;
      if (next.size() == 0)
        return $sformatf("write %0d: addr %h mask %b data[63:0] %h, expected %s", writes_seen, addr, mask, data[63:0], wanted);
      worlds = next;
      merge();
      return "";
    endfunction

    function string observe_event(bit [63:0] word);
      nd_world next[$];
      string   wanted = "nothing";
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        if (w.events.size() == 0) continue;
        if (i == 0) wanted = $sformatf("%h (submessage %0d)", w.events[0].word, w.events[0].idx);
        if (w.events[0].word != word) continue;
        if (w.writes.size() > 0 && w.writes[0].idx <= w.events[0].idx) continue;
        begin
          event_t e = w.events.pop_front();
          if (e.idx > w.seen) w.seen = e.idx;
        end
        next.push_back(w);
      end
      events_seen++;
      if (next.size() == 0)
        return $sformatf("event %0d: %h, expected %s", events_seen, word, wanted);
      worlds = next;
      merge();
      return "";
    endfunction

    // Table access taken by the slave: it may land before any submessage not yet seen
    function string access_start(access_t a);
      nd_world next[$];
      int      n = subs.size();
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        int low = w.seen + 1;
        bit blocked = 0;
        foreach (w.pending[k]) if (!w.pending[k].optional) blocked = 1;
        if (w.last_point > low) low = w.last_point;
        if (!blocked) begin
          for (int j = low; j < n; j++) begin
            nd_world v = w.copy();
            v.rewind(j);
            foreach (w.pending[k]) v.drop(w.pending[k]);
            v.pending = {};
            v.apply(a, j);
            for (int k = j; k < n; k++) v.process(subs[k]);
            next.push_back(v);
          end
        end
        w.pending.push_back(a);
        next.push_back(w);
      end
      worlds = next;
      merge();
      if (worlds.size() > max_worlds) return $sformatf("model holds %0d alternative histories", worlds.size());
      return "";
    endfunction

    // Slave answered: applied (OKAY), refused (ERROR), or unknown (ERROR across a core reset)
    function string access_end(int id, bit okay, bit maybe, bit [63:0] rdata, bit [63:0] rmask);
      nd_world next[$];
      string   wanted = "";
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        nd_world variants[$];
        int where = -1;
        foreach (w.pending[k]) if (w.pending[k].id == id) where = k;
        if (where >= 0) begin
          if (!okay) begin
            // Let the accesses ahead of it land or vanish, then drop it
            access_t refused = w.pending[where];
            nd_world landed[$];
            if (maybe) begin
              land_pending(w, w.next_idx, where + 1, landed);
              foreach (landed[k]) variants.push_back(landed[k]);
            end
            landed = {};
            if (where > 0) land_pending(w, w.next_idx, where, landed);
            else landed.push_back(w.copy());
            foreach (landed[k]) begin
              foreach (landed[k].pending[m]) if (landed[k].pending[m].id == id) begin
                landed[k].pending.delete(m);
                break;
              end
              landed[k].drop(refused);
              variants.push_back(landed[k]);
            end
          end else begin
            land_pending(w, w.next_idx, where + 1, variants);
          end
        end else begin
          if (!okay && !maybe && w.resolved.exists(id) && w.resolved[id]) continue;
          if (okay && !(w.resolved.exists(id) && w.resolved[id])) continue;
          variants.push_back(w);
        end
        foreach (variants[k]) begin
          nd_world v = variants[k];
          if (okay && v.read_value.exists(id)) begin
            bit [63:0] care = v.read_known[id] & rmask;
            if (wanted == "") wanted = $sformatf("%h", v.read_value[id]);
            if ((v.read_value[id] & care) != (rdata & care)) continue;
          end
          if (v.read_value.exists(id)) begin v.read_value.delete(id); v.read_known.delete(id); end
          if (v.resolved.exists(id)) v.resolved.delete(id);
          next.push_back(v);
        end
      end
      if (next.size() == 0) begin
        if (okay && wanted != "") return $sformatf("read data %h, expected %s or a value from a nearby point", rdata & rmask, wanted);
        return okay ? "OKAY response for an access that no history allows" : "ERROR response for an access that no history allows";
      end
      worlds = next;
      merge();
      return "";
    endfunction

    // Fabric reset with the transfer open: the core may or may not perform it
    function void access_orphan(int id);
      foreach (worlds[i]) begin
        foreach (worlds[i].pending[k]) if (worlds[i].pending[k].id == id) worlds[i].pending[k].optional = 1;
        if (worlds[i].read_value.exists(id)) begin
          worlds[i].read_value.delete(id);
          worlds[i].read_known.delete(id);
        end
      end
    endfunction

    // Land or drop every optional access that is still pending
    function void settle_orphans();
      nd_world next[$];
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        int count = 0;
        while (count < w.pending.size() && w.pending[count].optional) count++;
        if (count > 0) begin
          nd_world variants[$];
          land_pending(w, w.next_idx, count, variants);
          foreach (variants[k]) next.push_back(variants[k]);
        end else next.push_back(w);
      end
      worlds = next;
      merge();
    endfunction

    // Core reset: every submessage from some cut on is flushed uncounted
    function void core_reset();
      nd_world next[$];
      int      n = subs.size();
      foreach (worlds[i]) begin
        nd_world w = worlds[i];
        int low = w.seen + 1;
        int high = n;
        if (w.writes.size() > 0 && w.writes[0].idx < high) high = w.writes[0].idx;
        for (int cut = low; cut <= high; cut++) begin
          nd_world v = w.copy();
          v.rewind(cut);
          foreach (v.applied[k]) if (v.applied[k].pos > cut) begin
            access_t a = v.applied[k].access;
            bit [63:0] known;
            bit [63:0] value = v.get_entry(a.tab, a.entry, known);
            value = (value & ~a.mask) | (a.data & a.mask);
            v.set_entry(a.tab, a.entry, value, (a.tab == TAB_CNT) ? (known | a.mask) : '1);
          end
          v.writes = {};
          v.events = {};
          v.next_idx = n;
          next.push_back(v);
        end
      end
      worlds = next;
      merge();
      in_carrier = 0;
      carry_open = 0;
      dropped = 0;
    endfunction

    // Queries for the bench

    // Fewest undelivered events up to submessage idx in any history
    function int events_owed_through(int idx);
      int fewest = -1;
      foreach (worlds[i]) begin
        int count = 0;
        foreach (worlds[i].events[k]) if (worlds[i].events[k].idx <= idx) count++;
        if (fewest < 0 || count < fewest) fewest = count;
      end
      return fewest;
    endfunction

    function bit outputs_due();
      foreach (worlds[i]) if (worlds[i].writes.size() == 0 && worlds[i].events.size() == 0) return 0;
      return 1;
    endfunction

    function bit any_pending();
      foreach (worlds[i]) if (worlds[i].pending.size() > 0) return 1;
      return 0;
    endfunction

    function string world_problem();
      foreach (worlds[i]) if (worlds[i].problem != "") return worlds[i].problem;
      return "";
    endfunction

    function int head_write_idx(int offset);
      if (worlds.size() == 0 || worlds[0].writes.size() <= offset) return -1;
      return worlds[0].writes[offset].idx;
    endfunction

    // After the ports have drained, drop the worlds still owing outputs
    function void prune_owing();
      nd_world next[$];
      foreach (worlds[i]) if (worlds[i].writes.size() == 0 && worlds[i].events.size() == 0) next.push_back(worlds[i]);
      if (next.size() > 0) worlds = next;
      merge();
    endfunction

    // Keep only the worlds that have delivered everything
    function string finish();
      nd_world next[$];
      string   left = "";
      settle_orphans();
      foreach (worlds[i]) begin
        if (worlds[i].writes.size() == 0 && worlds[i].events.size() == 0) next.push_back(worlds[i]);
        else if (left == "") begin
          if (worlds[i].writes.size() > 0)
            left = $sformatf("write of submessage %0d (addr %h) never issued", worlds[i].writes[0].idx, worlds[i].writes[0].addr);
          else
            left = $sformatf("event %h of submessage %0d never issued", worlds[i].events[0].word, worlds[i].events[0].idx);
        end
      end
      if (next.size() == 0) return left;
      worlds = next;
      merge();
      return "";
    endfunction
  endclass

endpackage
