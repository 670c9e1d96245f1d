-- ===========================================================================
-- bank_pipeline.m : rpc_bank pipeline model, one rule per clock edge
-- ===========================================================================

const
  LINES       : 2;
  WAYS        : 2;
  BEATS       : 1;
  PORTS       : 2;
  ENTRIES     : 2;
  STAGES      : 1;
  SLOTS       : 2;
  OUTSTANDING : 4;
  WRITES      : true;
  DEPTH       : 5;
  THRESHOLD   : 1;
  TAG_FAULTS  : 0;

  RESIDENT_PENDING_LIMIT : 19;
  DRAIN_LIMIT            : 12;
  CHECK_RESIDENT         : true;
  CHECK_DRAIN            : true;

  -- Rule switches, true in the design
  MARK_FLOPS        : true;
  VICTIM_FLAG       : true;
  DECIDE_IN_TD      : true;
  DRAIN_STOP        : true;
  RESERVE_WAYS      : true;
  HOLD_PENDING      : true;
  WAIT_FOR_B        : true;
  STAGE_UNTIL_B     : true;
  COPY_MARKS        : true;
  COPY_DROP         : true;
  COPY_KEEPS_PARITY : true;
  SERIAL_REPLAYS    : true;
  REPLAY_GAP        : true;
  OPERATION_GAP     : true;

type
  port_t    : 0..PORTS-1;
  line_t    : 0..LINES-1;
  way_t     : 0..WAYS-1;
  beat_t    : 0..BEATS-1;
  count_t   : 0..BEATS;
  entry_t   : 0..ENTRIES-1;
  stage_t   : 0..STAGES-1;
  slot_t    : 0..SLOTS-1;
  rank_t    : 0..SLOTS-1;
  held_t    : 0..DEPTH-1;
  fill_t    : 0..DEPTH;
  offer_t   : 0..(WRITES ? 2 : 1)*LINES*BEATS;
  total_t   : 0..PORTS*SLOTS;
  pending_t : 0..RESIDENT_PENDING_LIMIT;
  quiet_t   : 0..DRAIN_LIMIT;
  fault_t   : 0..TAG_FAULTS;

  -- Data is tracked by line and by age. NEW is the last value written to
  -- the line's beat, OLD any earlier one.
  age_t : enum { OLD, NEW };

  datum_t : record
    line : line_t;
    age  : age_t;
  end;

  line_data_t : array [beat_t] of datum_t;

  request_t : record
    valid : boolean;
    write : boolean;
    line  : line_t;
    beat  : beat_t;
    rank  : rank_t;
  end;

  ref_t : record
    port : port_t;
    slot : slot_t;
  end;

  tag_t : record
    valid : boolean;
    line  : line_t;
    dirty : boolean;
  end;

  phase_t : enum { P_INVAL, P_DECIDE, P_EVICT, P_WB, P_READ, P_FILL, P_OWN,
                   P_REPLAY };

  entry_rec_t : record
    valid        : boolean;
    phase        : phase_t;
    req          : ref_t;
    line         : line_t;
    way          : way_t;
    stage        : stage_t;
    victim_line  : line_t;
    victim_dirty : boolean;
    beat         : count_t;
    got          : count_t;
    flight       : boolean;
  end;

  wb_t : enum { WB_IDLE, WB_DATA, WB_RESP };

  -- A staging line is owned by a miss entry from allocation to its last
  -- fill write. Its write-back record lasts until the B response, and the
  -- L2's copy of the written data stands for the L2's write buffer.
  stage_rec_t : record
    owned   : boolean;
    owner   : entry_t;
    data    : line_data_t;
    wb      : wb_t;
    wb_line : line_t;
    wb_sent : count_t;
    l2_data : line_data_t;
  end;

  held_rec_t : record
    valid    : boolean;
    req      : ref_t;
    attached : boolean;
    entry    : entry_t;
    flight   : boolean;
  end;

  op_kind_t : enum { OP_NONE, OP_PORT, OP_GRANT, OP_OWN, OP_HELD, OP_COPY,
                     OP_FILL, OP_INVAL, OP_EVICT, OP_IDLE };

  op_t : record
    kind   : op_kind_t;
    req    : ref_t;
    entry  : entry_t;
    way    : way_t;
    line   : line_t;
    beat   : beat_t;
    data   : datum_t;
    bad    : boolean;
    replay : boolean;
    port   : port_t;
  end;

  copy_rec_t : record
    valid : boolean;
    way   : way_t;
    line  : line_t;
    bad   : boolean;
    faulty : boolean;
  end;

  event_t : enum { EV_NONE, EV_AR, EV_R, EV_W, EV_B };

