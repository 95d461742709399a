-- Counter pipeline

const
  SUBMESSAGES: 3;
  TABLE_WRITES: 1;

type
  window_t: 0..2;
  bank_t: 0..1;
  lane_index: 0..1;
  count_t: 0..3;
  kind_t: enum { COUNTED, PLAIN, MISS };
  field_t: enum { COUNT_FIELD, THRESHOLD_FIELD };

  entry_t: record
    count: count_t;
    threshold: count_t;
  end;

  lane_t: record
    valid: boolean;
    window: window_t;
    kind: kind_t;
    expect_count: count_t;
    expect_cross: boolean;
  end;

  slot_t: record
    lane: array [lane_index] of lane_t;
    op: boolean;
    op_window: window_t;
    op_field: field_t;
    op_value: count_t;
  end;

  pending_t: record
    valid: boolean;
    window: window_t;
    entry: entry_t;
  end;

  out_t: record
    valid: boolean;
    write: boolean;
    pending: array [bank_t] of pending_t;
  end;

  read_t: record
    valid: boolean;
    window: window_t;
    entry: entry_t;
  end;

var
  tagcmp: slot_t;
  winrd: slot_t;
  read_data: array [bank_t] of read_t;
  port: out_t;
  skid: out_t;
  rf: array [window_t] of entry_t;

  reference: array [window_t] of entry_t;
  submessages_left: 0..SUBMESSAGES;
  table_writes_left: 0..TABLE_WRITES;

  -- window 0 written back at the edge where a later slot reads it
  readback_edge: boolean;

function bank_of(w: window_t): bank_t;
begin
  return w % 2;
end;

function hits(l: lane_t): boolean;
begin
  return l.valid & l.kind != MISS;
end;

-- empty a slot
procedure clear_lane(var l: lane_t);
begin
  l.valid := false;
  undefine l.window;
  undefine l.kind;
  undefine l.expect_count;
  undefine l.expect_cross;
end;

procedure clear_slot(var s: slot_t);
begin
  for i: lane_index do
    clear_lane(s.lane[i]);
  end;
  s.op := false;
  undefine s.op_window;
  undefine s.op_field;
  undefine s.op_value;
end;

procedure clear_out(var o: out_t);
begin
  o.valid := false;
  undefine o.write;
  for b: bank_t do
    o.pending[b].valid := false;
    undefine o.pending[b].window;
    undefine o.pending[b].entry;
  end;
end;

function slot_busy(s: slot_t): boolean;
begin
  return s.op | s.lane[0].valid | s.lane[1].valid;
end;

function uses_bank(s: slot_t; b: bank_t; var w: window_t): boolean;
begin
  if s.op & bank_of(s.op_window) = b then
    w := s.op_window;
    return true;
  end;
  for i: lane_index do
    if hits(s.lane[i]) & bank_of(s.lane[i].window) = b then
      w := s.lane[i].window;
      return true;
    end;
  end;
  return false;
end;

-- fill one lane in carrier order against the reference
procedure issue_lane(var l: lane_t; w: window_t; k: kind_t);
begin
  l.valid := true;
  l.window := w;
  l.kind := k;
  if k = COUNTED then
    reference[w].count := (reference[w].count + 1) % 4;
    l.expect_count := reference[w].count;
    l.expect_cross := reference[w].threshold != 0
                      & reference[w].count = reference[w].threshold;
  else
    undefine l.expect_count;
    undefine l.expect_cross;
  end;
  submessages_left := submessages_left - 1;
end;

-- read the counter banks for WINRD
procedure load_read(s: slot_t);
var w: window_t;
begin
  for b: bank_t do
    if uses_bank(s, b, w) then
      read_data[b].valid := true;
      read_data[b].window := w;
      read_data[b].entry := rf[w];
    else
      read_data[b].valid := false;
      undefine read_data[b].window;
      undefine read_data[b].entry;
    end;
  end;
end;

