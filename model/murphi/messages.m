-- Table and traffic messages

const
  TRANSFERS: 2;
  SUBMESSAGES: 2;
  RESETS: 1;
  QUEUE_DEPTH: 2;
  THRESHOLD: 1;

type
  transfer_id: 0..TRANSFERS;
  sequence: 0..SUBMESSAGES;
  value_t: 0..3;
  lane_index: 0..1;
  window_t: enum { TABLE_WINDOW, OTHER_WINDOW };
  table_t: enum { TAG, WINDOW, COUNTER };
  outcome_t: enum { GOOD, MISS, FAULT };
  reason_t: enum { DONE, REFUSED, CORE_RESET };
  fabric_state_t: enum { F_IDLE, F_HOLD, F_WAIT };
  bridge_state_t: enum { B_IDLE, B_QUEUED, B_RIDING, B_ANSWERED };
  stage_t: enum { NOWHERE, AT_SPLIT, AT_TAGRD, AT_WINRD };

  access_t: record
    id: transfer_id;
    table: table_t;
    write: boolean;
    data: value_t;
  end;

  lane_t: record
    valid: boolean;
    seq: sequence;
    window: window_t;
    flag: boolean;
    outcome: outcome_t;
    cross: boolean;
  end;

  slot_t: record
    lane: array [lane_index] of lane_t;
    op: boolean;
  end;

  out_t: record
    valid: boolean;
    lane: array [lane_index] of lane_t;
    pending: boolean;
    count: value_t;
  end;

  event_t: record
    seq: sequence;
    window: window_t;
    cross: boolean;
  end;

var
  -- fabric side
  fabric_reset: boolean;
  fabric_state: fabric_state_t;
  transfer: access_t;
  held: access_t;
  req: boolean;
  ack_sync: boolean;
  busy_sync: boolean;
  transfers_used: transfer_id;

  -- core side handshake
  core_reset: boolean;
  req_sync: boolean;
  settled: boolean;
  armed: boolean;
  bridge: bridge_state_t;
  access: access_t;
  where: stage_t;
  ack: boolean;
  busy: boolean;
  answer_error: boolean;
  answer_data: value_t;
  answer_owner: transfer_id;
  answer_reason: reason_t;

  -- tables of the window that traffic uses
  tag_valid: boolean;
  window_valid: boolean;
  count: value_t;
  count_written: value_t;

  -- traffic
  split: slot_t;
  tagrd: slot_t;
  winrd: slot_t;
  port: out_t;
  skid: out_t;
  queue: array [0..QUEUE_DEPTH - 1] of event_t;
  queued: 0..QUEUE_DEPTH;
  issued: sequence;

  -- checks
  resets_left: array [boolean] of 0..RESETS;
  effected: array [transfer_id] of boolean;
  point_value: array [transfer_id] of value_t;
  last_write: array [window_t] of sequence;
  last_writeback: sequence;
  last_event: sequence;

-- empty registers
procedure clear_lane(var l: lane_t);
begin
  l.valid := false;
  undefine l.seq;
  undefine l.window;
  undefine l.flag;
  undefine l.outcome;
  undefine l.cross;
end;

procedure clear_slot(var s: slot_t);
begin
  for i: lane_index do
    clear_lane(s.lane[i]);
  end;
  s.op := false;
end;

procedure clear_out(var o: out_t);
begin
  o.valid := false;
  for i: lane_index do
    clear_lane(o.lane[i]);
  end;
  o.pending := false;
  undefine o.count;
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
end;

function slot_busy(s: slot_t): boolean;
begin
  return s.op | s.lane[0].valid | s.lane[1].valid;
end;

function has_write(o: out_t): boolean;
begin
  return exists i: lane_index do o.lane[i].valid & o.lane[i].outcome = GOOD end;
end;