var
  -- Requesters and the top's port registers
  req       : array [port_t] of array [slot_t] of request_t;
  hold      : array [port_t] of record valid : boolean; slot : slot_t; end;
  req_ready : array [port_t] of boolean;

  -- S is the top's request register, TD the bank's stage register
  s_reg  : op_t;
  td_reg : op_t;

  -- Tags, per-line flops and data of the one set
  tag        : array [way_t] of tag_t;
  parity_bad : array [way_t] of boolean;
  mark       : array [way_t] of boolean;
  data       : array [way_t] of line_data_t;

  -- Miss entries, staging lines, held-request queue, copy register
  entry : array [entry_t] of entry_rec_t;
  stage : array [stage_t] of stage_rec_t;
  held  : array [held_t] of held_rec_t;
  copy  : copy_rec_t;

  -- Candidate registers, which drive slot_req, slot_replay and slot_port,
  -- and the stop register
  operation : op_t;
  replay    : op_t;
  slot_stop : boolean;

  -- L2
  mem : array [line_t] of line_data_t;

  -- Checks
  resident_pending : pending_t;
  drain            : boolean;
  drain_quiet      : quiet_t;
  tag_faults       : fault_t;

  -- Choices open at the next edge, kept to make the guard cheap
  may_offer  : array [port_t] of boolean;
  room       : 0..2;
  may_victim : array [way_t] of boolean;
  may_event  : array [event_t] of array [stage_t] of boolean;

-- ---------------------------------------------------------------------------
-- Lookups
-- ---------------------------------------------------------------------------

function req_line(r : ref_t) : line_t;
begin
  return req[r.port][r.slot].line;
end;

function dirty(x : way_t) : boolean;
begin
  return tag[x].valid & (tag[x].dirty | (MARK_FLOPS & mark[x]));
end;

function set_error() : boolean;
begin
  return exists x : way_t do parity_bad[x] end;
end;

function hit(l : line_t) : boolean;
begin
  return exists x : way_t do tag[x].valid & tag[x].line = l end;
end;

function reserved(x : way_t) : boolean;
begin
  return RESERVE_WAYS & exists e : entry_t do entry[e].valid & entry[e].way = x end;
end;

function free_way() : boolean;
begin
  return exists x : way_t do !reserved(x) end;
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do !entry[e].valid end;
end;

function stage_free(t : stage_t) : boolean;
begin
  return !stage[t].owned & (!STAGE_UNTIL_B | stage[t].wb = WB_IDLE);
end;

function free_stage() : boolean;
begin
  return exists t : stage_t do stage_free(t) end;
end;

function missing(l : line_t) : boolean;
begin
  return exists e : entry_t do entry[e].valid & entry[e].line = l end;
end;

function entry_of(l : line_t) : entry_t;
begin
  for e : entry_t do
    if entry[e].valid & entry[e].line = l then
      return e;
    end;
  end;
  return 0;
end;

function held_for(l : line_t) : boolean;
begin
  return exists h : held_t do held[h].valid & req_line(held[h].req) = l end;
end;

function pending(l : line_t) : boolean;
begin
  return missing(l) | (HOLD_PENDING & held_for(l));
end;

function held_count() : fill_t;
var n : fill_t;
begin
  n := 0;
  for h : held_t do
    if held[h].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding() : total_t;
var n : total_t;
begin
  n := 0;
  for p : port_t do
    for i : slot_t do
      if req[p][i].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entries_valid() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A line's write-back record is set in DECIDE and cleared by its B response.
function writeback_open(l : line_t) : boolean;
begin
  return exists t : stage_t do stage[t].wb != WB_IDLE & stage[t].wb_line = l end;
end;

function replaying() : boolean;
begin
  return exists e : entry_t do
    entry[e].valid & (entry[e].phase = P_OWN | entry[e].phase = P_REPLAY)
  end;
end;

-- ---------------------------------------------------------------------------
-- Candidates
-- ---------------------------------------------------------------------------

-- A held entry waits until no older entry of its line is left, and then
-- for its miss entry to replay, or for resources to try its own miss.
function older_left(h : held_t) : boolean;
begin
  for k : held_t do
    if k < h & held[k].valid & req_line(held[k].req) = req_line(held[h].req) &
       (SERIAL_REPLAYS | !held[k].flight) then
      return true;
    end;
  end;
  return false;
