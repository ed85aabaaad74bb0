const
  LANES: 2;
  ROWS: 4;
  RESERVE: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 3;
  BEAT_DEPTH: 1;
  FIFO_DEPTH: 2;
  MAX_BEATS: 2;
  MAX_TOKENS: 2;
  RECORDS: 4;
  OPEN_LIMIT: 3;
  TAPE_MAX: 4;
  DRAIN_CYCLES: 40;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  record_t: scalarset(RECORDS);
  index_t: 0..TAPE_MAX;

  beat_t: record
    rec: record_t;
    last: boolean;
    tokens: 0..MAX_TOKENS;
  end;

  token_t: record
    rec: record_t;
    index: index_t;
    last: boolean;
  end;

  lane_state_t: record
    broadcast_valid: boolean;
    broadcast_cut: boolean;
    broadcast: beat_t;
    buffer: array[0..BEAT_DEPTH-1] of beat_t;
    buffer_count: 0..BEAT_DEPTH;
    fifo: array[0..FIFO_DEPTH-1] of token_t;
    fifo_count: 0..FIFO_DEPTH;
    index: index_t;
    beat_free: 0..BEAT_DEPTH;
    chain_head: row_t;
    chain_tail: row_t;
    chain_length: 0..ROWS;
  end;

  row_state_t: enum { ROW_FREE, ROW_FILL, ROW_DONE, ROW_RELEASED };

  row_entry_t: record
    state: row_state_t;
    rec: record_t;
    fill: 0..SLOTS;
    next: row_t;
    token: array[slot_t] of token_t;
  end;

  entry_kind_t: enum { ENTRY_LIVE, ENTRY_CUT, ENTRY_NO_LANE };

  queue_entry_t: record
    kind: entry_kind_t;
    rec: record_t;
    lane: lane_t;
    flushed: boolean;
  end;

  tag_t: record
    active: boolean;
    drop: boolean;
    lane: lane_t;
  end;

  output_kind_t: enum { OUT_ROW, OUT_ERROR };

  output_t: record
    valid: boolean;
    kind: output_kind_t;
    rec: record_t;
    count: 0..SLOTS;
    token: array[slot_t] of token_t;
  end;

  fate_t: enum { FATE_NONE, FATE_LIVE, FATE_CUT, FATE_NO_LANE, FATE_DROPPED };

  ghost_t: record
    open: boolean;
    beats: 0..MAX_BEATS;
    fate: fate_t;
    made: index_t;
    ended: boolean;
    sent: index_t;
  end;

  port_t: record
    valid: boolean;
    beat: beat_t;
  end;

  system_t: record
    port: port_t;
    tag: array[record_t] of tag_t;
    lane_open: array[lane_t] of record_t;
    credit: array[lane_t] of 0..BEAT_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of queue_entry_t;
    queue_count: 0..QUEUE_DEPTH;
    lane: array[lane_t] of lane_state_t;
    pool: array[row_t] of row_entry_t;
    output: output_t;
    ghost: array[record_t] of ghost_t;
    order: array[0..RECORDS-1] of record_t;
    order_count: 0..RECORDS;
  end;

var
  s: system_t;

-- pool and queue queries

function free_rows(var s: system_t): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if s.pool[r].state = ROW_FREE then n := n + 1; end;
  end;
  return n;
end;

function lowest_free_row(var s: system_t): row_t;
begin
  for r: row_t do
    if s.pool[r].state = ROW_FREE then return r; end;
  end;
  error "no free row";
end;

function oldest_is(var s: system_t; rec: record_t): boolean;
begin
  return s.queue_count > 0 & s.queue[0].rec = rec;
end;

function queue_position(var s: system_t; rec: record_t): 0..QUEUE_DEPTH;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < s.queue_count & s.queue[i].rec = rec then return i; end;
  end;
  return QUEUE_DEPTH;
end;

-- lane status, all from registered state