-- CHECK: merge, count, compare
procedure check(var o: out_t);
var
  w: window_t;
  newest: entry_t;
  b: bank_t;
begin
  clear_out(o);
  o.valid := true;
  o.write := false;

  for bank: bank_t do
    if uses_bank(winrd, bank, w) then
      if skid.valid & skid.pending[bank].valid & skid.pending[bank].window = w then
        -- S is always empty when CHECK loads, because stall_out holds CHECK while S is valid
        error "skid bypass selected";
        newest := skid.pending[bank].entry;
      elsif port.valid & port.pending[bank].valid & port.pending[bank].window = w then
        newest := port.pending[bank].entry;
      else
        assert read_data[bank].valid & read_data[bank].window = w "no read for entry";
        newest := read_data[bank].entry;
      end;
      o.pending[bank].valid := true;
      o.pending[bank].window := w;
      o.pending[bank].entry := newest;
    end;
  end;

  if winrd.op then
    b := bank_of(winrd.op_window);
    if winrd.op_field = COUNT_FIELD then
      o.pending[b].entry.count := winrd.op_value;
    else
      o.pending[b].entry.threshold := winrd.op_value;
    end;
  end;

  -- count lane 0 first
  for i: lane_index do
    if winrd.lane[i].valid then
      if winrd.lane[i].kind != MISS then
        o.write := true;
      end;
      if winrd.lane[i].kind = COUNTED then
        b := bank_of(winrd.lane[i].window);
        o.pending[b].entry.count := (o.pending[b].entry.count + 1) % 4;
        assert o.pending[b].entry.count = winrd.lane[i].expect_count "count lost or doubled";
        assert (o.pending[b].entry.threshold != 0
                & o.pending[b].entry.count = o.pending[b].entry.threshold)
               = winrd.lane[i].expect_cross "crossing wrong";
      end;
    end;
  end;
end;

startstate
begin
  clear_slot(tagcmp);
  clear_slot(winrd);
  clear_out(port);
  clear_out(skid);
  for b: bank_t do
    read_data[b].valid := false;
    undefine read_data[b].window;
    undefine read_data[b].entry;
  end;

  -- window 0 holds 10 (modulo 4) and crosses at 11
  rf[0].count := 2;
  rf[0].threshold := 3;
  rf[1].count := 0;
  rf[1].threshold := 1;
  rf[2].count := 3;
  rf[2].threshold := 0;
  reference := rf;

  submessages_left := SUBMESSAGES;
  table_writes_left := TABLE_WRITES;
  readback_edge := false;
end;

-- one clk edge
procedure tick(wr_ready: boolean; events_ok: boolean; choice: 0..3;
               window0: window_t; kind0: kind_t; window1: window_t; kind1: kind_t;
               field: field_t; value: count_t);
var
  stall_out: boolean;
  win_split: boolean;
  p_leave: boolean;
  written: array [window_t] of boolean;
  written_entry: array [window_t] of entry_t;
  next_port: out_t;
  next_skid: out_t;
  result: out_t;
  next_winrd: slot_t;
  next_tagcmp: slot_t;
  loads_winrd: boolean;
  w: window_t;
