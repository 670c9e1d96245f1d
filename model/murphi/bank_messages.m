-- ===========================================================================
-- bank_messages.m : bank, AXI4 master and L2 message model
-- ===========================================================================

const
  LINES   : 2;
  WAYS    : 2;
  BEATS   : 2;
  ENTRIES : 2;
  STAGES  : 2;
  PORTS   : 2;
  SLOTS   : 2;
  HELD    : 4;
  FAULTS  : 1;
  OUTSTANDING : 4;
  REQ_BEATS   : 2;

  -- Rule switches, true in the design
  WAIT_FOR_B      : true;
  HOLD_STAGE_TO_B : true;
  COMPARE_FROM_INVALIDATION : true;
  POISON_ON_W     : true;
  POISON_ON_R     : true;
  MERGE_WITH_FILL : true;

type
  line_t  : scalarset(LINES);
  way_t   : scalarset(WAYS);
  entry_t : scalarset(ENTRIES);
  stage_t : scalarset(STAGES);
  port_t  : scalarset(PORTS);
  slot_t  : scalarset(SLOTS);
  beat_t  : 0..BEATS-1;
  rank_t  : 0..SLOTS-1;
  held_t  : 0..HELD-1;
  queue_t : 0..STAGES-1;
  count_t : 0..BEATS;
  fault_t : 0..FAULTS;
  req_beat_t : 0..REQ_BEATS-1;

  -- Data is tracked by line and by age. NEW is the last value written to
  -- the line's beat, OLD any earlier one, BAD a value lost to an upset or
  -- an L2 error.
  age_t : enum { OLD, NEW, BAD };

  datum_t : record
    line   : line_t;
    age    : age_t;
    poison : boolean;
  end;

  line_data_t : array [beat_t] of datum_t;

  request_t : record
    valid : boolean;
    write : boolean;
    line  : line_t;
    beat  : beat_t;
    rank  : rank_t;
  end;

  way_rec_t : record
    valid : boolean;
    line  : line_t;
    dirty : boolean;
    data  : line_data_t;
  end;

  phase_t : enum { M_STAGE, M_WRITEBACK, M_READ, M_FILL };

  entry_rec_t : record
    valid : boolean;
    phase : phase_t;
    port  : port_t;
    slot  : slot_t;
    way   : way_t;
    stage : stage_t;
  end;

  wb_t : enum { WB_IDLE, WB_ADDR, WB_DATA, WB_RESP };

  stage_rec_t : record
    busy      : boolean;
    owned     : boolean;
    owner     : entry_t;
    wb        : wb_t;
    wb_line   : line_t;
    wb_beat   : beat_t;
    fill_beat : beat_t;
    data      : line_data_t;
  end;

  held_rec_t : record
    valid : boolean;
    port  : port_t;
    slot  : slot_t;
  end;

  addr_msg_t : record
    valid : boolean;
    id    : stage_t;
    line  : line_t;
  end;

  r_msg_t : record
    valid : boolean;
    id    : stage_t;
    beat  : beat_t;
    data  : datum_t;
  end;

  w_msg_t : record
    valid : boolean;
    beat  : beat_t;
    data  : datum_t;
  end;

  b_msg_t : record
    valid : boolean;
    id    : stage_t;
  end;

  read_rec_t : record
    active : boolean;
    line   : line_t;
    beat   : beat_t;
  end;

  write_rec_t : record
    valid : boolean;
    id    : stage_t;
    line  : line_t;
    count : count_t;
    data  : line_data_t;
  end;

var
  -- Requesters
  req   : array [port_t] of array [slot_t] of request_t;

  -- Bank
  way   : array [way_t] of way_rec_t;
  entry : array [entry_t] of entry_rec_t;
  stage : array [stage_t] of stage_rec_t;
  held  : array [held_t] of held_rec_t;

  -- AXI4 channels and the master's W channel owner
  ar      : addr_msg_t;
  r       : r_msg_t;
  aw      : addr_msg_t;
  w       : w_msg_t;
  b       : b_msg_t;
  w_busy  : boolean;
  w_owner : stage_t;

  -- L2
  mem     : array [line_t] of line_data_t;
  reading : array [stage_t] of read_rec_t;
  writing : array [queue_t] of write_rec_t;

  faults  : fault_t;

  -- Set once requests stop, to check that everything then drains
  drain   : boolean;

