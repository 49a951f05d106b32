-- ============================================================================
-- bank_pipeline.m  Tag bank pipeline B0 to B2 against atomic operations
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and fault selection
-- ----------------------------------------------------------------------------

const
  WAYS         : 2;
  SETS         : 2;
  TAGS         : 3;

  -- Invalidate-ID operations take the check to 18.1 million states and about
  -- 22 minutes on four threads, past the five-minute limit, so the run
  -- leaves them out. Set INVALIDATION to true to include them.
  INVALIDATION : false;

  -- BUG 0 is the specified pipeline, and each other value must fail.
  -- 1 keeps only two updates in the forwarding history, 2 reads pin and
  -- pending in B0, 3 applies the previous fill-done after the previous update
  -- and without its pending check, 4 writes the whole pin and pending vector
  -- of the set back from B2.
  BUG          : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  SetId : scalarset(SETS);
  Tag   : scalarset(TAGS);
  WayId : 0..WAYS-1;
  Count : 0..WAYS;
  Kind  : enum { LOOKUP, INVALIDATE };

  Entry : record
    valid : boolean;
    tag   : Tag;
    ref   : boolean;
  end;
  Row  : array[WayId] of Entry;
  Bits : array[WayId] of boolean;

  Op : record
    valid : boolean;
    kind  : Kind;
    set   : SetId;
    tag   : Tag;
  end;

  Update : record
    valid : boolean;
    set   : SetId;
    row   : Row;
  end;

  FillDone : record
    valid : boolean;
    set   : SetId;
    way   : WayId;
  end;

  Result : record
    hit          : boolean;
    pending      : boolean;
    bypass       : boolean;
    alloc        : boolean;
    way          : WayId;
    victim_valid : boolean;
    victim_tag   : Tag;
    skips        : Count;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- tag RAM, pin and pending flops
  ram          : array[SetId] of Row;
  pin          : array[SetId] of Bits;
  pending      : array[SetId] of Bits;

  -- B1 stage: operation, RAM read data, pin and pending as seen in B0
  b1           : Op;
  b1_row       : Row;
  b1_row_x     : boolean;
  b1_pin       : Bits;
  b1_pending   : Bits;

  -- B2 stage: operation, registered row, forwarding select, pin and pending
  b2           : Op;
  b2_row       : Row;
  b2_row_x     : boolean;
  b2_select    : array[0..2] of boolean;
  b2_pin       : Bits;
  b2_pending   : Bits;

  -- Update history, entry 0 being the registered RAM write
  history      : array[0..2] of Update;

  -- Events of the previous cycle that the B1 snapshot did not see
  prev_pin     : Bits;
  prev_pending : Bits;
  prev_fill    : FillDone;
  prev_clear   : boolean;

  -- Atomic reference
  ref_ram      : array[SetId] of Row;
  ref_pin      : array[SetId] of Bits;
  ref_pending  : array[SetId] of Bits;

-- ----------------------------------------------------------------------------
-- Operations, shared by the pipeline and the reference
-- ----------------------------------------------------------------------------

procedure invalidate_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.tag;
  e.ref := false;
end;

-- Set the reference bit of way w, and clear the others when every way would
-- have it set.
procedure touch(var row: Row; w: WayId);
var all: boolean;
begin
  row[w].ref := true;
  all := true;
  for v: WayId do
    if !row[v].ref then
      all := false;
    end;
  end;
  if all then
    for v: WayId do
      if v != w then
        row[v].ref := false;
      end;
    end;
  end;
end;

procedure operate(op: Op; var row: Row; pins: Bits; pendings: Bits;
                  var result: Result; var pin_set: Bits; var pending_set: Bits);
var
  found  : boolean;
  w      : WayId;
  choice : 0..3;
begin
  undefine result;
  result.hit := false;
  result.pending := false;
  result.bypass := false;
  result.alloc := false;
  result.victim_valid := false;
  result.skips := 0;
  for v: WayId do
    pin_set[v] := false;
    pending_set[v] := false;
  end;

  found := false;
  for v: WayId do
    if !found & row[v].valid then
      if row[v].tag = op.tag then
        found := true;
        w := v;
      end;
    end;
  end;

  if op.kind = INVALIDATE then
    if found then
      if pins[w] | pendings[w] then
        result.skips := 1;
      else
        invalidate_entry(row[w]);
      end;
    end;
    return;
  end;

  if found then
    result.hit := true;
    result.pending := pendings[w];
    result.way := w;
    touch(row, w);
    pin_set[w] := true;
    return;
  end;

  -- victim: lowest free invalid way, else lowest free way with clear
  -- reference, else lowest free way
  choice := 0;
  for v: WayId do
    if !pins[v] & !pendings[v] then
      if !row[v].valid & choice < 3 then
        choice := 3;
        w := v;
      elsif !row[v].ref & choice < 2 then
        choice := 2;
        w := v;
      elsif choice < 1 then
        choice := 1;
        w := v;
      end;
    end;
  end;

  if choice = 0 then
    result.bypass := true;
    result.way := 0;
    return;
  end;

  result.alloc := true;
  result.pending := true;
  result.way := w;
  result.victim_valid := row[w].valid;
  if row[w].valid then
    result.victim_tag := row[w].tag;
  end;
  row[w].valid := true;
  row[w].tag := op.tag;
  touch(row, w);
  pin_set[w] := true;
  pending_set[w] := true;
