-- ============================================================================
-- protocol.m  Lane, bank and feature loader message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and fault selection
-- ----------------------------------------------------------------------------

const
  LANES       : 2;
  WAYS        : 2;
  IDS         : 3;
  ROB_DEPTH   : 2;
  QUEUE_DEPTH : 2;
  MISS_DEPTH  : 2;
  FILL_DEPTH  : 2;

  -- FAULT 0 is the specified protocol, and each other value must fail.
  -- 1 lets the sampler start the next minibatch before the gather engine has
  -- read the last one, 2 also ends a minibatch with responses held, 3 lets a
  -- repeated fill-done arrive after its minibatch ends, and 4 lets the loader
  -- send a fill-done for any slot at any time.
  FAULT       : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Lane       : scalarset(LANES);
  Id         : scalarset(IDS);
  Way        : scalarset(WAYS);
  RobIndex   : 0..ROB_DEPTH-1;
  QueueIndex : 0..QUEUE_DEPTH-1;

  WayState : record
    valid   : boolean;
    tag     : Id;
    pin     : boolean;
    pending : boolean;
  end;

  Lookup : record
    id     : Id;
    member : array[Lane] of boolean;
    ticket : array[Lane] of RobIndex;
  end;

  RobEntry : record
    done    : boolean;
    pending : boolean;
    bypass  : boolean;
    slot    : Way;
  end;

  Response : record
    valid   : boolean;
    id      : Id;
    pending : boolean;
    bypass  : boolean;
    slot    : Way;
  end;

  MissRecord : record
    id            : Id;
    slot          : Way;
    evicted_valid : boolean;
    evicted       : Id;
  end;

  FillDone : record
    slot  : Way;
    extra : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank and minibatch control
  way         : array[Way] of WayState;
  queue       : array[QueueIndex] of Lookup;
  queue_count : 0..QUEUE_DEPTH;
  finished    : array[Lane] of boolean;

  -- reorder buffer
  rob         : array[Lane] of array[RobIndex] of RobEntry;
  rob_count   : array[Lane] of 0..ROB_DEPTH;

  -- sampler and gather engine
  asked       : array[Lane] of array[RobIndex] of Id;
  holding     : array[Lane] of boolean;
  gathered    : array[Lane] of Response;

  -- miss stream, feature loader and feature memory. A memory slot is
  -- undefined from the moment the loader takes its miss record until the
  -- fill completes.
  miss        : array[0..MISS_DEPTH-1] of MissRecord;
  miss_count  : 0..MISS_DEPTH;
  filling     : array[Way] of boolean;
  fill_id     : array[Way] of Id;
  memory      : array[Way] of Id;
  refilled    : array[Way] of boolean;
  fill        : array[0..FILL_DEPTH-1] of FillDone;
  fill_count  : 0..FILL_DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds(s: Way; x: Id): boolean;
begin
  return !isundefined(memory[s]) & memory[s] = x;
end;

function hits(x: Id): boolean;
begin
  return exists w: Way do way[w].valid & way[w].tag = x end;
end;

function missing(s: Way): boolean;
begin
  return exists i: 0..MISS_DEPTH-1 do i < miss_count & miss[i].slot = s end;
end;

function missing_id(s: Way; x: Id): boolean;
begin
  return exists i: 0..MISS_DEPTH-1 do
    i < miss_count & miss[i].slot = s & miss[i].id = x
  end;
end;

function can_send(l: Lane): boolean;
begin
  return !holding[l] & !finished[l] & rob_count[l] < ROB_DEPTH;
end;

procedure open_entry(l: Lane; x: Id; last: boolean);
begin
  asked[l][rob_count[l]] := x;
  undefine rob[l][rob_count[l]];
  rob[l][rob_count[l]].done := false;
  queue[queue_count].member[l] := true;
  queue[queue_count].ticket[l] := rob_count[l];
  rob_count[l] := rob_count[l] + 1;
  if last then
    finished[l] := true;
    holding[l] := true;
  end;
end;

procedure open_lookup(x: Id);
begin
  undefine queue[queue_count];
  queue[queue_count].id := x;
  for m: Lane do
    queue[queue_count].member[m] := false;
  end;
end;

-- Write one result into the reorder entry of every lane merged into lookup
-- q, then retire the lookup.
procedure deliver(q: QueueIndex; e: RobEntry);
begin
  cover "lookup finished ahead of an older one" q > 0;
  for l: Lane do
    if queue[q].member[l] then
      if queue[q].ticket[l] >= rob_count[l] then
        error "result for a reorder entry that is not open";
      end;
      if rob[l][queue[q].ticket[l]].done then
        error "result for a reorder entry already written";
      end;
      rob[l][queue[q].ticket[l]] := e;
    end;
  end;

  for i := 0 to QUEUE_DEPTH - 2 do
    if i >= q & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ----------------------------------------------------------------------------