-- ---------------------------------------------------------------------------
-- Lookups
-- ---------------------------------------------------------------------------

function resident(l : line_t) : boolean;
begin
  return exists x : way_t do way[x].valid & way[x].line = l end;
end;

function reserved(x : way_t) : boolean;
begin
  return exists e : entry_t do entry[e].valid & entry[e].way = x end;
end;

function missing(l : line_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].valid & req[entry[e].port][entry[e].slot].line = l
  end;
end;

function held_line(h : held_t) : line_t;
begin
  return req[held[h].port][held[h].slot].line;
end;

function pending(l : line_t) : boolean;
begin
  return missing(l) | exists h : held_t do held[h].valid & held_line(h) = l end;
end;

-- The write-back of a line is open from the invalidation of its dirty
-- victim until its B response.
function writeback_open(l : line_t) : boolean;
begin
  return exists s : stage_t do
    stage[s].busy & stage[s].wb != WB_IDLE & stage[s].wb_line = l &
    (COMPARE_FROM_INVALIDATION | stage[s].wb != WB_ADDR)
  end;
end;

function head_of_line(h : held_t) : boolean;
begin
  if !held[h].valid then
    return false;
  end;
  for k : held_t do
    if k < h & held[k].valid & held_line(k) = held_line(h) then
      return false;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Data ages and request order
-- ---------------------------------------------------------------------------

procedure age_out(var d : datum_t; l : line_t);
begin
  if d.line = l & d.age = NEW then
    d.age := OLD;
  end;
end;

-- A write makes every other copy of the beat old.
procedure write_beat(l : line_t; bt : beat_t);
begin
  for x : way_t do
    if way[x].valid then
      age_out(way[x].data[bt], l);
    end;
  end;
  for s : stage_t do
    if stage[s].busy & !isundefined(stage[s].data[bt].line) then
      age_out(stage[s].data[bt], l);
    end;
  end;
  if r.valid & r.beat = bt then
    age_out(r.data, l);
  end;
  if w.valid & w.beat = bt then
    age_out(w.data, l);
  end;
  for q : queue_t do
    if writing[q].valid & writing[q].count > bt then
      age_out(writing[q].data[bt], l);
    end;
  end;
  age_out(mem[l][bt], l);
end;

-- Requests of one port to one line must take effect in acceptance order.
procedure take_effect(p : port_t; i : slot_t);
begin
  assert req[p][i].rank = 0 "request overtook an earlier one of its port to the same line";
  for j : slot_t do
    if j != i & req[p][j].valid & req[p][j].line = req[p][i].line then
      req[p][j].rank := req[p][j].rank - 1;
    end;
  end;
end;

procedure answer(p : port_t; i : slot_t);
begin
  undefine req[p][i];
  req[p][i].valid := false;
end;

procedure perform(p : port_t; i : slot_t; x : way_t);
var l : line_t; bt : beat_t;
begin
  l := req[p][i].line;
  bt := req[p][i].beat;
  take_effect(p, i);
  if req[p][i].write then
    write_beat(l, bt);
    way[x].data[bt].line := l;
    way[x].data[bt].age := NEW;
    way[x].data[bt].poison := false;
    way[x].dirty := true;
  else
    -- A poisoned beat is answered with rsp_err, and anything else must be new.
    if !way[x].data[bt].poison then
      assert way[x].data[bt].line = l "read returned another line's data";
      assert way[x].data[bt].age = NEW "read returned stale or lost data as good";
    end;
  end;
  answer(p, i);
end;

