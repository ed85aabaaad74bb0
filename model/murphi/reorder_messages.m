const
  LANES: 2;
  ROWS: 4;
  RESERVE: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 3;
  BEAT_DEPTH: 1;
  FIFO_DEPTH: 2;
  CHANNEL_DEPTH: 3;
  MAX_BEATS: 2;
  MAX_TOKENS: 2;
  RECORDS: 4;
  OPEN_LIMIT: 3;
  TAPE_MAX: 4;

  -- cut rule variant, all true is the rule the design must follow
  FLUSH_OWN_RECORD: true;
  CUT_WAITS_OLDEST_FIFO: true;
  CUT_NEEDS_STALLED_LANE: true;
  FULL_QUEUE_WAITS: true;

type
  lane_t: scalarset(LANES);
  row_t: scalarset(ROWS);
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

  message_kind_t: enum { MSG_BEAT, MSG_CUT };

  message_t: record
    kind: message_kind_t;
    beat: beat_t;
  end;

  lane_state_t: record
    channel: array[0..CHANNEL_DEPTH-1] of message_t;
    channel_count: 0..CHANNEL_DEPTH;
    buffer: array[0..BEAT_DEPTH-1] of beat_t;
    buffer_count: 0..BEAT_DEPTH;
    fifo: array[0..FIFO_DEPTH-1] of token_t;
    fifo_count: 0..FIFO_DEPTH;
    index: index_t;
    chain_head: row_t;
    chain_tail: row_t;
    chain_length: 0..ROWS;
  end;

  row_state_t: enum { ROW_FREE, ROW_FILL, ROW_DONE };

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

-- free rows and the oldest record

function free_rows(var s: system_t): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row_t do
    if s.pool[r].state = ROW_FREE then n := n + 1; end;
  end;
  return n;
end;

function oldest_is(var s: system_t; rec: record_t): boolean;
begin
  return s.queue_count > 0 & s.queue[0].rec = rec;
end;

function lowest_free_row(var s: system_t): row_t;
begin
  for r: row_t do
    if s.pool[r].state = ROW_FREE then return r; end;
  end;
  error "no free row";
end;

function queue_position(var s: system_t; rec: record_t): 0..QUEUE_DEPTH;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < s.queue_count & s.queue[i].rec = rec then return i; end;
  end;
  return QUEUE_DEPTH;
end;

-- lane status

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
       & s.lane[l].buffer[0].tokens <= FIFO_DEPTH - s.lane[l].fifo_count;
end;

function has_beat_in_channel(var s: system_t; l: lane_t): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < s.lane[l].channel_count & s.lane[l].channel[i].kind = MSG_BEAT then return true; end;
  end;
  return false;
end;

function row_blocked(var s: system_t; l: lane_t): boolean;
begin
  return head_needs_row(s, l) & !row_allowed(s, s.lane[l].fifo[0].rec);
end;

-- the lane cannot take a beat and nothing in it can move until rows come back
function lane_stopped(var s: system_t; l: lane_t): boolean;
begin
  if CUT_NEEDS_STALLED_LANE then
    return s.credit[l] = 0
         & s.lane[l].channel_count = 0
         & !can_lex(s, l)
         & row_blocked(s, l);
  else
    return s.credit[l] = 0 & row_blocked(s, l);
  end;
end;

-- cut rule terms a and b
function oldest_starved(var s: system_t): boolean;
var oldest: queue_entry_t;
var l: lane_t;
begin
  if s.queue_count = 0 then return false; end;
  oldest := s.queue[0];
  if oldest.kind != ENTRY_LIVE then return false; end;
  if !s.tag[oldest.rec].active then return false; end;
  l := oldest.lane;
  if s.lane[l].buffer_count > 0 | has_beat_in_channel(s, l) then return false; end;
  if CUT_WAITS_OLDEST_FIFO & s.lane[l].fifo_count > 0 then return false; end;
  for r: row_t do
    if s.pool[r].state = ROW_DONE & s.pool[r].rec = oldest.rec then return false; end;
  end;
  return true;
end;

function oldest_lane(var s: system_t): lane_t;
begin
  return s.queue[0].lane;