function head_needs_row(var s: system_t; l: lane_t): boolean;
begin
  return s.lane[l].fifo_count > 0 & s.lane[l].fifo[0].index % SLOTS = 0;
end;

function row_allowed(var s: system_t; rec: record_t): boolean;
var n: 0..ROWS;
begin
  n := free_rows(s);
  return n > RESERVE | (n > 0 & oldest_is(s, rec));
end;

function can_write(var s: system_t; l: lane_t): boolean;
begin
  if s.lane[l].fifo_count = 0 then return false; end;
  if head_needs_row(s, l) then return row_allowed(s, s.lane[l].fifo[0].rec); end;
  return true;
end;

function can_lex(var s: system_t; l: lane_t): boolean;
begin
  return s.lane[l].buffer_count > 0
       & !(s.lane[l].broadcast_valid & s.lane[l].broadcast_cut)
       & s.lane[l].buffer[0].tokens <= FIFO_DEPTH - s.lane[l].fifo_count;
end;

function lane_stopped(var s: system_t; l: lane_t): boolean;
begin
  return s.credit[l] = 0
       & s.lane[l].beat_free = 0
       & !s.lane[l].broadcast_valid
       & !can_lex(s, l)
       & head_needs_row(s, l)
       & !row_allowed(s, s.lane[l].fifo[0].rec);
end;

function oldest_starved(var s: system_t): boolean;
var oldest: queue_entry_t;
var l: lane_t;
begin
  if s.queue_count = 0 then return false; end;
  oldest := s.queue[0];
  if oldest.kind != ENTRY_LIVE then return false; end;
  if !s.tag[oldest.rec].active then return false; end;
  l := oldest.lane;
  if s.lane[l].buffer_count > 0 | s.lane[l].broadcast_valid | s.lane[l].fifo_count > 0 then return false; end;
  for r: row_t do
    if s.pool[r].state = ROW_RELEASED then return false; end;
    if s.pool[r].state = ROW_DONE & s.pool[r].rec = oldest.rec then return false; end;
  end;
  return true;
end;

function no_lane_for_new(var s: system_t): boolean;
begin
  for l: lane_t do
    if isundefined(s.lane_open[l]) & !lane_stopped(s, l) then return false; end;
  end;
  return true;
end;

function cut_enabled(var s: system_t): boolean;
begin
  return s.port.valid & s.tag[s.port.beat.rec].active & !s.tag[s.port.beat.rec].drop
       & oldest_starved(s)
       & s.tag[s.port.beat.rec].lane != s.queue[0].lane
       & lane_stopped(s, s.tag[s.port.beat.rec].lane);
end;

function no_lane_enabled(var s: system_t): boolean;
begin
  return s.port.valid & !s.tag[s.port.beat.rec].active & s.queue_count < QUEUE_DEPTH
       & oldest_starved(s) & no_lane_for_new(s);
end;

function discard_enabled(var s: system_t): boolean;
begin
  return s.port.valid & !s.tag[s.port.beat.rec].active & s.queue_count = QUEUE_DEPTH
       & oldest_starved(s);
end;

function loss_enabled(var s: system_t): boolean;
begin
  return cut_enabled(s) | no_lane_enabled(s) | discard_enabled(s);
end;

function free_lane(var s: system_t): lane_t;
begin
  for l: lane_t do
    if isundefined(s.lane_open[l]) & s.credit[l] > 0 then return l; end;
  end;
  error "no free lane";
end;

function has_free_lane(var s: system_t): boolean;
begin
  for l: lane_t do
    if isundefined(s.lane_open[l]) & s.credit[l] > 0 then return true; end;
  end;
  return false;
end;

-- handles and ghost bookkeeping

function handle_idle(var s: system_t; rec: record_t): boolean;
begin
  return !s.ghost[rec].open & !s.tag[rec].active & !(s.port.valid & s.port.beat.rec = rec);
end;