procedure hold(p : port_t; i : slot_t);
var placed : boolean;
begin
  placed := false;
  for h : held_t do
    if !placed & !held[h].valid then
      held[h].valid := true;
      held[h].port := p;
      held[h].slot := i;
      placed := true;
    end;
  end;
  assert placed "held-request queue overflow";
end;

procedure unhold(h : held_t);
begin
  for k : held_t do
    if k >= h & k < HELD-1 then
      held[k] := held[k+1];
    end;
  end;
  undefine held[HELD-1];
  held[HELD-1].valid := false;
end;

procedure free_stage(s : stage_t);
begin
  undefine stage[s];
  stage[s].busy := false;
end;

-- ---------------------------------------------------------------------------
-- Requests
-- ---------------------------------------------------------------------------

-- A miss never allocates on arrival. It is held, and the replay below
-- allocates it, which is the same as an allocation delayed by a busy entry.
function outstanding() : 0..PORTS*SLOTS;
var n : 0..PORTS*SLOTS;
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

ruleset p : port_t; i : slot_t; wr : boolean; l : line_t; bt : req_beat_t do
  rule "accept"
    !drain & !req[p][i].valid & outstanding() < OUTSTANDING
  ==>
  var n : rank_t;
  begin
    n := 0;
    for j : slot_t do
      if req[p][j].valid & req[p][j].line = l then
        n := n + 1;
      end;
    end;
    req[p][i].valid := true;
    req[p][i].write := wr;
    req[p][i].line := l;
    req[p][i].beat := bt;
    req[p][i].rank := n;
    if !pending(l) & resident(l) then
      for x : way_t do
        if way[x].valid & way[x].line = l then
          perform(p, i, x);
        end;
      end;
    else
      hold(p, i);
    end;
  end;
end;

ruleset h : held_t do
  rule "replay hit"
    head_of_line(h) & !missing(held_line(h)) & resident(held_line(h))
  ==>
  var p : port_t; i : slot_t; l : line_t;
  begin
    p := held[h].port;
    i := held[h].slot;
    l := req[p][i].line;
    unhold(h);
    for x : way_t do
      if way[x].valid & way[x].line = l then
        perform(p, i, x);
      end;
    end;
  end;
end;

-- The victim is any way not reserved by another miss, a superset of the
-- pseudo-LRU and hint choice.
ruleset h : held_t; e : entry_t; x : way_t do
  rule "replay miss"
    head_of_line(h) & !missing(held_line(h)) & !resident(held_line(h)) &
    !entry[e].valid & !reserved(x)
  ==>
  begin
    entry[e].valid := true;
    entry[e].phase := M_STAGE;
    entry[e].port := held[h].port;
    entry[e].slot := held[h].slot;
    entry[e].way := x;
    undefine entry[e].stage;
    unhold(h);
  end;
end;

-- ---------------------------------------------------------------------------
-- Miss sequence
-- ---------------------------------------------------------------------------

-- The staging line is taken and the victim invalidated in one step. A
-- dirty victim is copied into the staging line for its write-back.
ruleset e : entry_t; s : stage_t do
  rule "take staging line"
    entry[e].valid & entry[e].phase = M_STAGE & !stage[s].busy
  ==>
  var x : way_t;
  begin
    x := entry[e].way;
    stage[s].busy := true;
    stage[s].owned := true;
    stage[s].owner := e;
    stage[s].wb := WB_IDLE;
    entry[e].stage := s;
    entry[e].phase := M_READ;
    if way[x].valid & way[x].dirty then
      stage[s].wb := WB_ADDR;
      stage[s].wb_line := way[x].line;
      stage[s].wb_beat := 0;
      stage[s].data := way[x].data;
      entry[e].phase := M_WRITEBACK;
      if !MERGE_WITH_FILL & req[entry[e].port][entry[e].slot].write then
        stage[s].data[req[entry[e].port][entry[e].slot].beat].line := req[entry[e].port][entry[e].slot].line;
        stage[s].data[req[entry[e].port][entry[e].slot].beat].age := NEW;
        stage[s].data[req[entry[e].port][entry[e].slot].beat].poison := false;
      end;
    end;
    undefine way[x];
    way[x].valid := false;
  end;