-- Request lanes and intake
-- ----------------------------------------------------------------------------

ruleset l: Lane; x: Id; last: boolean do
  rule "request"
    can_send(l) & queue_count < QUEUE_DEPTH
  ==>
  begin
    open_lookup(x);
    open_entry(l, x, last);
    queue_count := queue_count + 1;
  end;
end;

-- Two lanes carrying one ID in the same cycle share a single lookup.
ruleset a: Lane; b: Lane; x: Id; last_a: boolean; last_b: boolean do
  rule "merged request"
    a != b & can_send(a) & can_send(b) & queue_count < QUEUE_DEPTH
  ==>
  begin
    open_lookup(x);
    open_entry(a, x, last_a);
    open_entry(b, x, last_b);
    queue_count := queue_count + 1;
    cover "merged lookup" true;
  end;
end;

ruleset l: Lane do
  rule "lane done"
    !holding[l] & !finished[l]
  ==>
  begin
    finished[l] := true;
    holding[l] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

-- The bank may take any queued lookup, which stands for the four banks
-- finishing their lookups in any order.
ruleset q: QueueIndex; w: Way do
  rule "lookup hits"
    q < queue_count & way[w].valid & way[w].tag = queue[q].id
  ==>
  var e: RobEntry;
  begin
    if !way[w].pending & !holds(w, queue[q].id) then
      error "hit reported filled before its fill-done";
    end;
    cover "hit on a pending way" way[w].pending;

    e.done := true;
    e.pending := way[w].pending;
    e.bypass := false;
    e.slot := w;
    way[w].pin := true;
    deliver(q, e);
  end;
end;

-- Any way that is neither pinned nor pending may be chosen, which covers the
-- not-recently-used order of the bank.
ruleset q: QueueIndex; v: Way do
  rule "lookup allocates"
    q < queue_count & miss_count < MISS_DEPTH & !hits(queue[q].id)
    & !way[v].pin & !way[v].pending
  ==>
  var e: RobEntry;
  begin
    undefine miss[miss_count];
    miss[miss_count].id := queue[q].id;
    miss[miss_count].slot := v;
    miss[miss_count].evicted_valid := way[v].valid;
    if way[v].valid then
      miss[miss_count].evicted := way[v].tag;
      cover "valid way evicted" true;
    end;
    miss_count := miss_count + 1;

    way[v].valid := true;
    way[v].tag := queue[q].id;
    way[v].pin := true;
    way[v].pending := true;

    e.done := true;
    e.pending := true;
    e.bypass := false;
    e.slot := v;
    deliver(q, e);
  end;
end;

ruleset q: QueueIndex do
  rule "lookup bypasses"
    q < queue_count & !hits(queue[q].id)
    & forall w: Way do way[w].pin | way[w].pending end
  ==>
  var e: RobEntry;
  begin
    undefine e;
    e.done := true;
    e.pending := false;
    e.bypass := true;
    cover "bypass" true;
    deliver(q, e);
  end;
end;

-- A fill-done for a slot that is not pending is dropped.
rule "fill-done"
  fill_count > 0