function event_count(o: out_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: lane_index do
    if o.lane[i].valid & (o.lane[i].outcome != GOOD | o.lane[i].cross) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- bridge answer
procedure answer(error_flag: boolean; data: value_t; reason: reason_t);
begin
  ack := true;
  busy := true;
  bridge := B_ANSWERED;
  answer_error := error_flag;
  answer_data := data;
  answer_owner := access.id;
  answer_reason := reason;
  clear_access(access);
  where := NOWHERE;
end;

-- table effect at its point in the stream
procedure take_effect(value: value_t);
begin
  if access.write then
    effected[access.id] := true;
    answer(false, 0, DONE);
  else
    point_value[access.id] := value;
    answer(false, value, DONE);
  end;
end;

-- core reset flushes the pipeline and keeps the tables
procedure flush_core();
begin
  clear_slot(split);
  clear_slot(tagrd);
  clear_slot(winrd);
  clear_out(port);
  clear_out(skid);
  for i: 0..QUEUE_DEPTH - 1 do
    undefine queue[i];
  end;
  queued := 0;
  count := count_written;
  bridge := B_IDLE;
  clear_access(access);
  where := NOWHERE;
end;

-- CHECK for the slot in WINRD
procedure check(var o: out_t);
begin
  clear_out(o);
  o.valid := true;
  o.lane := winrd.lane;
  for i: lane_index do
    if o.lane[i].valid & o.lane[i].window = TABLE_WINDOW then
      o.pending := true;
      if o.lane[i].outcome = GOOD & o.lane[i].flag then
        count := (count + 1) % 4;
        o.lane[i].cross := count = THRESHOLD;
      end;
    end;
  end;
  if winrd.op then
    assert where = AT_WINRD & access.table = COUNTER & access.write "unexpected slot at CHECK";
    o.pending := true;
    count := access.data;
    take_effect(0);
  end;
  if o.pending then
    o.count := count;
  end;
end;

-- events leave the north port
procedure deliver();
begin
  assert queue[0].seq > last_event "events out of order";
  last_event := queue[0].seq;
  if queue[0].cross then
    assert last_write[queue[0].window] >= queue[0].seq "crossing ahead of its writes";
  end;
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

-- P leaves the east port
procedure leave_port();
begin
  for i: lane_index do
    if port.lane[i].valid & port.lane[i].outcome = GOOD then
      assert port.lane[i].seq > last_write[port.lane[i].window] "writes out of order";
      last_write[port.lane[i].window] := port.lane[i].seq;
    end;
  end;
  if port.pending then
    count_written := port.count;
  end;
  for i: lane_index do
    if port.lane[i].valid then
      if port.lane[i].window = TABLE_WINDOW then
        assert port.lane[i].seq > last_writeback "counter updates out of order";
        last_writeback := port.lane[i].seq;
      end;
      if port.lane[i].outcome != GOOD | port.lane[i].cross then
        queue[queued].seq := port.lane[i].seq;
        queue[queued].window := port.lane[i].window;
        queue[queued].cross := port.lane[i].outcome = GOOD;
        queued := queued + 1;
      end;
    end;
  end;
end;

-- one clk edge of the core
procedure tick(wr_ready: boolean; cpl_ready: boolean);
var
  p_leave: boolean;
  stall_out: boolean;
  delivered: boolean;
  result: out_t;
begin
  stall_out := skid.valid;
  p_leave := port.valid & event_count(port) <= QUEUE_DEPTH - queued
             & (!has_write(port) | wr_ready);
  delivered := cpl_ready & queued > 0;

  -- north port
  if delivered then
    deliver();
  end;

  -- east port and skid
  if p_leave then
    leave_port();
    clear_out(port);
  end;
  if skid.valid then
    if !port.valid then
      port := skid;
      clear_out(skid);
    end;
  elsif slot_busy(winrd) then
    check(result);
    if !port.valid then
      port := result;
    else
      skid := result;
    end;
  end;
  if stall_out then
    return;
  end;

  -- TAGRD to WINRD: window write and window check
  winrd := tagrd;
  if winrd.op then
    where := AT_WINRD;
    if access.table = WINDOW then
      if access.write then
        window_valid := access.data = 1;
        take_effect(0);
      else
        take_effect(window_valid ? 1 : 0);
      end;
      winrd.op := false;
    elsif access.table = COUNTER & !access.write then
      take_effect(count);
      winrd.op := false;
    end;
  end;
  for i: lane_index do
    if winrd.lane[i].valid & winrd.lane[i].window = TABLE_WINDOW
       & winrd.lane[i].outcome = GOOD & !window_valid then
      winrd.lane[i].outcome := FAULT;
    end;
  end;

  -- SPLIT to TAGRD: tag write and tag lookup
  tagrd := split;
  if tagrd.op then
    where := AT_TAGRD;
    if access.table = TAG then
      if access.write then
        tag_valid := access.data = 1;
        take_effect(0);
      else
        take_effect(tag_valid ? 1 : 0);
      end;
      tagrd.op := false;
    end;
  end;
  for i: lane_index do
    if tagrd.lane[i].valid & tagrd.lane[i].window = TABLE_WINDOW & !tag_valid then
      tagrd.lane[i].outcome := MISS;
    end;
  end;

  -- insert the access as a bubble
  clear_slot(split);
  if bridge = B_QUEUED then
    split.op := true;
    bridge := B_RIDING;
    where := AT_SPLIT;
  end;
end;

startstate
begin
  fabric_reset := false;
  fabric_state := F_IDLE;
  clear_access(transfer);
  clear_access(held);
  req := false;
  ack_sync := false;
  busy_sync := false;
  transfers_used := 0;

  core_reset := false;
  req_sync := false;
  settled := true;
  armed := true;
  bridge := B_IDLE;
  clear_access(access);
  where := NOWHERE;
  ack := false;
  busy := false;
  undefine answer_error;
  undefine answer_data;
  undefine answer_owner;
  undefine answer_reason;

  tag_valid := true;
  window_valid := true;
  count := 0;
  count_written := 0;

  clear_slot(split);
  clear_slot(tagrd);
  clear_slot(winrd);
  clear_out(port);
  clear_out(skid);
  for i: 0..QUEUE_DEPTH - 1 do
    undefine queue[i];
  end;
  queued := 0;
  issued := 0;

  for d: boolean do
    resets_left[d] := RESETS;
  end;
  for t: transfer_id do
    effected[t] := false;
    undefine point_value[t];
  end;
  for w: window_t do
    last_write[w] := 0;
  end;
  last_writeback := 0;
  last_event := 0;
end;

-- core clock
ruleset wr_ready: boolean; cpl_ready: boolean do
  rule "clk"
    !core_reset
    & (slot_busy(split) | slot_busy(tagrd) | slot_busy(winrd)
       | port.valid | skid.valid | queued > 0 | bridge = B_QUEUED)
  ==>
  begin
    tick(wr_ready, cpl_ready);
  end;
end;

-- carrier flit into SPLIT
ruleset lanes: 1..2; window0: window_t; flag0: boolean; window1: window_t; flag1: boolean do
  rule "submessages"
    !core_reset & !slot_busy(split) & bridge != B_QUEUED
    & issued + lanes <= SUBMESSAGES
    & (lanes = 1 -> (window1 = TABLE_WINDOW & !flag1))
    & (window0 = OTHER_WINDOW -> !flag0)
    & (window1 = OTHER_WINDOW -> !flag1)
  ==>
  begin
    for i: lane_index do
      if i < lanes then
        issued := issued + 1;
        split.lane[i].valid := true;
        split.lane[i].seq := issued;
        split.lane[i].window := (i = 0) ? window0 : window1;
        split.lane[i].flag := (i = 0) ? flag0 : flag1;
        split.lane[i].outcome := GOOD;
        split.lane[i].cross := false;
      end;
    end;
  end;
end;

-- AHB table transfer
ruleset table: table_t; write: boolean; data: 0..1 do
  rule "table transfer"
    !fabric_reset & fabric_state = F_IDLE & transfers_used < TRANSFERS
    & (!write -> data = 0)
  ==>
  begin
    transfers_used := transfers_used + 1;
    transfer.id := transfers_used;
    transfer.table := table;
    transfer.write := write;
    transfer.data := data;
    fabric_state := F_HOLD;
  end;
end;

-- raise req once busy and ack are seen low
rule "raise req"
  !fabric_reset & fabric_state = F_HOLD & !busy_sync & !ack_sync
==>
begin
  held := transfer;
  req := true;
  fabric_state := F_WAIT;
end;

-- synchronize busy into hclk
rule "busy crosses"
  !fabric_reset & busy_sync != busy
==>
begin
  busy_sync := busy;
end;

-- synchronize ack into hclk and end the transfer
rule "ack crosses"
  !fabric_reset & ack_sync != ack
==>
begin
  ack_sync := ack;
  if ack_sync & fabric_state = F_WAIT then
    assert answer_owner = transfer.id "answer taken by another transfer";
    if transfer.write & !answer_error then
      assert effected[transfer.id] "OKAY write without effect";
    end;
    if transfer.write & answer_error & answer_reason = REFUSED then
      assert !effected[transfer.id] "refused write took effect";
    end;
    if !transfer.write & !answer_error then
      assert answer_data = point_value[transfer.id] "read value not at its point";
    end;
    req := false;
    clear_access(transfer);
    clear_access(held);
    fabric_state := F_IDLE;
  elsif ack_sync then
    assert busy_sync "answer with no request";
  end;
end;

-- Synchronize req into clk and sample the access in the same step. The core
-- reacts within a cycle of its synchronizer, far inside the minimum fabric
-- reset, so the held registers cannot change in between.
rule "req crosses"
  !core_reset & req_sync != req
==>
begin
  req_sync := req;
  if !settled then
  elsif req_sync then
    assert bridge = B_IDLE & armed "request while the core holds an access";
    access := held;
    busy := true;
    bridge := B_QUEUED;
  else
    armed := true;
  end;
end;

-- After a core reset the req synchronizer still shows its reset value, so the
-- core waits until it shows the real level and only then refuses a request
-- that was passed to it in reset. Answering the reset value would send an
-- answer for a request that was never raised.
rule "core settles"
  !core_reset & !settled & req_sync = req
==>
begin
  settled := true;
  if req_sync then
    ack := true;
    bridge := B_ANSWERED;
    answer_error := true;
    answer_data := 0;
    answer_owner := transfer.id;
    answer_reason := CORE_RESET;
  else
    armed := true;
  end;
end;

-- drop ack and busy once req is seen low
rule "core releases"
  !core_reset & bridge = B_ANSWERED & !req_sync
==>
begin
  ack := false;
  busy := false;
  undefine answer_error;
  undefine answer_data;
  undefine answer_owner;
  undefine answer_reason;
  bridge := B_IDLE;
end;

-- 64-cycle refusal before the access takes effect
rule "timeout"
  !core_reset & (bridge = B_QUEUED | bridge = B_RIDING)
==>
begin
  if where = AT_SPLIT then
    split.op := false;
  elsif where = AT_TAGRD then
    tagrd.op := false;
  elsif where = AT_WINRD then
    winrd.op := false;
  end;
  answer(true, 0, REFUSED);
end;

-- core reset
rule "core reset"
  !core_reset & resets_left[true] > 0
==>
begin
  resets_left[true] := resets_left[true] - 1;
  core_reset := true;
  flush_core();
  ack := false;
  busy := false;
  req_sync := true;
  settled := false;
  armed := false;
  undefine answer_error;
  undefine answer_data;
  undefine answer_owner;
  undefine answer_reason;
end;

-- release only after hclk has seen the reset levels, as the minimum pulse width ensures
rule "core reset ends"
  core_reset & (fabric_reset | (busy_sync = busy & ack_sync = ack))
==>
begin
  core_reset := false;
end;

-- fabric reset
rule "fabric reset"
  !fabric_reset & resets_left[false] > 0
==>
begin
  resets_left[false] := resets_left[false] - 1;
  fabric_reset := true;
  req := false;
  clear_access(transfer);
  fabric_state := F_IDLE;
  ack_sync := true;
  busy_sync := true;
end;

-- release only after clk has seen req fall
rule "fabric reset ends"
  fabric_reset & (core_reset | req_sync = req)
==>
begin
  fabric_reset := false;
end;

function traffic_empty(): boolean;
begin
  return !slot_busy(split) & !slot_busy(tagrd) & !slot_busy(winrd)
         & !port.valid & !skid.valid & queued = 0;
end;

-- stay once every message has been exchanged
rule "finished"
  transfers_used = TRANSFERS & issued = SUBMESSAGES
  & resets_left[true] = 0 & resets_left[false] = 0
  & !core_reset & !fabric_reset
  & fabric_state = F_IDLE & bridge = B_IDLE & traffic_empty()
==>
begin
end;

-- bus released
liveness "bus released"
  fabric_state = F_IDLE;

-- traffic drains
liveness "traffic drains"
  traffic_empty();