end;

function eligible(h : held_t) : boolean;
begin
  if !held[h].valid | held[h].flight | older_left(h) then
    return false;
  end;
  if held[h].attached then
    return entry[held[h].entry].valid & entry[held[h].entry].phase = P_REPLAY;
  end;
  return free_entry() & free_stage();
end;

function own_eligible(e : entry_t) : boolean;
begin
  return entry[e].valid & entry[e].phase = P_OWN & !entry[e].flight;
end;

-- Miss entries' own requests first, then held entries in age order
function choose_replay() : op_t;
var o : op_t;
begin
  undefine o;
  o.kind := OP_NONE;
  for e : entry_t do
    if o.kind = OP_NONE & own_eligible(e) then
      o.kind := OP_OWN;
      o.entry := e;
      o.req := entry[e].req;
      o.port := entry[e].req.port;
    end;
  end;
  for h : held_t do
    if o.kind = OP_NONE & eligible(h) then
      o.kind := OP_HELD;
      o.req := held[h].req;
      o.port := held[h].req.port;
    end;
  end;
  return o;
end;

-- Copy, fill, invalidate, evict, and among entries the lowest index first
function choose_operation() : op_t;
var o : op_t; t : stage_t;
begin
  undefine o;
  o.kind := OP_NONE;
  if COPY_MARKS & copy.valid & !(COPY_DROP & reserved(copy.way)) then
    o.kind := OP_COPY;
    o.way := copy.way;
    o.line := copy.line;
    o.bad := copy.bad;
    return o;
  end;
  for e : entry_t do
    if o.kind = OP_NONE & entry[e].valid &
       entry[e].phase = P_FILL & entry[e].beat < entry[e].got then
      t := entry[e].stage;
      o.kind := OP_FILL;
      o.entry := e;
      o.beat := entry[e].beat;
      o.data := stage[t].data[entry[e].beat];
    end;
  end;
  for e : entry_t do
    if o.kind = OP_NONE & entry[e].valid &
       entry[e].phase = P_INVAL then
      o.kind := OP_INVAL;
      o.entry := e;
    end;
  end;
  for e : entry_t do
    if o.kind = OP_NONE & entry[e].valid &
       entry[e].phase = P_EVICT & entry[e].beat < BEATS then
      o.kind := OP_EVICT;
      o.entry := e;
      o.beat := entry[e].beat;
    end;
  end;
  return o;
end;

-- A grant runs the replay candidate when it names its port, and the
-- operation candidate otherwise.
function resolve(g : op_t) : op_t;
var o : op_t;
begin
  if g.kind != OP_GRANT then
    return g;
  end;
  if g.replay & replay.kind != OP_NONE & replay.port = g.port then
    return replay;
  end;
  if operation.kind != OP_NONE then
    return operation;
  end;
  undefine o;
  o.kind := OP_IDLE;
  return o;
end;

-- ---------------------------------------------------------------------------
-- Data ages and request order
-- ---------------------------------------------------------------------------

procedure age_out(var d : datum_t; l : line_t);
begin
  if !isundefined(d.line) & d.line = l & d.age = NEW then
    d.age := OLD;
  end;
end;

procedure write_beat(l : line_t; bt : beat_t);
begin
  for x : way_t do
    age_out(data[x][bt], l);
  end;
  for t : stage_t do
    age_out(stage[t].data[bt], l);
    age_out(stage[t].l2_data[bt], l);
  end;
  age_out(s_reg.data, l);
  age_out(td_reg.data, l);
  age_out(operation.data, l);
  age_out(mem[l][bt], l);
end;

procedure take_effect(r : ref_t);
begin
  assert req[r.port][r.slot].rank = 0 "request overtook an earlier one of its port to the same line";
  for j : slot_t do
    if j != r.slot & req[r.port][j].valid & req[r.port][j].line = req_line(r) then
      req[r.port][j].rank := req[r.port][j].rank - 1;
    end;
  end;
end;

procedure answer(r : ref_t);
begin
  undefine req[r.port][r.slot];
  req[r.port][r.slot].valid := false;
end;