end;

ruleset s : stage_t do
  rule "issue AW"
    stage[s].busy & stage[s].wb = WB_ADDR & !aw.valid & !w_busy
  ==>
  begin
    aw.valid := true;
    aw.id := s;
    aw.line := stage[s].wb_line;
    stage[s].wb := WB_DATA;
    w_busy := true;
    w_owner := s;
  end;

  rule "issue W"
    stage[s].busy & stage[s].wb = WB_DATA & w_busy & w_owner = s & !w.valid
  ==>
  var bt : beat_t;
  begin
    bt := stage[s].wb_beat;
    w.valid := true;
    w.beat := bt;
    w.data := stage[s].data[bt];
    if !POISON_ON_W then
      w.data.poison := false;
    end;
    undefine stage[s].data[bt];
    if bt = BEATS-1 then
      stage[s].wb := WB_RESP;
      undefine stage[s].wb_beat;
      w_busy := false;
      undefine w_owner;
      if stage[s].owned then
        entry[stage[s].owner].phase := M_READ;
      end;
    else
      stage[s].wb_beat := bt + 1;
    end;
  end;
end;

ruleset e : entry_t do
  rule "issue AR"
    entry[e].valid & entry[e].phase = M_READ & !ar.valid &
    (!WAIT_FOR_B | !writeback_open(req[entry[e].port][entry[e].slot].line))
  ==>
  var s : stage_t;
  begin
    s := entry[e].stage;
    ar.valid := true;
    ar.id := s;
    ar.line := req[entry[e].port][entry[e].slot].line;
    entry[e].phase := M_FILL;
    stage[s].fill_beat := 0;
  end;
end;

function r_expected() : boolean;
begin
  return stage[r.id].busy & stage[r.id].owned &
         entry[stage[r.id].owner].phase = M_FILL &
         stage[r.id].fill_beat = r.beat;
end;

rule "R unexpected"
  r.valid & !r_expected()
==>
  error "R beat for a staging line that expects none";
end;

-- The last beat installs the line, and the miss's own request takes effect.
-- A write miss merges its beat into the line and makes it dirty.
rule "receive R"
  r.valid & r_expected()
==>
var s : stage_t; e : entry_t; x : way_t; p : port_t; i : slot_t; l : line_t; bt : beat_t;
begin
  s := r.id;
  e := stage[s].owner;
  stage[s].data[r.beat] := r.data;
  if !POISON_ON_R then
    stage[s].data[r.beat].poison := false;
  end;
  if r.beat = BEATS-1 then
    x := entry[e].way;
    p := entry[e].port;
    i := entry[e].slot;
    l := req[p][i].line;
    way[x].valid := true;
    way[x].line := l;
    way[x].dirty := false;
    way[x].data := stage[s].data;
    perform(p, i, x);
    undefine entry[e];
    entry[e].valid := false;
    if stage[s].wb = WB_IDLE | !HOLD_STAGE_TO_B then
      free_stage(s);
    else
      stage[s].owned := false;
      undefine stage[s].owner;
      undefine stage[s].fill_beat;
      undefine stage[s].data;
    end;
  else
    stage[s].fill_beat := r.beat + 1;
  end;
  undefine r;
  r.valid := false;
end;

rule "B unexpected"
  b.valid & !(stage[b.id].busy & stage[b.id].wb = WB_RESP)
==>
  error "B response for a staging line with no write-back open";
end;

rule "receive B"
  b.valid & stage[b.id].busy & stage[b.id].wb = WB_RESP
==>
var s : stage_t;
begin
  s := b.id;
  stage[s].wb := WB_IDLE;
  undefine stage[s].wb_line;
  if !stage[s].owned then
    free_stage(s);
  end;
  undefine b;
  b.valid := false;