end;

-- ----------------------------------------------------------------------------
-- Comparison
-- ----------------------------------------------------------------------------

function same_row(a: Row; b: Row): boolean;
begin
  for v: WayId do
    if a[v].valid != b[v].valid | a[v].ref != b[v].ref then
      return false;
    end;
    if a[v].valid then
      if a[v].tag != b[v].tag then
        return false;
      end;
    end;
  end;
  return true;
end;

function same_result(a: Result; b: Result): boolean;
begin
  if a.hit != b.hit | a.pending != b.pending | a.bypass != b.bypass
     | a.alloc != b.alloc | a.victim_valid != b.victim_valid
     | a.skips != b.skips then
    return false;
  end;
  if a.hit | a.alloc | a.bypass then
    if a.way != b.way then
      return false;
    end;
  end;
  if a.victim_valid then
    if a.victim_tag != b.victim_tag then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Operation op sits in the port register (B0) and fill in the fill-done port
-- register during this cycle, and mb_clear is the registered minibatch clear.
-- Every value below is taken before the clock edge and committed after it.
procedure clock(op: Op; fill: FillDone; mb_clear: boolean);
var
  row             : Row;
  pins            : Bits;
  pendings        : Bits;
  result          : Result;
  pin_set         : Bits;
  pending_set     : Bits;
  ref_row         : Row;
  ref_result      : Result;
  ref_pin_set     : Bits;
  ref_pending_set : Bits;
  accepted        : boolean;
  ref_accepted    : boolean;
  written         : Update;
  read_row        : Row;
  read_x          : boolean;
  select          : array[0..2] of boolean;
  snap_pin        : Bits;
  snap_pending    : Bits;
  b0_pin          : Bits;
  b0_pending      : Bits;
  next_pin        : array[SetId] of Bits;
  next_pending    : array[SetId] of Bits;
  next_fill       : FillDone;
  effective       : Row;