procedure perform(r : ref_t; x : way_t);
var l : line_t; bt : beat_t; victim : boolean;
begin
  l := req_line(r);
  bt := req[r.port][r.slot].beat;
  take_effect(r);
  if req[r.port][r.slot].write then
    write_beat(l, bt);
    data[x][bt].line := l;
    data[x][bt].age := NEW;
    -- A victim not yet invalidated keeps its dirty state in the entry.
    victim := false;
    for e : entry_t do
      if entry[e].valid & entry[e].way = x & entry[e].phase = P_INVAL then
        victim := true;
        if VICTIM_FLAG then
          entry[e].victim_dirty := true;
        end;
      end;
    end;
    if !dirty(x) & !(victim & VICTIM_FLAG) then
      mark[x] := true;
    end;
  else
    assert data[x][bt].line = l "read returned another line's data";
    assert data[x][bt].age = NEW "read returned stale data";
  end;
  answer(r);
end;

procedure hold_request(r : ref_t; l : line_t);
var placed : boolean;
begin
  placed := false;
  for h : held_t do
    if !placed & !held[h].valid then
      held[h].valid := true;
      held[h].req := r;
      held[h].flight := false;
      held[h].attached := missing(l);
      if missing(l) then
        held[h].entry := entry_of(l);
      else
        undefine held[h].entry;
      end;
      placed := true;
    end;
  end;
  assert placed "held-request queue overflow";
end;

function held_index(r : ref_t) : held_t;
begin
  for h : held_t do
    if held[h].valid & held[h].req = r then
      return h;
    end;
  end;
  error "replayed request is not held";
  return 0;
end;

procedure unhold(r : ref_t);
var h : held_t;
begin
  h := held_index(r);
  for k : held_t do
    if k >= h & k < DEPTH-1 then
      held[k] := held[k+1];
    end;
  end;
  undefine held[DEPTH-1];
  held[DEPTH-1].valid := false;
end;

-- An entry in REPLAY is freed once no held request is attached to it.
procedure free_replayed();
begin
  for e : entry_t do
    if entry[e].valid & entry[e].phase = P_REPLAY &
       !exists h : held_t do held[h].valid & held[h].attached & held[h].entry = e end then
      undefine entry[e];
      entry[e].valid := false;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Stage TD
-- ---------------------------------------------------------------------------

-- A replay waits only while its line has a miss entry that is not
-- replaying.
function waiting(l : line_t) : boolean;
begin
  return missing(l) & entry[entry_of(l)].phase != P_REPLAY;
end;

function is_access(o : op_t) : boolean;
begin
  return o.kind = OP_PORT | o.kind = OP_OWN | o.kind = OP_HELD;
end;

function td_allocates() : boolean;
var l : line_t;
begin
  if !is_access(td_reg) | td_reg.kind = OP_OWN then
    return false;
  end;
  if !req[td_reg.req.port][td_reg.req.slot].valid then
    return false;
  end;
  l := req_line(td_reg.req);
  if td_reg.kind = OP_PORT & pending(l) then
    return false;
  end;
  if td_reg.kind = OP_HELD & waiting(l) then
    return false;
  end;
  return !set_error() & !hit(l) & free_entry() & free_stage() & free_way();
end;

-- A hit loads the copy register with a marked way of its set, without
-- waiting for the parity check. A copy taken in a set in error is dropped
-- at the next edge, and a copy write keeps the parity of the word it read,
-- so a word in error stays in error.
procedure capture_copy(faulty : boolean);
var done : boolean;
begin
  done := false;
  for y : way_t do
    if COPY_MARKS & !done & !copy.valid & mark[y] & tag[y].valid & !reserved(y) then
      copy.valid := true;
      copy.way := y;
      copy.line := tag[y].line;
      copy.bad := parity_bad[y];
      copy.faulty := faulty;
      done := true;
    end;
  end;
end;

procedure allocate(o : op_t; x : way_t);
var l : line_t; e : entry_t; t : stage_t; found : boolean;
begin
  l := req_line(o.req);
  found := false;
  for k : entry_t do
    if !found & !entry[k].valid then
      e := k;
      found := true;
    end;
  end;
  found := false;
  for k : stage_t do
    if !found & stage_free(k) then
      t := k;
      found := true;
    end;
  end;
  entry[e].valid := true;
  entry[e].req := o.req;
  entry[e].line := l;
  entry[e].way := x;
  entry[e].stage := t;
  entry[e].beat := 0;
  entry[e].got := 0;
  entry[e].flight := false;
  if tag[x].valid then
    entry[e].phase := P_INVAL;
    entry[e].victim_line := tag[x].line;
    entry[e].victim_dirty := dirty(x);
  else
    entry[e].phase := P_READ;
    undefine entry[e].victim_line;
    entry[e].victim_dirty := false;
  end;
  stage[t].owned := true;
  stage[t].owner := e;
  if COPY_DROP & copy.valid & copy.way = x then
    undefine copy;
    copy.valid := false;
  end;
  if o.kind = OP_HELD then
    unhold(o.req);
    for h : held_t do
      if held[h].valid & req_line(held[h].req) = l then
        held[h].attached := true;
        held[h].entry := e;
      end;
    end;
  end;