end;

-- An uncorrectable error in a resident beat, seen as poison from then on.
ruleset x : way_t; bt : beat_t do
  rule "upset"
    faults < FAULTS & way[x].valid & !way[x].data[bt].poison
  ==>
  begin
    way[x].data[bt].age := BAD;
    way[x].data[bt].poison := true;
    faults := faults + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- L2
-- ---------------------------------------------------------------------------

rule "AR on a busy ID"
  ar.valid & reading[ar.id].active
==>
  error "AR reuses an ID whose read is still open";
end;

rule "L2 takes AR"
  ar.valid & !reading[ar.id].active
==>
begin
  reading[ar.id].active := true;
  reading[ar.id].line := ar.line;
  reading[ar.id].beat := 0;
  undefine ar;
  ar.valid := false;
end;

-- Beats of different IDs interleave in any order. An error beat comes back
-- poisoned, as RRESP other than OKAY does.
ruleset s : stage_t; bad : boolean do
  rule "L2 sends R"
    reading[s].active & !r.valid & (!bad | faults < FAULTS)
  ==>
  var bt : beat_t;
  begin
    bt := reading[s].beat;
    r.valid := true;
    r.id := s;
    r.beat := bt;
    r.data := mem[reading[s].line][bt];
    if bad then
      r.data.age := BAD;
      r.data.poison := true;
      faults := faults + 1;
    end;
    if bt = BEATS-1 then
      undefine reading[s];
      reading[s].active := false;
    else
      reading[s].beat := bt + 1;
    end;
  end;
end;

rule "AW on a busy ID"
  aw.valid & exists q : queue_t do writing[q].valid & writing[q].id = aw.id end
==>
  error "AW reuses an ID whose write is still open";
end;

rule "L2 takes AW"
  aw.valid & !writing[STAGES-1].valid &
  !exists q : queue_t do writing[q].valid & writing[q].id = aw.id end
==>
var placed : boolean;
begin
  placed := false;
  for q : queue_t do
    if !placed & !writing[q].valid then
      writing[q].valid := true;
      writing[q].id := aw.id;
      writing[q].line := aw.line;
      writing[q].count := 0;
      placed := true;
    end;
  end;
  undefine aw;
  aw.valid := false;
end;

function w_target() : boolean;
begin
  return exists q : queue_t do writing[q].valid & writing[q].count < BEATS end;
end;

rule "W unexpected"
  w.valid & !w_target() & !aw.valid
==>
  error "W beat with no write burst open";
end;

rule "L2 takes W"
  w.valid & w_target()
==>
var done : boolean;
begin
  done := false;
  for q : queue_t do
    if !done & writing[q].valid & writing[q].count < BEATS then
      assert w.beat = writing[q].count "W beats out of order";
      writing[q].data[w.beat] := w.data;
      writing[q].count := writing[q].count + 1;
      done := true;
    end;
  end;
  undefine w;
  w.valid := false;
end;

-- The L2 may commit a complete write at any time, before or after it
-- serves a read of the same line, and answers B when it does.
ruleset q : queue_t do
  rule "L2 commits write, sends B"
    writing[q].valid & writing[q].count = BEATS & !b.valid
  ==>
  begin
    mem[writing[q].line] := writing[q].data;
    b.valid := true;
    b.id := writing[q].id;
    for k : queue_t do
      if k >= q & k < STAGES-1 then
        writing[k] := writing[k+1];
      end;
    end;
    undefine writing[STAGES-1];
    writing[STAGES-1].valid := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "empty cache, L2 holds every line"