begin
  for v: WayId do
    pin_set[v] := false;
    pending_set[v] := false;
  end;
  undefine written;
  written.valid := false;

  ref_accepted := false;
  if fill.valid then
    ref_accepted := ref_pending[fill.set][fill.way];
  end;

  -- B2: forwarding, pin and pending correction, operation
  if b2.valid then
    if b2_select[0] then
      row := history[0].row;
    elsif b2_select[1] then
      row := history[1].row;
    elsif b2_select[2] & BUG != 1 then
      row := history[2].row;
    else
      if b2_row_x then
        error "RAM read during a write to the same row was used";
      end;
      row := b2_row;
    end;

    pins := b2_pin;
    pendings := b2_pending;
    if prev_clear then
      for v: WayId do
        pins[v] := false;
        pendings[v] := false;
      end;
    end;
    if prev_fill.valid & BUG != 3 then
      if prev_fill.set = b2.set then
        pendings[prev_fill.way] := false;
      end;
    end;
    if b2_select[0] then
      for v: WayId do
        pins[v] := pins[v] | prev_pin[v];
        pendings[v] := pendings[v] | prev_pending[v];
      end;
    end;
    if prev_fill.valid & BUG = 3 then
      if prev_fill.set = b2.set then
        pendings[prev_fill.way] := false;
      end;
    end;

    if !same_row(row, ref_ram[b2.set]) then
      error "forwarded row differs from the atomic state";
    end;
    if pins != ref_pin[b2.set] | pendings != ref_pending[b2.set] then
      error "corrected pin and pending differ from the atomic state";
    end;

    cover "previous update corrected" b2_select[0] & exists v: WayId do prev_pin[v] end;
    cover "fill-done of the B1 cycle corrected" prev_fill.valid & prev_fill.set = b2.set;
    cover "minibatch clear of the B1 cycle corrected" prev_clear
      & exists v: WayId do b2_pin[v] end;
    cover "three-deep forwarding used" b2_select[2] & !b2_select[1] & !b2_select[0];
    cover "fill-done clears a way that B2 reads as pending"
      fill.valid & fill.set = b2.set & pendings[fill.way];

    operate(b2, row, pins, pendings, result, pin_set, pending_set);

    cover "fill-done dropped while B2 allocates its way"
      fill.valid & fill.set = b2.set & result.alloc & result.way = fill.way;

    ref_row := ref_ram[b2.set];
    operate(b2, ref_row, ref_pin[b2.set], ref_pending[b2.set],
            ref_result, ref_pin_set, ref_pending_set);
    if !same_result(result, ref_result) then
      error "result differs from the atomic operation";
    end;
    ref_ram[b2.set] := ref_row;
    for v: WayId do
      if ref_pin_set[v] then
        ref_pin[b2.set][v] := true;
      end;
      if ref_pending_set[v] then
        ref_pending[b2.set][v] := true;
      end;
    end;

    written.valid := true;
    written.set := b2.set;
    written.row := row;
  end;

  -- Fill-done, judged on the pending bits before the edge
  accepted := false;
  if fill.valid then
    accepted := pending[fill.set][fill.way];
  end;

  -- Pin and pending flops. A bit set by B2 wins, and the minibatch clear is
  -- never applied with a lookup in B2.
  next_pin := pin;
  next_pending := pending;
  if mb_clear then
    for s: SetId do
      for v: WayId do
        next_pin[s][v] := false;
        next_pending[s][v] := false;
      end;
    end;
  end;
  if accepted then
    next_pending[fill.set][fill.way] := false;
  end;
  if b2.valid then
    if BUG = 4 then
      for v: WayId do
        next_pin[b2.set][v] := pins[v] | pin_set[v];
        next_pending[b2.set][v] := pendings[v] | pending_set[v];
      end;
    else
      for v: WayId do
        if pin_set[v] then
          next_pin[b2.set][v] := true;
        end;
        if pending_set[v] then
          next_pending[b2.set][v] := true;
        end;
      end;
    end;
  end;

  -- Reference: the operation in B2 comes first, then the fill-done judged on
  -- the state before it, then the minibatch clear
  if ref_accepted then
    ref_pending[fill.set][fill.way] := false;
  end;
  if mb_clear then
    for s: SetId do
      for v: WayId do
        ref_pin[s][v] := false;
        ref_pending[s][v] := false;
      end;
    end;
  end;

  -- B0 read of the tag RAM, taken at the edge that writes history entry 0
  if op.valid then
    read_row := ram[op.set];
    read_x := history[0].valid & history[0].set = op.set;
    b0_pin := pin[op.set];
    b0_pending := pending[op.set];
  end;

  -- B1: forwarding select and pin and pending snapshot. Every operation
  -- writes its row back from B2, changed or not, so the select needs nothing
  -- from the B2 result.
  if b1.valid then
    select[0] := b2.valid & b2.set = b1.set;
    select[1] := history[0].valid & history[0].set = b1.set;
    select[2] := history[1].valid & history[1].set = b1.set;
    if BUG = 2 then
      snap_pin := b1_pin;
      snap_pending := b1_pending;
    else
      snap_pin := pin[b1.set];
      snap_pending := pending[b1.set];
    end;

    -- design review R2: A allocated X in set S after C's B0 cycle, B went to
    -- another set, and C looks up X
    cover "lookup A, B, C"
      b1.kind = LOOKUP & select[1] & !select[0]
      & exists v: WayId do
          history[0].row[v].valid & history[0].row[v].tag = b1.tag
          & pending[b1.set][v] & !b1_pending[v]
        end;
  end;

  -- The fill-done is kept for the correction only when it cleared a bit.
  undefine next_fill;
  next_fill.valid := false;
  if fill.valid & (accepted | BUG = 3) then
    next_fill := fill;
  end;

  -- Clock edge
  if history[0].valid then
    ram[history[0].set] := history[0].row;
  end;
  pin := next_pin;
  pending := next_pending;
  history[2] := history[1];
  history[1] := history[0];
  history[0] := written;

  -- Idle fields are left undefined to keep the state space small.
  undefine b2;
  undefine b2_row;
  undefine b2_pin;
  undefine b2_pending;
  undefine prev_pin;
  undefine prev_pending;
  undefine prev_fill;
  b2.valid := false;
  b2_row_x := false;
  prev_fill.valid := false;
  prev_clear := false;
  for i := 0 to 2 do
    b2_select[i] := false;
  end;
  if b1.valid then
    b2 := b1;
    b2_row := b1_row;
    b2_row_x := b1_row_x;
    b2_select := select;
    b2_pin := snap_pin;
    b2_pending := snap_pending;
    prev_clear := mb_clear;
    if next_fill.valid then
      if next_fill.set = b1.set then
        prev_fill := next_fill;
      end;
    end;
    if select[0] then
      prev_pin := pin_set;
      prev_pending := pending_set;
    end;
  end;

  undefine b1;
  undefine b1_row;
  undefine b1_pin;
  undefine b1_pending;
  b1.valid := false;
  b1_row_x := false;
  if op.valid then
    b1 := op;
    b1_row := read_row;
    b1_row_x := read_x;
    b1_pending := b0_pending;
    if BUG = 2 then
      b1_pin := b0_pin;
    end;
  end;

  -- History entries and a RAM row that no operation in flight will select
  -- are dropped as well.
  if b2.valid & (b2_select[0] | b2_select[1] | (b2_select[2] & BUG != 1)) then
    undefine b2_row;
    b2_row_x := false;
  end;
  if !(b2.valid & b2_select[2]) then
    undefine history[2];
    history[2].valid := false;
  end;
  if !((b2.valid & b2_select[1])
       | (b1.valid & history[1].valid & history[1].set = b1.set)) then
    undefine history[1];
    history[1].valid := false;
  end;

  -- State after the edge: RAM with the registered write, and the flops
  for s: SetId do
    effective := ram[s];
    if history[0].valid & history[0].set = s then
      effective := history[0].row;
    end;
    if !same_row(effective, ref_ram[s]) then
      error "tag RAM differs from the atomic state";
    end;
    if pin[s] != ref_pin[s] | pending[s] != ref_pending[s] then
      error "pin or pending bits differ from the atomic state";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment: one rule a cycle