end;

-- The outcome of an access, first case that applies
procedure access(o : op_t; x : way_t);
var l : line_t;
begin
  assert req[o.req.port][o.req.slot].valid "a request was replayed after it was answered";
  l := req_line(o.req);

  -- New request to a pending line
  if o.kind = OP_PORT & pending(l) then
    hold_request(o.req, l);
    return;
  end;
  if o.kind = OP_HELD & waiting(l) then
    held[held_index(o.req)].flight := false;
    return;
  end;

  -- Set in error, answered with rsp_err
  if set_error() then
    if hit(l) then
      capture_copy(true);
    end;
    take_effect(o.req);
    answer(o.req);
    if o.kind = OP_OWN then
      entry[o.entry].phase := P_REPLAY;
      entry[o.entry].flight := false;
    end;
    if o.kind = OP_HELD then
      unhold(o.req);
    end;
    return;
  end;

  -- Hit
  for y : way_t do
    if tag[y].valid & tag[y].line = l then
      perform(o.req, y);
      capture_copy(false);
      if o.kind = OP_OWN then
        entry[o.entry].phase := P_REPLAY;
        entry[o.entry].flight := false;
      end;
      if o.kind = OP_HELD then
        unhold(o.req);
      end;
      return;
    end;
  end;
  assert o.kind != OP_OWN "replay of a filled miss did not hit";

  -- Miss
  if free_entry() & free_stage() & free_way() then
    assert !reserved(x) "victim way is reserved";
    allocate(o, x);
  elsif o.kind = OP_PORT then
    hold_request(o.req, l);
  else
    held[held_index(o.req)].flight := false;
  end;
end;

procedure decide(e : entry_t);
var t : stage_t;
begin
  t := entry[e].stage;
  if entry[e].victim_dirty then
    stage[t].data[0] := data[entry[e].way][0];
    stage[t].wb := WB_DATA;
    stage[t].wb_line := entry[e].victim_line;
    stage[t].wb_sent := 0;
    if BEATS = 1 then
      entry[e].phase := P_WB;
      undefine data[entry[e].way];
    else
      entry[e].phase := P_EVICT;
      entry[e].beat := 1;
    end;
  else
    entry[e].phase := P_READ;
    undefine data[entry[e].way];
  end;
end;

procedure stage_td(o : op_t; x : way_t);
var e : entry_t; t : stage_t;
begin
  switch o.kind
  case OP_PORT, OP_OWN, OP_HELD:
    access(o, x);
  case OP_INVAL:
    if DECIDE_IN_TD then
      decide(o.entry);
    end;
  case OP_EVICT:
    e := o.entry;
    t := entry[e].stage;
    stage[t].data[o.beat] := data[entry[e].way][o.beat];
    if o.beat = BEATS-1 then
      undefine data[entry[e].way];
      entry[e].phase := P_WB;
    end;
  case OP_FILL:
    data[entry[o.entry].way][o.beat] := o.data;
  else
  end;
end;

-- ---------------------------------------------------------------------------
-- Stage S
-- ---------------------------------------------------------------------------

-- Every tag write takes the way's mark, and sets good parity.
procedure tag_written(x : way_t);
begin
  mark[x] := false;
  parity_bad[x] := false;
end;

procedure stage_s(o : op_t; dirty_before : boolean);
var e : entry_t; x : way_t; l : line_t; t : stage_t;
begin
  switch o.kind
  case OP_OWN:
    entry[o.entry].flight := true;
  case OP_HELD:
    held[held_index(o.req)].flight := true;
  case OP_INVAL:
    e := o.entry;
    x := entry[e].way;
    undefine tag[x];
    tag[x].valid := false;
    tag_written(x);
    entry[e].phase := P_DECIDE;
    if !DECIDE_IN_TD then
      entry[e].victim_dirty := dirty_before;
      decide(e);
    end;
  case OP_EVICT:
    entry[o.entry].beat := o.beat + 1;
  case OP_FILL:
    e := o.entry;
    x := entry[e].way;
    l := entry[e].line;
    entry[e].beat := o.beat + 1;
    if o.beat = BEATS-1 then
      tag[x].valid := true;
      tag[x].line := l;
      tag[x].dirty := req[entry[e].req.port][entry[e].req.slot].write;
      tag_written(x);
      entry[e].phase := P_OWN;
      t := entry[e].stage;
      undefine stage[t].data;
      stage[t].owned := false;
      undefine stage[t].owner;
    end;
  case OP_COPY:
    x := o.way;
    tag[x].valid := true;
    tag[x].line := o.line;
    tag[x].dirty := true;
    mark[x] := false;
    parity_bad[x] := COPY_KEEPS_PARITY & o.bad;
    undefine copy;
    copy.valid := false;
  else
  end;