begin
  for p : port_t do
    for i : slot_t do
      undefine req[p][i];
      req[p][i].valid := false;
    end;
  end;
  for x : way_t do
    undefine way[x];
    way[x].valid := false;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for s : stage_t do
    undefine stage[s];
    stage[s].busy := false;
    undefine reading[s];
    reading[s].active := false;
  end;
  for h : held_t do
    undefine held[h];
    held[h].valid := false;
  end;
  for q : queue_t do
    undefine writing[q];
    writing[q].valid := false;
  end;
  undefine ar;
  ar.valid := false;
  undefine r;
  r.valid := false;
  undefine aw;
  aw.valid := false;
  undefine w;
  w.valid := false;
  undefine b;
  b.valid := false;
  w_busy := false;
  undefine w_owner;
  for l : line_t do
    for bt : beat_t do
      mem[l][bt].line := l;
      mem[l][bt].age := NEW;
      mem[l][bt].poison := false;
    end;
  end;
  faults := 0;
  drain := false;
end;

-- ---------------------------------------------------------------------------
-- Drain
-- ---------------------------------------------------------------------------

-- Every path of the drain ends, so a state that is left with no rule
-- enabled and work outstanding is reported as a deadlock.
rule "stop requests"
  !drain
==>
begin
  drain := true;
end;

function quiet() : boolean;
begin
  return outstanding() = 0 &
         (forall e : entry_t do !entry[e].valid end) &
         (forall s : stage_t do !stage[s].busy & !reading[s].active end) &
         (forall q : queue_t do !writing[q].valid end) &
         !ar.valid & !r.valid & !aw.valid & !w.valid & !b.valid;
end;

rule "drained"
  drain & quiet()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- What the L2 will hold once every write in flight has landed
function l2_view(l : line_t; bt : beat_t) : datum_t;
var d : datum_t;
begin
  d := mem[l][bt];
  for q : queue_t do
    if writing[q].valid & writing[q].line = l & writing[q].count > bt then
      d := writing[q].data[bt];
    end;
  end;
  if w.valid & w.beat = bt & w.data.line = l then
    d := w.data;
  end;
  for s : stage_t do
    if stage[s].busy &
       (stage[s].wb = WB_ADDR | (stage[s].wb = WB_DATA & stage[s].wb_beat <= bt)) &
       stage[s].wb_line = l then
      d := stage[s].data[bt];
    end;
  end;
  return d;
end;

function l2_current(l : line_t; bt : beat_t) : boolean;
var d : datum_t;
begin
  d := l2_view(l, bt);
  return d.line = l & d.age != OLD;
end;

invariant "one staging line per miss"
  forall e : entry_t do
    entry[e].valid & entry[e].phase != M_STAGE ->
      stage[entry[e].stage].busy & stage[entry[e].stage].owned &
      stage[entry[e].stage].owner = e
  end;

invariant "a line is resident in at most one way"
  forall x : way_t do forall y : way_t do
    x != y & way[x].valid & way[y].valid -> way[x].line != way[y].line
  end end;

invariant "a resident line has no write-back open"
  forall x : way_t do forall s : stage_t do
    way[x].valid & stage[s].busy & stage[s].wb != WB_IDLE -> stage[s].wb_line != way[x].line
  end end;

invariant "a line has at most one write-back open"
  forall s : stage_t do forall t : stage_t do
    s != t & stage[s].busy & stage[t].busy & stage[s].wb != WB_IDLE & stage[t].wb != WB_IDLE ->
      stage[s].wb_line != stage[t].wb_line
  end end;

invariant "the authoritative copy of every beat is current"
  forall l : line_t do forall bt : beat_t do
    forall x : way_t do
      way[x].valid & way[x].line = l ->
        way[x].data[bt].line = l & way[x].data[bt].age != OLD &
        (way[x].dirty | l2_current(l, bt))
    end &
    (!resident(l) -> l2_current(l, bt))
  end end;

invariant "a lost beat is poisoned"
  forall x : way_t do forall bt : beat_t do
    way[x].valid -> (way[x].data[bt].age = BAD) = way[x].data[bt].poison
  end end
  &
  forall l : line_t do forall bt : beat_t do
    (mem[l][bt].age = BAD) = mem[l][bt].poison
  end end;