procedure retire(var s: system_t; rec: record_t);
begin
  if s.ghost[rec].fate = FATE_DROPPED & handle_idle(s, rec) then
    undefine s.ghost[rec];
    s.ghost[rec].open := false;
    s.ghost[rec].fate := FATE_NONE;
  end;
end;

function open_records(var s: system_t): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: record_t do
    if s.ghost[r].open | s.tag[r].active then n := n + 1; end;
  end;
  return n;
end;

procedure take_port(var s: system_t);
var rec: record_t;
begin
  rec := s.port.beat.rec;
  if s.port.beat.last then
    undefine s.tag[rec];
    s.tag[rec].active := false;
  end;
  undefine s.port;
  s.port.valid := false;
  retire(s, rec);
end;

procedure start_drop(var s: system_t; rec: record_t);
begin
  s.tag[rec].active := true;
  s.tag[rec].drop := true;
  undefine s.tag[rec].lane;
end;

procedure push_queue(var s: system_t; kind: entry_kind_t; rec: record_t);
var n: 0..QUEUE_DEPTH;
begin
  n := s.queue_count;
  s.queue[n].kind := kind;
  s.queue[n].rec := rec;
  s.queue[n].flushed := false;
  s.queue_count := n + 1;
  s.order[s.order_count] := rec;
  s.order_count := s.order_count + 1;
end;