==>
begin
  alias s: fill[0].slot do
    if way[s].pending then
      way[s].pending := false;
    else
      cover "fill-done dropped" true;
    end;
  end;

  for i := 0 to FILL_DEPTH - 2 do
    if i + 1 < fill_count then
      fill[i] := fill[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill[fill_count];
end;

rule "minibatch ends"
  forall l: Lane do finished[l] end
  & queue_count = 0
  & (FAULT = 2 | forall l: Lane do rob_count[l] = 0 end)
  & forall w: Way do !way[w].pending end
  & (FAULT = 3 | FAULT = 4
     | forall i: 0..FILL_DEPTH-1 do i >= fill_count | !fill[i].extra end)
==>
begin
  cover "end while the gather engine holds a response"
    exists l: Lane do gathered[l].valid end;

  for w: Way do
    way[w].pin := false;
    way[w].pending := false;
    refilled[w] := false;
  end;
  for l: Lane do
    finished[l] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer and response port
-- ----------------------------------------------------------------------------

ruleset l: Lane do
  rule "response transfers"
    rob_count[l] > 0 & rob[l][0].done & !gathered[l].valid
  ==>
  begin
    alias e: rob[l][0]; x: asked[l][0] do
      if !e.bypass then
        if !(way[e.slot].valid & way[e.slot].tag = x & way[e.slot].pin) then
          error "response names a slot that its ID does not hold pinned";
        end;
      end;

      gathered[l].valid := true;
      gathered[l].id := x;
      gathered[l].pending := e.pending;
      gathered[l].bypass := e.bypass;
      if !e.bypass then
        gathered[l].slot := e.slot;
      end;
    end;

    for i := 0 to ROB_DEPTH - 2 do
      if i + 1 < rob_count[l] then
        rob[l][i] := rob[l][i + 1];
        asked[l][i] := asked[l][i + 1];
      end;
    end;
    rob_count[l] := rob_count[l] - 1;
    undefine rob[l][rob_count[l]];
    undefine asked[l][rob_count[l]];

    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        if queue[i].member[l] then
          if queue[i].ticket[l] = 0 then
            error "reorder head retired before its lookup";
          end;
          queue[i].ticket[l] := queue[i].ticket[l] - 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Gather engine and sampler
-- ----------------------------------------------------------------------------

-- A pending response is read once the slot holds the features of the
-- response's own ID.
ruleset l: Lane do
  rule "gather engine reads"
    gathered[l].valid
    & (gathered[l].bypass | !gathered[l].pending
       | holds(gathered[l].slot, gathered[l].id))
  ==>
  begin
    if !gathered[l].bypass then
      if !holds(gathered[l].slot, gathered[l].id) then
        error "gather engine reads a slot that another ID owns";
      end;
    end;
    undefine gathered[l];
    gathered[l].valid := false;
  end;
end;

rule "sampler starts next minibatch"
  forall l: Lane do holding[l] end
  & (FAULT = 1 | FAULT = 2
     | forall l: Lane do rob_count[l] = 0 & !gathered[l].valid end)
==>
begin
  for l: Lane do
    holding[l] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Feature loader
-- ----------------------------------------------------------------------------

rule "loader takes miss record"
  miss_count > 0
==>
begin
  alias r: miss[0] do
    if filling[r.slot] then
      error "miss record for a slot whose fill is outstanding";
    end;
    if r.evicted_valid then
      if !holds(r.slot, r.evicted) then
        error "evicted ID is not the one in the slot";
      end;
    end;
    filling[r.slot] := true;
    fill_id[r.slot] := r.id;
    undefine memory[r.slot];
  end;

  for i := 0 to MISS_DEPTH - 2 do
    if i + 1 < miss_count then
      miss[i] := miss[i + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
end;

ruleset s: Way do
  rule "loader completes fill"
    filling[s] & fill_count < FILL_DEPTH
  ==>
  begin
    memory[s] := fill_id[s];
    filling[s] := false;
    undefine fill_id[s];
    refilled[s] := true;
    fill[fill_count].slot := s;
    fill[fill_count].extra := false;
    fill_count := fill_count + 1;
  end;
end;

-- The specified loader repeats a fill-done at most once, only for a slot
-- filled in the current minibatch, and the repeat arrives before that
-- minibatch ends.
ruleset s: Way do
  rule "loader repeats fill-done"
    fill_count < FILL_DEPTH & (FAULT = 4 | refilled[s])
  ==>
  begin
    fill[fill_count].slot := s;
    fill[fill_count].extra := true;
    fill_count := fill_count + 1;
    refilled[s] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate
begin
  for w: Way do
    undefine way[w];
    way[w].valid := false;
    way[w].pin := false;
    way[w].pending := false;
    filling[w] := false;
    undefine fill_id[w];
    undefine memory[w];
    refilled[w] := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine rob;
  undefine asked;
  for l: Lane do
    finished[l] := false;
    holding[l] := false;
    rob_count[l] := 0;
    undefine gathered[l];
    gathered[l].valid := false;
  end;
  undefine miss;
  miss_count := 0;
  undefine fill;
  fill_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Ownership, data and order
-- ----------------------------------------------------------------------------

invariant "one ID per slot"
  forall v: Way do forall w: Way do
    (v != w & way[v].valid & way[w].valid) -> way[v].tag != way[w].tag
  end end;

invariant "pin and pending only on valid ways"
  forall w: Way do
    (way[w].pending -> way[w].pin) & (way[w].pin -> way[w].valid)
  end;

invariant "outstanding fill keeps its slot pending"
  forall w: Way do
    (filling[w] | missing(w)) -> (way[w].pending & way[w].valid)
  end;

invariant "gather engine waits only on its own ID"
  forall l: Lane do
    (gathered[l].valid & !gathered[l].bypass) ->
      (holds(gathered[l].slot, gathered[l].id)
       | (gathered[l].pending
          & ((filling[gathered[l].slot]
              & fill_id[gathered[l].slot] = gathered[l].id)
             | missing_id(gathered[l].slot, gathered[l].id))))
  end;