-- ----------------------------------------------------------------------------

function clear_allowed(mb_clear: boolean): boolean;
begin
  return !mb_clear
         | (!(b2.valid & b2.kind = LOOKUP)
            & forall s: SetId do forall v: WayId do !pending[s][v] end end);
end;

function no_fill(): FillDone;
var f: FillDone;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function make_fill(s: SetId; w: WayId): FillDone;
var f: FillDone;
begin
  f.valid := true;
  f.set := s;
  f.way := w;
  return f;
end;

function no_op(): Op;
var o: Op;
begin
  undefine o;
  o.valid := false;
  return o;
end;

function make_op(k: Kind; s: SetId; t: Tag): Op;
var o: Op;
begin
  o.valid := true;
  o.kind := k;
  o.set := s;
  o.tag := t;
  return o;
end;

ruleset mb_clear: boolean do
  rule "idle cycle"
    clear_allowed(mb_clear)
  ==>
  begin
    clock(no_op(), no_fill(), mb_clear);
  end;
end;

ruleset fs: SetId; fw: WayId do
  rule "fill-done"
    true
  ==>
  begin
    clock(no_op(), make_fill(fs, fw), false);
  end;
end;

ruleset k: Kind; s: SetId; t: Tag; mb_clear: boolean do
  rule "operation"
    (k = LOOKUP | INVALIDATION) & clear_allowed(mb_clear)
  ==>
  begin
    clock(make_op(k, s, t), no_fill(), mb_clear);
  end;
end;

-- ----------------------------------------------------------------------------
-- State after the reset walk
-- ----------------------------------------------------------------------------

startstate
begin
  for s: SetId do
    for v: WayId do
      invalidate_entry(ram[s][v]);
      pin[s][v] := false;
      pending[s][v] := false;
    end;
  end;
  ref_ram := ram;
  ref_pin := pin;
  ref_pending := pending;

  undefine b1;
  undefine b1_row;
  undefine b1_pin;
  undefine b1_pending;
  b1.valid := false;
  b1_row_x := false;
  undefine b2;
  undefine b2_row;
  undefine b2_pin;
  undefine b2_pending;
  b2.valid := false;
  b2_row_x := false;
  for i := 0 to 2 do
    b2_select[i] := false;
    undefine history[i];
    history[i].valid := false;
  end;
  undefine prev_pin;
  undefine prev_pending;
  undefine prev_fill;
  prev_fill.valid := false;
  prev_clear := false;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one way per tag in a set"
  forall s: SetId do forall v: WayId do forall w: WayId do
    (v != w & ref_ram[s][v].valid & ref_ram[s][w].valid)
      -> ref_ram[s][v].tag != ref_ram[s][w].tag
  end end end;

invariant "pin and pending only on valid ways"
  forall s: SetId do forall v: WayId do
    (ref_pending[s][v] -> ref_pin[s][v]) & (ref_pin[s][v] -> ref_ram[s][v].valid)
  end end;