end;

-- ---------------------------------------------------------------------------
-- AXI4 master and L2
-- ---------------------------------------------------------------------------

function event_possible(ev : event_t; t : stage_t) : boolean;
var e : entry_t;
begin
  switch ev
  case EV_AR:
    if !stage[t].owned then
      return false;
    end;
    e := stage[t].owner;
    return entry[e].phase = P_READ &
           (!WAIT_FOR_B | !writeback_open(entry[e].line));
  case EV_R:
    return stage[t].owned & entry[stage[t].owner].phase = P_FILL &
           entry[stage[t].owner].got < BEATS;
  case EV_W:
    return stage[t].wb = WB_DATA & stage[t].owned &
           entry[stage[t].owner].phase = P_WB;
  case EV_B:
    return stage[t].wb = WB_RESP;
  else
    return false;
  end;
end;

procedure axi_event(ev : event_t; t : stage_t);
var e : entry_t; n : count_t;
begin
  switch ev
  case EV_AR:
    e := stage[t].owner;
    entry[e].phase := P_FILL;
    entry[e].got := 0;
    entry[e].beat := 0;
  case EV_R:
    e := stage[t].owner;
    n := entry[e].got;
    stage[t].data[n] := mem[entry[e].line][n];
    entry[e].got := n + 1;
  case EV_W:
    n := stage[t].wb_sent;
    stage[t].l2_data[n] := stage[t].data[n];
    undefine stage[t].data[n];
    stage[t].wb_sent := n + 1;
    if n = BEATS-1 then
      stage[t].wb := WB_RESP;
      undefine stage[t].wb_sent;
      entry[stage[t].owner].phase := P_READ;
    end;
  case EV_B:
    -- The L2 commits the write when it answers B.
    mem[stage[t].wb_line] := stage[t].l2_data;
    stage[t].wb := WB_IDLE;
    undefine stage[t].wb_line;
    undefine stage[t].l2_data;
  else
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

function quiet() : boolean;
begin
  return outstanding() = 0 & entries_valid() = 0 &
         (forall t : stage_t do !stage[t].owned & stage[t].wb = WB_IDLE end);
end;

-- In the drain the L2 answers at once, so one of its events is taken at
-- every edge at which one is possible.
procedure open_choices();
var any : boolean; alloc : boolean;
begin
  for p : port_t do
    may_offer[p] := !drain & req_ready[p] & exists i : slot_t do !req[p][i].valid end;
  end;
  if outstanding() + 2 <= OUTSTANDING then
    room := 2;
  elsif outstanding() < OUTSTANDING then
    room := 1;
  else
    room := 0;
  end;
  alloc := td_allocates();
  for x : way_t do
    may_victim[x] := (alloc & !reserved(x)) | (!alloc & x = 0);
  end;
  any := false;
  for ev : event_t do
    for t : stage_t do
      may_event[ev][t] := event_possible(ev, t);
      any := any | may_event[ev][t];
    end;
  end;
  for t : stage_t do
    may_event[EV_NONE][t] := t = 0 & !(drain & any);
  end;
end;

function candidate(p : port_t; o : offer_t) : boolean;
begin
  return hold[p].valid | o != 0;
end;

function arbiter_ok(a : port_t; o0 : offer_t; o1 : offer_t) : boolean;
begin
  if candidate(0, o0) | candidate(1, o1) then
    return (a = 0 & candidate(0, o0)) | (a = 1 & candidate(1, o1));
  end;
  return a = 0;
end;

procedure accept(p : port_t; o : offer_t; var slot : slot_t);
var n : rank_t; k : 0..2*LINES*BEATS; found : boolean; l : line_t;
begin
  k := o - 1;
  l := (k / BEATS) % LINES;
  n := 0;
  for j : slot_t do
    if req[p][j].valid & req[p][j].line = l then
      n := n + 1;
    end;
  end;
  found := false;
  for i : slot_t do
    if !found & !req[p][i].valid then
      slot := i;
      found := true;
    end;
  end;
  req[p][slot].valid := true;
  req[p][slot].write := k >= LINES*BEATS;
  req[p][slot].line := l;
  req[p][slot].beat := k % BEATS;
  req[p][slot].rank := n;