end;

function no_lane_for_new(var s: system_t): boolean;
begin
  for l: lane_t do
    if isundefined(s.lane_open[l]) then
      if !CUT_NEEDS_STALLED_LANE then return false; end;
      if !lane_stopped(s, l) then return false; end;
    end;
  end;
  return true;
end;

-- unit actions

procedure send_to_lane(var s: system_t; l: lane_t; m: message_t);
begin
  if s.lane[l].channel_count = CHANNEL_DEPTH then error "broadcast channel overflow"; end;
  s.lane[l].channel[s.lane[l].channel_count] := m;
  s.lane[l].channel_count := s.lane[l].channel_count + 1;
end;

procedure send_beat(var s: system_t; l: lane_t; b: beat_t);
var m: message_t;
begin
  if s.credit[l] = 0 then error "beat sent without credit"; end;
  s.credit[l] := s.credit[l] - 1;
  m.kind := MSG_BEAT;
  m.beat := b;
  send_to_lane(s, l, m);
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

-- lane receives from the broadcast channel
procedure lane_receive(var s: system_t; l: lane_t);
var m: message_t;
var n: 0..BEAT_DEPTH;
var kept: 0..FIFO_DEPTH;
var row: row_t;
begin
  m := s.lane[l].channel[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < s.lane[l].channel_count then s.lane[l].channel[i] := s.lane[l].channel[i+1]; end;
  end;
  undefine s.lane[l].channel[s.lane[l].channel_count - 1];
  s.lane[l].channel_count := s.lane[l].channel_count - 1;

  if m.kind = MSG_BEAT then
    if s.lane[l].buffer_count = BEAT_DEPTH then error "beat arrived at a full beat buffer"; end;
    s.lane[l].buffer[s.lane[l].buffer_count] := m.beat;
    s.lane[l].buffer_count := s.lane[l].buffer_count + 1;
    return;
  end;

  -- cut: flush beats and tokens
  if queue_position(s, m.beat.rec) = QUEUE_DEPTH then error "cut for a record with no order entry"; end;
  if s.queue[queue_position(s, m.beat.rec)].kind != ENTRY_CUT then error "cut for a record not marked cut"; end;
  n := 0;
  for i: 0..BEAT_DEPTH-1 do
    if i < s.lane[l].buffer_count then
      if !FLUSH_OWN_RECORD | s.lane[l].buffer[i].rec = m.beat.rec then
        n := n + 1;
      end;
    end;
  end;
  if FLUSH_OWN_RECORD then
    if n > 0 & s.lane[l].buffer[s.lane[l].buffer_count - n].rec != m.beat.rec then
      error "cut record beats not at the buffer tail";
    end;
  end;
  for i: 0..BEAT_DEPTH-1 do
    if i >= s.lane[l].buffer_count - n then undefine s.lane[l].buffer[i]; end;
  end;
  s.lane[l].buffer_count := s.lane[l].buffer_count - n;
  if s.credit[l] + n > BEAT_DEPTH then error "credit returned to a full counter"; end;
  s.credit[l] := s.credit[l] + n;

  kept := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < s.lane[l].fifo_count then
      if FLUSH_OWN_RECORD & s.lane[l].fifo[i].rec != m.beat.rec then
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i >= kept then undefine s.lane[l].fifo[i]; end;
  end;
  s.lane[l].fifo_count := kept;
  if s.lane[l].buffer_count = 0 | !FLUSH_OWN_RECORD then
    s.lane[l].index := 0;
  end;

  -- the cut record's last row is closed so that the packer can pass it
  if s.lane[l].chain_length > 0 then
    row := s.lane[l].chain_tail;
    if s.pool[row].state = ROW_FILL & (s.pool[row].rec = m.beat.rec | !FLUSH_OWN_RECORD) then
      s.pool[row].state := ROW_DONE;
    end;
  end;

  s.queue[queue_position(s, m.beat.rec)].flushed := true;
end;

procedure lane_lex(var s: system_t; l: lane_t);
var b: beat_t;
var n: 0..FIFO_DEPTH;
begin
  b := s.lane[l].buffer[0];
  for i: 0..BEAT_DEPTH-1 do
    if i + 1 < s.lane[l].buffer_count then s.lane[l].buffer[i] := s.lane[l].buffer[i+1]; end;
  end;
  undefine s.lane[l].buffer[s.lane[l].buffer_count - 1];
  s.lane[l].buffer_count := s.lane[l].buffer_count - 1;
  if s.credit[l] = BEAT_DEPTH then error "credit returned to a full counter"; end;
  s.credit[l] := s.credit[l] + 1;

  for k: 1..MAX_TOKENS do
    if k <= b.tokens then
      n := s.lane[l].fifo_count;
      s.lane[l].fifo[n].rec := b.rec;
      s.lane[l].fifo[n].index := s.lane[l].index;
      s.lane[l].fifo[n].last := b.last & k = b.tokens;
      s.lane[l].fifo_count := n + 1;
      s.lane[l].index := s.lane[l].index + 1;
      s.ghost[b.rec].made := s.ghost[b.rec].made + 1;
    end;
  end;
  if b.last then
    s.lane[l].index := 0;
    s.ghost[b.rec].ended := true;
  end;
end;

-- crossbar write with row allocation from the free-row list
procedure lane_write(var s: system_t; l: lane_t; free: row_t);
var t: token_t;
var row: row_t;
begin
  t := s.lane[l].fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < s.lane[l].fifo_count then s.lane[l].fifo[i] := s.lane[l].fifo[i+1]; end;
  end;
  undefine s.lane[l].fifo[s.lane[l].fifo_count - 1];
  s.lane[l].fifo_count := s.lane[l].fifo_count - 1;

  if t.index % SLOTS = 0 then
    row := free;
    if s.pool[row].state != ROW_FREE then error "row taken that is not free"; end;
    s.pool[row].state := ROW_FILL;
    s.pool[row].rec := t.rec;
    s.pool[row].fill := 0;
    if s.lane[l].chain_length = 0 then
      s.lane[l].chain_head := row;
    else
      s.pool[s.lane[l].chain_tail].next := row;
    end;
    s.lane[l].chain_tail := row;
    s.lane[l].chain_length := s.lane[l].chain_length + 1;
  else
    if s.lane[l].chain_length = 0 then error "token for a row that was never taken"; end;
    row := s.lane[l].chain_tail;
    if s.pool[row].state != ROW_FILL then error "token written to a closed row"; end;
    if s.pool[row].rec != t.rec then error "token written to another record's row"; end;
  end;

  if s.pool[row].fill != t.index % SLOTS then error "token in the wrong bank"; end;
  s.pool[row].token[s.pool[row].fill] := t;
  s.pool[row].fill := s.pool[row].fill + 1;
  if s.pool[row].fill = SLOTS | t.last then
    s.pool[row].state := ROW_DONE;
  end;
end;

-- packer: the oldest entry's next complete row, or its error token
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

procedure packer_step(var s: system_t);
var oldest: queue_entry_t;
var l: lane_t;
var row: row_t;
var ends: boolean;
begin
  oldest := s.queue[0];
  undefine s.output;
  s.output.valid := true;
  s.output.rec := oldest.rec;
  ends := true;
  if oldest.kind != ENTRY_NO_LANE then
    l := oldest.lane;
    if s.lane[l].chain_length > 0 then
      row := s.lane[l].chain_head;
      if s.pool[row].rec = oldest.rec then
        s.output.kind := OUT_ROW;
        s.output.count := s.pool[row].fill;
        s.output.token := s.pool[row].token;
        ends := s.pool[row].token[s.pool[row].fill - 1].last;
        if oldest.kind = ENTRY_CUT & ends then error "cut tape holds its last token"; end;
        s.lane[l].chain_length := s.lane[l].chain_length - 1;
        if s.lane[l].chain_length = 0 then
          undefine s.lane[l].chain_head;
          undefine s.lane[l].chain_tail;
        else
          s.lane[l].chain_head := s.pool[row].next;
        end;
        undefine s.pool[row];
        s.pool[row].state := ROW_FREE;
        if ends then pop_queue(s); end;
        return;
      elsif oldest.kind = ENTRY_LIVE then
        error "row chain head belongs to another record";
      end;
    elsif oldest.kind = ENTRY_LIVE then
      error "packer ran past the end of a live tape";
    end;
  end;
  s.output.kind := OUT_ERROR;
  s.output.count := 0;
  pop_queue(s);
end;

-- east port and checks of every tape against the west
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

-- everything but the west port, with the east port always ready
function internal_step(var s: system_t): boolean;
begin
  for l: lane_t do
    if s.lane[l].channel_count > 0 then
      if s.lane[l].channel[0].kind = MSG_CUT | s.lane[l].buffer_count < BEAT_DEPTH then
        lane_receive(s, l);
        return true;
      end;
    end;
  end;
  if s.output.valid then east_take(s, false); return true; end;
  if packer_ready(s) then packer_step(s); return true; end;
  for l: lane_t do
    if can_write(s, l) then
      if head_needs_row(s, l) then
        lane_write(s, l, lowest_free_row(s));
      else
        lane_write(s, l, s.lane[l].chain_tail);
      end;
      return true;
    end;
    if can_lex(s, l) then lane_lex(s, l); return true; end;
  end;
  return false;
end;

-- what the west port can do without a cut or a discard
function port_can_pass(var s: system_t): boolean;
var rec: record_t;
begin
  if !s.port.valid then return false; end;
  rec := s.port.beat.rec;
  if s.tag[rec].active then
    return s.tag[rec].drop | s.credit[s.tag[rec].lane] > 0;
  end;
  if s.queue_count = QUEUE_DEPTH then return false; end;
  for l: lane_t do
    if isundefined(s.lane_open[l]) & s.credit[l] > 0 then return true; end;
  end;
  return false;
end;

function port_frees_after_drain(s: system_t): boolean;
var t: system_t;
begin
  t := s;
  while internal_step(t) do
  end;
  return port_can_pass(t);
end;

function cut_enabled(var s: system_t): boolean;
begin
  return s.port.valid & s.tag[s.port.beat.rec].active & !s.tag[s.port.beat.rec].drop
       & oldest_starved(s)
       & s.tag[s.port.beat.rec].lane != oldest_lane(s)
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
       & (FULL_QUEUE_WAITS -> oldest_starved(s));
end;

function internal_can_move(s: system_t): boolean;
var t: system_t;
begin
  t := s;
  return internal_step(t);
end;

procedure check_loss(var s: system_t);
begin
  if port_frees_after_drain(s) then error "record cut or dropped although the west port would have moved"; end;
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
    s.lane[l].channel_count := 0;
    s.lane[l].buffer_count := 0;
    s.lane[l].fifo_count := 0;
    s.lane[l].index := 0;
    s.lane[l].chain_length := 0;
  end;
  for r: row_t do
    s.pool[r].state := ROW_FREE;
  end;
  s.queue_count := 0;
  s.output.valid := false;
  s.order_count := 0;
end;

-- dma offers a beat

ruleset last: boolean; tokens: 0..MAX_TOKENS do
  ruleset rec: record_t do
  rule "dma opens a record"
    !s.port.valid
  & (last -> tokens > 0)
  & (MAX_BEATS > 1 | last)
  & open_records(s) < OPEN_LIMIT
  & s.ghost[rec].fate = FATE_NONE & !s.ghost[rec].open
  ==>
  begin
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

  ruleset r: record_t do
    rule "dma continues a record"
      !s.port.valid & s.ghost[r].open & (last -> tokens > 0)
    & (s.ghost[r].beats + 1 = MAX_BEATS -> last)
    ==>
    begin
      s.ghost[r].beats := s.ghost[r].beats + 1;
      s.ghost[r].open := !last;
      s.port.valid := true;
      s.port.beat.rec := r;
      s.port.beat.last := last;
      s.port.beat.tokens := tokens;
    end;
  end;
end;

-- distributor

ruleset l: lane_t do
  rule "assign new record"
    s.port.valid & !s.tag[s.port.beat.rec].active & s.queue_count < QUEUE_DEPTH
  & isundefined(s.lane_open[l]) & s.credit[l] > 0
  ==>
  var rec: record_t;
  begin
    rec := s.port.beat.rec;
    push_queue(s, ENTRY_LIVE, rec);
    s.queue[s.queue_count - 1].lane := l;
    s.tag[rec].active := true;
    s.tag[rec].drop := false;
    s.tag[rec].lane := l;
    if !s.port.beat.last then s.lane_open[l] := rec; end;
    send_beat(s, l, s.port.beat);
    take_port(s);
  end;
end;

rule "continue record"
  s.port.valid & s.tag[s.port.beat.rec].active & !s.tag[s.port.beat.rec].drop
& s.credit[s.tag[s.port.beat.rec].lane] > 0
==>
var l: lane_t;
begin
  l := s.tag[s.port.beat.rec].lane;
  if s.port.beat.last then undefine s.lane_open[l]; end;
  send_beat(s, l, s.port.beat);
  take_port(s);
end;

rule "drop beat of a cut or discarded record"
  s.port.valid & s.tag[s.port.beat.rec].active & s.tag[s.port.beat.rec].drop
==>
begin
  take_port(s);
end;

rule "cut record of a stopped lane"
  cut_enabled(s)
==>
var rec: record_t;
var l: lane_t;
var m: message_t;
begin
  check_loss(s);
  rec := s.port.beat.rec;
  l := s.tag[rec].lane;
  if oldest_is(s, rec) then error "oldest record cut"; end;
  s.queue[queue_position(s, rec)].kind := ENTRY_CUT;
  s.ghost[rec].fate := FATE_CUT;
  m.kind := MSG_CUT;
  m.beat := s.port.beat;
  send_to_lane(s, l, m);
  undefine s.lane_open[l];
  start_drop(s, rec);
  take_port(s);
end;

rule "new record with no lane"
  no_lane_enabled(s)
==>
var rec: record_t;
begin
  check_loss(s);
  rec := s.port.beat.rec;
  push_queue(s, ENTRY_NO_LANE, rec);
  s.ghost[rec].fate := FATE_NO_LANE;
  start_drop(s, rec);
  take_port(s);
end;

rule "discard record with no order entry"
  discard_enabled(s)
==>
var rec: record_t;
begin
  check_loss(s);
  rec := s.port.beat.rec;
  s.ghost[rec].fate := FATE_DROPPED;
  start_drop(s, rec);
  take_port(s);
end;

-- lanes, free-row list, packer

ruleset l: lane_t do
  rule "lane takes a message"
    s.lane[l].channel_count > 0
  ==>
  begin
    lane_receive(s, l);
  end;

  rule "lane lexes a beat"
    can_lex(s, l)
  ==>
  begin
    lane_lex(s, l);
  end;

  rule "lane writes into its open row"
    can_write(s, l) & !head_needs_row(s, l)
  ==>
  begin
    lane_write(s, l, s.lane[l].chain_tail);
  end;

  ruleset r: row_t do
    rule "lane takes a row and writes"
      can_write(s, l) & head_needs_row(s, l) & s.pool[r].state = ROW_FREE
    ==>
    begin
      lane_write(s, l, r);
    end;
  end;

end;

rule "packer reads"
  !s.output.valid & packer_ready(s)
==>
begin
  packer_step(s);
end;

rule "east port takes a beat"
  s.output.valid
==>
begin
  east_take(s, true);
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
    if (s.pool[r].state = ROW_FREE) != (in_chain[r] = 0) then return false; end;
    if in_chain[r] > 1 then return false; end;
  end;
  return true;
end;

invariant "every row is free or in exactly one chain"
  row_owners_ok(s);

-- progress

invariant "west port never waits on a block that cannot move"
  !s.port.valid | s.output.valid | internal_can_move(s)
| port_can_pass(s) | cut_enabled(s) | no_lane_enabled(s) | discard_enabled(s);

invariant "a record whose beats have all arrived always leaves"
  s.port.valid | s.output.valid | internal_can_move(s) | s.queue_count = 0
| (s.queue[0].kind = ENTRY_LIVE & s.tag[s.queue[0].rec].active);