begin
  stall_out := skid.valid;
  win_split := hits(tagcmp.lane[0]) & hits(tagcmp.lane[1])
               & bank_of(tagcmp.lane[0].window) = bank_of(tagcmp.lane[1].window)
               & tagcmp.lane[0].window != tagcmp.lane[1].window;
  p_leave := port.valid & events_ok & (!port.write | wr_ready);

  -- write back P as it leaves
  for v: window_t do
    written[v] := false;
    undefine written_entry[v];
  end;
  if p_leave then
    for b: bank_t do
      if port.pending[b].valid then
        written[port.pending[b].window] := true;
        written_entry[port.pending[b].window] := port.pending[b].entry;
      end;
    end;
  end;

  -- output stage
  next_port := port;
  next_skid := skid;
  if p_leave then
    clear_out(next_port);
  end;
  if skid.valid then
    if !port.valid | p_leave then
      next_port := skid;
      clear_out(next_skid);
    end;
  elsif slot_busy(winrd) then
    check(result);
    if !port.valid | p_leave then
      next_port := result;
    else
      next_skid := result;
    end;
  end;

  -- move the stages
  next_winrd := winrd;
  next_tagcmp := tagcmp;
  loads_winrd := !stall_out;
  if !stall_out then
    next_winrd := tagcmp;
    if win_split then
      clear_lane(next_winrd.lane[1]);
      clear_lane(next_tagcmp.lane[0]);
    else
      clear_slot(next_tagcmp);
      if choice = 1 then
        issue_lane(next_tagcmp.lane[0], window0, kind0);
      elsif choice = 2 then
        issue_lane(next_tagcmp.lane[0], window0, kind0);
        issue_lane(next_tagcmp.lane[1], window1, kind1);
      elsif choice = 3 then
        next_tagcmp.op := true;
        next_tagcmp.op_window := window0;
        next_tagcmp.op_field := field;
        next_tagcmp.op_value := value;
        if field = COUNT_FIELD then
          reference[window0].count := value;
        else
          reference[window0].threshold := value;
        end;
        table_writes_left := table_writes_left - 1;
      end;
    end;
  end;

  -- note a write-back at a read edge
  if p_leave & written[0] & loads_winrd then
    if uses_bank(next_winrd, 0, w) then
      if w = 0 then
        readback_edge := true;
      end;
    end;
  end;

  -- read the wrapper before the write lands
  if loads_winrd then
    load_read(next_winrd);
  end;

  -- write the register file
  for v: window_t do
    if written[v] then
      rf[v] := written_entry[v];
    end;
  end;

  -- forward the write to the read it serves
  for b: bank_t do
    if read_data[b].valid then
      if written[read_data[b].window] then
        read_data[b].entry := written_entry[read_data[b].window];
      end;
    end;
  end;

  port := next_port;
  skid := next_skid;
  winrd := next_winrd;
  tagcmp := next_tagcmp;
end;

ruleset wr_ready: boolean; events_ok: boolean do

  rule "bubble"
    true
  ==>
  begin
    tick(wr_ready, events_ok, 0, 0, COUNTED, 0, COUNTED, COUNT_FIELD, 0);
  end;

  ruleset window0: window_t; kind0: kind_t do
    rule "one lane"
      submessages_left >= 1
    ==>
    begin
      tick(wr_ready, events_ok, 1, window0, kind0, 0, COUNTED, COUNT_FIELD, 0);
    end;
  end;

  ruleset window0: window_t; kind0: kind_t; window1: window_t; kind1: kind_t do
    rule "pair"
      submessages_left >= 2
    ==>
    begin
      tick(wr_ready, events_ok, 2, window0, kind0, window1, kind1, COUNT_FIELD, 0);
    end;
  end;

  ruleset window0: window_t; field: field_t; value: count_t do
    rule "table write"
      table_writes_left >= 1
    ==>
    begin
      tick(wr_ready, events_ok, 3, window0, COUNTED, 0, COUNTED, field, value);
    end;
  end;

end;

function pipe_empty(): boolean;
begin
  return !slot_busy(tagcmp) & !slot_busy(winrd) & !port.valid & !skid.valid;
end;

-- counts
invariant "count equals reference"
  pipe_empty() -> forall v: window_t do rf[v] = reference[v] end;

-- drain
liveness "pipeline drains"
  pipe_empty();

-- write-back and back-pressure cases
cover "A written back at C's read edge"
  readback_edge;

cover "A in P, B in S, C waiting in CHECK"
  port.valid & port.pending[0].valid & port.pending[0].window = 0
  & skid.valid & !skid.pending[0].valid
  & (hits(winrd.lane[0]) & winrd.lane[0].window = 0
     | hits(winrd.lane[1]) & winrd.lane[1].window = 0);