end;

ruleset o0 : offer_t; o1 : offer_t; a : port_t; x : way_t; ev : event_t; t : stage_t do
  rule "clock edge"
    (o0 = 0 | may_offer[0]) & (o1 = 0 | may_offer[1]) &
    (o0 = 0 | o1 = 0 | room = 2) & ((o0 = 0 & o1 = 0) | room > 0) &
    arbiter_ok(a, o0, o1) & may_victim[x] & may_event[ev][t]
  ==>
  var
    s_op         : op_t;
    next_s       : op_t;
    next_op      : op_t;
    next_replay  : op_t;
    dirty_before : boolean;
    slot         : slot_t;
    granted      : boolean;
    outstanding_before : total_t;
    entries_before     : 0..ENTRIES;
    drop_copy          : boolean;
  begin
    -- Work of the op in S and the candidates loaded at this edge, from the
    -- state before the edge
    s_op := resolve(s_reg);
    dirty_before := false;
    if s_op.kind = OP_INVAL then
      dirty_before := entry[s_op.entry].victim_dirty;
    end;
    if REPLAY_GAP & (s_op.kind = OP_OWN | s_op.kind = OP_HELD) then
      undefine next_replay;
      next_replay.kind := OP_NONE;
    else
      next_replay := choose_replay();
    end;
    if OPERATION_GAP & s_reg.kind = OP_GRANT then
      undefine next_op;
      next_op.kind := OP_NONE;
    else
      next_op := choose_operation();
    end;
    outstanding_before := outstanding();
    entries_before := entries_valid();
    drop_copy := copy.valid & copy.faulty;

    -- TD, then the tag writes of S
    stage_td(td_reg, x);
    stage_s(s_op, dirty_before);
    free_replayed();
    if drop_copy then
      undefine copy;
      copy.valid := false;
    end;

    -- Port registers, arbiter and slot grant
    undefine next_s;
    next_s.kind := OP_NONE;
    granted := false;
    for p : port_t do
      if !hold[p].valid & ((p = 0 & o0 != 0) | (p = 1 & o1 != 0)) then
        if p = 0 then
          accept(p, o0, slot);
        else
          accept(p, o1, slot);
        end;
        hold[p].valid := true;
        hold[p].slot := slot;
      end;
    end;
    if hold[a].valid then
      next_s.kind := OP_PORT;
      next_s.req.port := a;
      next_s.req.slot := hold[a].slot;
      undefine hold[a];
      hold[a].valid := false;
      granted := true;
    end;
    if !granted & (replay.kind != OP_NONE | operation.kind != OP_NONE) then
      next_s.kind := OP_GRANT;
      next_s.replay := replay.kind != OP_NONE;
      if replay.kind != OP_NONE then
        next_s.port := replay.port;
      end;
    end;
    for p : port_t do
      req_ready[p] := !hold[p].valid & !slot_stop;
    end;

    -- L2
    axi_event(ev, t);

    -- Pipeline and bank registers
    td_reg := s_op;
    s_reg := next_s;
    operation := next_op;
    replay := next_replay;
    slot_stop := held_count() >= THRESHOLD | (DRAIN_STOP & replaying());

    -- A resident line must not stay pending
    if CHECK_RESIDENT & exists l : line_t do hit(l) & pending(l) end then
      assert resident_pending < RESIDENT_PENDING_LIMIT "resident line stays pending";
      resident_pending := resident_pending + 1;
    else
      resident_pending := 0;
    end;

    -- Progress in the drain
    if drain then
      if quiet() | ev != EV_NONE | outstanding() != outstanding_before |
         entries_valid() != entries_before then
        drain_quiet := 0;
      else
        assert drain_quiet < DRAIN_LIMIT "bank makes no progress after requests stop";
        drain_quiet := drain_quiet + 1;
      end;
    end;

    open_choices();
  end;
end;

-- ---------------------------------------------------------------------------
-- Faults and drain
-- ---------------------------------------------------------------------------