procedure pop_queue(var s: system_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < s.queue_count then s.queue[i] := s.queue[i+1]; end;
  end;
  undefine s.queue[s.queue_count - 1];
  s.queue_count := s.queue_count - 1;
end;

-- east port with checks against what the dma sent

procedure east_take(var s: system_t; check: boolean);
var rec: record_t;
var t: token_t;
begin
  rec := s.order[0];
  if check then
    if s.output.rec != rec then error "tape left out of arrival order"; end;
    if s.output.kind = OUT_ROW then
      for i: slot_t do
        if i < s.output.count then
          t := s.output.token[i];
          if t.rec != rec then error "token of another record in the beat"; end;
          if t.index != s.ghost[rec].sent then error "token out of order or missing"; end;
          s.ghost[rec].sent := s.ghost[rec].sent + 1;
          if t.last then
            if i != s.output.count - 1 then error "token after the last token"; end;
            if s.ghost[rec].fate != FATE_LIVE then error "last token on a cut tape"; end;
            if !s.ghost[rec].ended | s.ghost[rec].sent != s.ghost[rec].made then error "tape incomplete"; end;
          end;
        end;
      end;
    else
      if s.ghost[rec].fate != FATE_CUT & s.ghost[rec].fate != FATE_NO_LANE then error "overflow error on a record that was not cut"; end;
    end;
  end;

  if s.output.kind = OUT_ERROR | s.output.token[s.output.count - 1].last then
    for i: 0..RECORDS-1 do
      if i + 1 < s.order_count then s.order[i] := s.order[i+1]; end;
    end;
    undefine s.order[s.order_count - 1];
    s.order_count := s.order_count - 1;
    s.ghost[rec].fate := FATE_DROPPED;
    retire(s, rec);
  end;
  undefine s.output;
  s.output.valid := false;
end;

-- packer decision from registered state, effect in next

function packer_ready(var s: system_t): boolean;
var oldest: queue_entry_t;
var l: lane_t;
var row: row_t;
begin
  if s.queue_count = 0 then return false; end;
  oldest := s.queue[0];
  if oldest.kind = ENTRY_NO_LANE then return true; end;
  if oldest.kind = ENTRY_CUT & !oldest.flushed then return false; end;
  l := oldest.lane;
  if s.lane[l].chain_length > 0 then
    row := s.lane[l].chain_head;
    if s.pool[row].rec = oldest.rec then
      return s.pool[row].state = ROW_DONE;
    end;
    return true;
  end;
  return oldest.kind = ENTRY_CUT;
end;

procedure packer_step(var s: system_t; var next: system_t);
var oldest: queue_entry_t;
var l: lane_t;
var row: row_t;
begin
  oldest := s.queue[0];
  undefine next.output;
  next.output.valid := true;
  next.output.rec := oldest.rec;
  if oldest.kind != ENTRY_NO_LANE then
    l := oldest.lane;
    if s.lane[l].chain_length > 0 then
      row := s.lane[l].chain_head;
      if s.pool[row].rec = oldest.rec then
        next.output.kind := OUT_ROW;
        next.output.count := s.pool[row].fill;
        next.output.token := s.pool[row].token;
        if oldest.kind = ENTRY_CUT & s.pool[row].token[s.pool[row].fill - 1].last then error "cut tape holds its last token"; end;
        undefine next.pool[row];
        next.pool[row].state := ROW_RELEASED;
        next.lane[l].chain_length := next.lane[l].chain_length - 1;
        if next.lane[l].chain_length = 0 then
          undefine next.lane[l].chain_head;
          undefine next.lane[l].chain_tail;
        else
          next.lane[l].chain_head := s.pool[row].next;
        end;
        if s.pool[row].token[s.pool[row].fill - 1].last then pop_queue(next); end;
        return;
      elsif oldest.kind = ENTRY_LIVE then
        error "row chain head belongs to another record";
      end;
    elsif oldest.kind = ENTRY_LIVE then
      error "packer ran past the end of a live tape";
    end;
  end;
  next.output.kind := OUT_ERROR;
  next.output.count := 0;
  pop_queue(next);
end;

-- crossbar, one token per bank per cycle, a row taken only by bank 0

procedure write_token(var s: system_t; var next: system_t; l: lane_t);
var t: token_t;
var row: row_t;
begin
  t := s.lane[l].fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < next.lane[l].fifo_count then next.lane[l].fifo[i] := next.lane[l].fifo[i+1]; end;
  end;
  undefine next.lane[l].fifo[next.lane[l].fifo_count - 1];
  next.lane[l].fifo_count := next.lane[l].fifo_count - 1;

  if t.index % SLOTS = 0 then
    row := lowest_free_row(s);
    next.pool[row].state := ROW_FILL;
    next.pool[row].rec := t.rec;
    next.pool[row].fill := 0;
    if next.lane[l].chain_length = 0 then
      next.lane[l].chain_head := row;
    else
      next.pool[next.lane[l].chain_tail].next := row;
    end;
    next.lane[l].chain_tail := row;
    next.lane[l].chain_length := next.lane[l].chain_length + 1;
  else
    if next.lane[l].chain_length = 0 then error "token for a row that was never taken"; end;
    row := next.lane[l].chain_tail;
    if next.pool[row].state != ROW_FILL then error "token written to a row that is not open"; end;
    if next.pool[row].rec != t.rec then error "token written to another record's row"; end;
  end;

  if next.pool[row].fill != t.index % SLOTS then error "token in the wrong bank"; end;
  next.pool[row].token[next.pool[row].fill] := t;
  next.pool[row].fill := next.pool[row].fill + 1;
  if next.pool[row].fill = SLOTS | t.last then
    next.pool[row].state := ROW_DONE;
  end;
end;

-- lane: flush on a cut, else lex one beat and take the broadcast beat

procedure lane_cycle(var s: system_t; var next: system_t; l: lane_t);
var b: beat_t;
var n: 0..BEAT_DEPTH;
var kept: 0..FIFO_DEPTH;
var rec: record_t;
var row: row_t;
var k: 0..FIFO_DEPTH;
begin
  next.lane[l].beat_free := 0;

  if s.lane[l].broadcast_valid & s.lane[l].broadcast_cut then
    rec := s.lane[l].broadcast.rec;
    n := 0;
    for i: 0..BEAT_DEPTH-1 do
      if i < next.lane[l].buffer_count then
        if next.lane[l].buffer[i].rec = rec then n := n + 1; end;
      end;
    end;
    for i: 0..BEAT_DEPTH-1 do
      if i >= next.lane[l].buffer_count - n & i < next.lane[l].buffer_count then undefine next.lane[l].buffer[i]; end;
    end;
    next.lane[l].buffer_count := next.lane[l].buffer_count - n;
    next.lane[l].beat_free := n;

    kept := 0;
    for i: 0..FIFO_DEPTH-1 do
      if i < next.lane[l].fifo_count then
        if next.lane[l].fifo[i].rec != rec then kept := kept + 1; end;
      end;
    end;
    for i: 0..FIFO_DEPTH-1 do
      if i >= kept & i < next.lane[l].fifo_count then undefine next.lane[l].fifo[i]; end;
    end;
    next.lane[l].fifo_count := kept;
    if next.lane[l].buffer_count = 0 then next.lane[l].index := 0; end;

    if next.lane[l].chain_length > 0 then
      row := next.lane[l].chain_tail;
      if next.pool[row].state = ROW_FILL & next.pool[row].rec = rec then
        next.pool[row].state := ROW_DONE;
      end;
    end;

    if queue_position(next, rec) = QUEUE_DEPTH then error "cut for a record with no order entry"; end;
    next.queue[queue_position(next, rec)].flushed := true;
    undefine next.lane[l].broadcast;
    next.lane[l].broadcast_valid := false;
    next.lane[l].broadcast_cut := false;
    return;
  end;

  if can_lex(s, l) then
    b := s.lane[l].buffer[0];
    for i: 0..BEAT_DEPTH-1 do
      if i + 1 < next.lane[l].buffer_count then next.lane[l].buffer[i] := next.lane[l].buffer[i+1]; end;
    end;
    undefine next.lane[l].buffer[next.lane[l].buffer_count - 1];
    next.lane[l].buffer_count := next.lane[l].buffer_count - 1;
    next.lane[l].beat_free := 1;
    for j: 1..MAX_TOKENS do
      if j <= b.tokens then
        k := next.lane[l].fifo_count;
        next.lane[l].fifo[k].rec := b.rec;
        next.lane[l].fifo[k].index := next.lane[l].index;
        next.lane[l].fifo[k].last := b.last & j = b.tokens;
        next.lane[l].fifo_count := k + 1;
        next.lane[l].index := next.lane[l].index + 1;
        next.ghost[b.rec].made := next.ghost[b.rec].made + 1;
      end;
    end;
    if b.last then
      next.lane[l].index := 0;
      next.ghost[b.rec].ended := true;
    end;
  end;

  if s.lane[l].broadcast_valid then
    if next.lane[l].buffer_count = BEAT_DEPTH then error "beat arrived at a full beat buffer"; end;
    next.lane[l].buffer[next.lane[l].buffer_count] := s.lane[l].broadcast;
    next.lane[l].buffer_count := next.lane[l].buffer_count + 1;
    undefine next.lane[l].broadcast;
    next.lane[l].broadcast_valid := false;
    next.lane[l].broadcast_cut := false;
  end;
end;

-- distributor, deciding from registered state

procedure send_beat(var s: system_t; var next: system_t; l: lane_t);
begin
  if s.credit[l] = 0 then error "beat sent without credit"; end;
  next.credit[l] := next.credit[l] - 1;
  next.lane[l].broadcast_valid := true;
  next.lane[l].broadcast_cut := false;
  next.lane[l].broadcast := s.port.beat;
end;

procedure distributor_cycle(var s: system_t; var next: system_t; allow_loss: boolean);
var rec: record_t;
var l: lane_t;
begin
  if !s.port.valid then return; end;
  rec := s.port.beat.rec;

  if s.tag[rec].active & s.tag[rec].drop then
    take_port(next);
    return;
  end;

  if s.tag[rec].active then
    l := s.tag[rec].lane;
    if s.credit[l] > 0 then
      if s.port.beat.last then undefine next.lane_open[l]; end;
      send_beat(s, next, l);
      take_port(next);
    elsif allow_loss & cut_enabled(s) then
      if oldest_is(s, rec) then error "oldest record cut"; end;
      next.queue[queue_position(next, rec)].kind := ENTRY_CUT;
      next.ghost[rec].fate := FATE_CUT;
      next.lane[l].broadcast_valid := true;
      next.lane[l].broadcast_cut := true;
      next.lane[l].broadcast := s.port.beat;
      undefine next.lane_open[l];
      start_drop(next, rec);
      take_port(next);
    end;
    return;
  end;

  if s.queue_count < QUEUE_DEPTH & has_free_lane(s) then
    l := free_lane(s);
    push_queue(next, ENTRY_LIVE, rec);
    next.queue[next.queue_count - 1].lane := l;
    next.tag[rec].active := true;
    next.tag[rec].drop := false;
    next.tag[rec].lane := l;
    if !s.port.beat.last then next.lane_open[l] := rec; end;
    send_beat(s, next, l);
    take_port(next);
  elsif allow_loss & no_lane_enabled(s) then
    push_queue(next, ENTRY_NO_LANE, rec);
    next.ghost[rec].fate := FATE_NO_LANE;
    start_drop(next, rec);
    take_port(next);
  elsif allow_loss & discard_enabled(s) then
    next.ghost[rec].fate := FATE_DROPPED;
    start_drop(next, rec);
    take_port(next);
  end;
end;

-- one clk_core cycle

procedure clock(var s: system_t; ready: boolean; win: lane_t; allow_loss: boolean; check: boolean);
var next: system_t;
var asks: 0..LANES;
var taker: lane_t;
begin
  next := s;

  -- east port and packer
  if s.output.valid & ready then east_take(next, check); end;
  for r: row_t do
    if s.pool[r].state = ROW_RELEASED then
      undefine next.pool[r];
      next.pool[r].state := ROW_FREE;
    end;
  end;
  if packer_ready(s) & (!s.output.valid | ready) then packer_step(s, next); end;

  -- crossbar
  for b: slot_t do
    asks := 0;
    for l: lane_t do
      if can_write(s, l) & s.lane[l].fifo[0].index % SLOTS = b then
        asks := asks + 1;
        if asks = 1 | l = win then taker := l; end;
      end;
    end;
    if asks > 0 then write_token(s, next, taker); undefine taker; end;
  end;

  -- lanes and credit return
  for l: lane_t do
    lane_cycle(s, next, l);
    if next.credit[l] + s.lane[l].beat_free > BEAT_DEPTH then error "credit returned to a full counter"; end;
    next.credit[l] := next.credit[l] + s.lane[l].beat_free;
  end;

  -- distributor and order queue
  distributor_cycle(s, next, allow_loss);

  s := next;
end;

-- progress with the east port ready and the dma holding its beat

function port_passes(s: system_t; allow_loss: boolean): boolean;
var t: system_t;
var before: system_t;
begin
  t := s;
  for i: 1..DRAIN_CYCLES do
    if !t.port.valid then return true; end;
    before := t;
    clock(t, true, 0, allow_loss, false);
    if t = before then return false; end;
  end;
  return !t.port.valid;
end;

function tapes_settle(s: system_t): boolean;
var t: system_t;
var before: system_t;
begin
  t := s;
  for i: 1..DRAIN_CYCLES do
    before := t;
    clock(t, true, 0, true, false);
    if t = before then
      if t.port.valid then return false; end;
      return t.queue_count = 0 | (t.queue[0].kind = ENTRY_LIVE & t.tag[t.queue[0].rec].active);
    end;
  end;
  return false;
end;

startstate
begin
  undefine s;
  s.port.valid := false;
  for r: record_t do
    s.tag[r].active := false;
    s.ghost[r].open := false;
    s.ghost[r].fate := FATE_NONE;
  end;
  for l: lane_t do
    s.credit[l] := BEAT_DEPTH;
    s.lane[l].broadcast_valid := false;
    s.lane[l].broadcast_cut := false;
    s.lane[l].buffer_count := 0;
    s.lane[l].fifo_count := 0;
    s.lane[l].index := 0;
    s.lane[l].beat_free := 0;
    s.lane[l].chain_length := 0;
  end;
  for r: row_t do
    s.pool[r].state := ROW_FREE;
  end;
  s.queue_count := 0;
  s.output.valid := false;
  s.order_count := 0;
end;

-- one cycle: east ready or not, bank arbitration, and what the dma offers next

ruleset ready: boolean; win: lane_t do
  rule "cycle, dma idle"
    true
  ==>
  begin
    if loss_enabled(s) & port_passes(s, false) then
      error "record cut or dropped although the west port would have moved";
    end;
    clock(s, ready, win, true, true);
  end;

  ruleset last: boolean; tokens: 0..MAX_TOKENS do
    ruleset rec: record_t do
      rule "cycle, dma offers a first beat"
        (last -> tokens > 0) & open_records(s) < OPEN_LIMIT
      & s.ghost[rec].fate = FATE_NONE & !s.ghost[rec].open
      ==>
      begin
        if loss_enabled(s) & port_passes(s, false) then
          error "record cut or dropped although the west port would have moved";
        end;
        clock(s, ready, win, true, true);
        if !s.port.valid & s.ghost[rec].fate = FATE_NONE & !s.ghost[rec].open & open_records(s) < OPEN_LIMIT then
          s.ghost[rec].open := !last;
          s.ghost[rec].beats := 1;
          s.ghost[rec].fate := FATE_LIVE;
          s.ghost[rec].made := 0;
          s.ghost[rec].ended := false;
          s.ghost[rec].sent := 0;
          s.port.valid := true;
          s.port.beat.rec := rec;
          s.port.beat.last := last;
          s.port.beat.tokens := tokens;
        end;
      end;

      rule "cycle, dma offers the next beat"
        (last -> tokens > 0) & s.ghost[rec].open
      & (s.ghost[rec].beats + 1 = MAX_BEATS -> last)
      ==>
      begin
        if loss_enabled(s) & port_passes(s, false) then
          error "record cut or dropped although the west port would have moved";
        end;
        clock(s, ready, win, true, true);
        if !s.port.valid & s.ghost[rec].open then
          s.ghost[rec].beats := s.ghost[rec].beats + 1;
          s.ghost[rec].open := !last;
          s.port.valid := true;
          s.port.beat.rec := rec;
          s.port.beat.last := last;
          s.port.beat.tokens := tokens;
        end;
      end;
    end;
  end;
end;

-- row ownership

function row_owners_ok(var s: system_t): boolean;
var in_chain: array[row_t] of 0..LANES;
var row: row_t;
begin
  for r: row_t do
    in_chain[r] := 0;
  end;
  for l: lane_t do
    if s.lane[l].chain_length > 0 then
      row := s.lane[l].chain_head;
      for k: 1..ROWS do
        if k <= s.lane[l].chain_length then
          if in_chain[row] = LANES then return false; end;
          in_chain[row] := in_chain[row] + 1;
          if k = s.lane[l].chain_length then
            if row != s.lane[l].chain_tail then return false; end;
          else
            if isundefined(s.pool[row].next) then return false; end;
            row := s.pool[row].next;
          end;
        end;
      end;
    end;
  end;
  for r: row_t do
    if in_chain[r] > 1 then return false; end;
    if (s.pool[r].state = ROW_FILL | s.pool[r].state = ROW_DONE) != (in_chain[r] = 1) then return false; end;
  end;
  return true;
end;

invariant "every row is free, being freed or in exactly one chain"
  row_owners_ok(s);

-- progress

invariant "west port never waits on a block that cannot move"
  !s.port.valid | port_passes(s, true);

invariant "a record whose beats have all arrived always leaves"
  s.port.valid | tapes_settle(s);