-- A tag word upset: a valid way's tag names the other line, an invalid way
-- reads valid, and the word's parity is wrong either way.
ruleset x : way_t do
  rule "tag upset"
    tag_faults < TAG_FAULTS & !parity_bad[x]
  ==>
  begin
    if tag[x].valid then
      tag[x].line := (tag[x].line + 1) % LINES;
    else
      tag[x].valid := true;
      tag[x].line := 0;
      tag[x].dirty := false;
    end;
    parity_bad[x] := true;
    tag_faults := tag_faults + 1;
    open_choices();
  end;
end;

rule "stop requests"
  CHECK_DRAIN & !drain
==>
begin
  drain := true;
  drain_quiet := 0;
  open_choices();
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after the invalidation walk"
begin
  for p : port_t do
    for i : slot_t do
      undefine req[p][i];
      req[p][i].valid := false;
    end;
    undefine hold[p];
    hold[p].valid := false;
    req_ready[p] := true;
  end;
  undefine s_reg;
  s_reg.kind := OP_NONE;
  undefine td_reg;
  td_reg.kind := OP_NONE;
  for x : way_t do
    undefine tag[x];
    tag[x].valid := false;
    parity_bad[x] := false;
    mark[x] := false;
    undefine data[x];
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for t : stage_t do
    undefine stage[t];
    stage[t].owned := false;
    stage[t].wb := WB_IDLE;
  end;
  for h : held_t do
    undefine held[h];
    held[h].valid := false;
  end;
  undefine copy;
  copy.valid := false;
  undefine operation;
  operation.kind := OP_NONE;
  undefine replay;
  replay.kind := OP_NONE;
  slot_stop := false;
  for l : line_t do
    for bt : beat_t do
      mem[l][bt].line := l;
      mem[l][bt].age := NEW;
    end;
  end;
  resident_pending := 0;
  drain := false;
  undefine drain_quiet;
  tag_faults := 0;
  open_choices();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Where the current value of a line lives when it is not resident: the
-- macro of its invalidated victim way, the staging line, the L2's write
-- buffer, or the L2.
function away_copy(l : line_t; bt : beat_t) : datum_t;
var d : datum_t;
begin
  d := mem[l][bt];
  for t : stage_t do
    if stage[t].wb = WB_RESP & stage[t].wb_line = l then
      d := stage[t].l2_data[bt];
    end;
    if stage[t].wb = WB_DATA & stage[t].wb_line = l then
      if bt < stage[t].wb_sent then
        d := stage[t].l2_data[bt];
      else
        d := stage[t].data[bt];
      end;
    end;
  end;
  for e : entry_t do
    if entry[e].valid & entry[e].phase = P_DECIDE & entry[e].victim_line = l then
      d := data[entry[e].way][bt];
    end;
    if entry[e].valid & entry[e].phase = P_EVICT & entry[e].victim_line = l &
       bt >= entry[e].beat then
      d := data[entry[e].way][bt];
    end;
  end;
  return d;
end;

function away_current(l : line_t; bt : beat_t) : boolean;
var d : datum_t;
begin
  d := away_copy(l, bt);
  return !isundefined(d.line) & d.line = l & d.age = NEW;
end;

-- A victim not yet invalidated keeps its dirty state in its miss entry.
function known_dirty(x : way_t) : boolean;
begin
  return tag[x].valid &
         (tag[x].dirty | mark[x] |
          exists e : entry_t do
            entry[e].valid & entry[e].way = x & entry[e].phase = P_INVAL & entry[e].victim_dirty
          end);
end;

invariant "a line is resident in at most one way"
  forall x : way_t do forall y : way_t do
    x != y & tag[x].valid & tag[y].valid & !parity_bad[x] & !parity_bad[y] ->
      tag[x].line != tag[y].line
  end end;

invariant "a way is reserved by at most one miss"
  !RESERVE_WAYS |
  forall e : entry_t do forall f : entry_t do
    e != f & entry[e].valid & entry[f].valid -> entry[e].way != entry[f].way
  end end;

-- The fill's last data write follows its tag write by one edge.
invariant "a resident line holds its own current data"
  forall x : way_t do forall bt : beat_t do
    tag[x].valid & !parity_bad[x] &
    !(td_reg.kind = OP_FILL & entry[td_reg.entry].way = x) ->
      !isundefined(data[x][bt].line) &
      data[x][bt].line = tag[x].line & data[x][bt].age = NEW
  end end;

invariant "no dirty data is lost"
  tag_faults > 0 |
  forall l : line_t do forall bt : beat_t do
    (exists x : way_t do tag[x].valid & tag[x].line = l & !known_dirty(x) end ->
       away_current(l, bt)) &
    (!hit(l) -> away_current(l, bt))
  end end;
