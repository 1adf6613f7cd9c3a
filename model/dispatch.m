-- Dispatcher pipeline, cycle by cycle

const
  QUEUES: 2;
  SLICES: 2;
  STAGE_ENTRIES: 1;

  -- Capacity and spread stand for 128 and 16 cells
  CAPACITY: 4;
  SPREAD: 2;

  -- 3-bit numbers stand for 32-bit ones
  NUM_LAST: 7;

  -- Cycle in which a new cell that meets a held cell is dropped. With 4, a
  -- held cell placed while the next cell is in cycle 3 shares the half bus
  -- with that cell two cycles later, so 3 is used.
  HOLD_CHECK_CYCLE: 3;

  -- The four-slice run sets this to 0 to stay within five minutes
  CHECK_LIVENESS: 1;

  NO_QUEUE: QUEUES;
  PULL_PATTERNS: 1 << SLICES;

type
  QueueId: 0..QUEUES-1;
  SliceId: 0..SLICES-1;
  Num: 0..NUM_LAST;
  Count: 0..CAPACITY;

  Slot: record
    valid: boolean;
    slice: SliceId;
  end;

  Pending: record
    valid: boolean;
    queue: QueueId;
    number: Num;
  end;

  -- unread counts halves written and not yet read. report is the finished
  -- cell that the dispatcher sees in this cycle, one cycle late.
  Slice: record
    stage: 0..STAGE_ENTRIES;
    unread: 0..2 * CAPACITY;
    first_read: boolean;
    report: boolean;
    count: Count;
  end;

var
  table: array[QueueId] of Num;
  clearing: 0..QUEUES;
  busy3: boolean;
  c4: Pending;
  held: Pending;
  p5: Slot;
  p6: Slot;
  slices: array[SliceId] of Slice;

  -- Observer state
  resets_allowed: boolean;
  table_next: array[QueueId] of Num;
  placed_next: array[QueueId] of Num;

function NextNum(n: Num): Num;
begin
  return (n = NUM_LAST) ? 1 : n + 1;
end;

function MinCount(): Count;
var m: Count;
begin
  m := CAPACITY;
  for s: SliceId do
    if slices[s].count < m then
      m := slices[s].count;
    end;
  end;
  return m;
end;

-- Cells chosen for the slice whose second half is not yet read
function Occupancy(s: SliceId): 0..CAPACITY + 1;
var halves: 0..2 * CAPACITY + 4;
begin
  halves := slices[s].stage + slices[s].unread;
  if p5.valid & p5.slice = s then
    halves := halves + 2;
  end;
  if p6.valid & p6.slice = s then
    halves := halves + 1;
  end;
  if slices[s].first_read then
    halves := halves + 1;
  end;
  assert halves % 2 = 0 "occupancy: a half-cell without its pair";
  return halves / 2;
end;

function MinOccupancy(): 0..CAPACITY + 1;
var m: 0..CAPACITY + 1;
begin
  m := CAPACITY + 1;
  for s: SliceId do
    if Occupancy(s) < m then
      m := Occupancy(s);
    end;
  end;
  return m;
end;

-- Staging entries in use at the end of this cycle and the next two, with a
-- new cell's halves arriving in cycles 5 and 6
function StageRoom(s: SliceId): boolean;
var level: 0..STAGE_ENTRIES + 3;
begin
  level := slices[s].stage;
  if level > 0 then
    level := level - 1;
  end;
  if p5.valid & p5.slice = s then
    level := level + 1;
  end;
  if p6.valid & p6.slice = s then
    level := level + 1;
  end;
  if level > STAGE_ENTRIES then
    return false;
  end;

  if level > 0 then
    level := level - 1;
  end;
  if p5.valid & p5.slice = s then
    level := level + 1;
  end;
  level := level + 1;
  if level > STAGE_ENTRIES then
    return false;
  end;

  if level > 0 then
    level := level - 1;
  end;
  level := level + 1;
  return level <= STAGE_ENTRIES;
end;

function Eligible(s: SliceId; least: Count): boolean;
begin
  return slices[s].count < CAPACITY
    & slices[s].count < least + SPREAD
    & StageRoom(s);
end;

-- Least-occupied eligible slice, ties to the lowest, or SLICES for none
function Choose(least: Count): 0..SLICES;
var best: 0..SLICES;
begin
  best := SLICES;
  for s: SliceId do
    if Eligible(s, least) then
      if best = SLICES then
        best := s;
      elsif slices[s].count < slices[best].count then
        best := s;
      end;
    end;
  end;
  return best;
end;

-- A drain read can be issued in a cycle with no memory write
function CanRead(s: SliceId): boolean;
begin
  return slices[s].stage = 0 & slices[s].unread > 0;
end;

procedure ClearPipeline();
begin
  busy3 := false;
  c4.valid := false;
  undefine c4.queue;
  undefine c4.number;
  held.valid := false;
  undefine held.queue;
  undefine held.number;
  p5.valid := false;
  undefine p5.slice;
  p6.valid := false;
  undefine p6.slice;
  for s: SliceId do
    slices[s].stage := 0;
    slices[s].unread := 0;
    slices[s].first_read := false;
    slices[s].report := false;
    slices[s].count := 0;
  end;
  for q: QueueId do
    placed_next[q] := 0;
  end;
  clearing := QUEUES;
end;

-- One clock cycle. arrive is the queue of a cell in cycle 3, or NO_QUEUE.
-- Bit s of pull lets slice s issue a drain read, standing for its output
-- queue and chS_ready.
procedure Cycle(arrive: 0..QUEUES; pull: 0..PULL_PATTERNS-1);
var accesses: 0..3;
var take: boolean;
var candidate: Pending;
var choice: 0..SLICES;
var placed: 0..SLICES;
var least_count: Count;
var next_p5: Slot;
var next_c4: Pending;
var next_held: Pending;
var cells_in: 0..3;
var cells_out: 0..4;
begin
  accesses := 0;
  cells_in := (arrive != NO_QUEUE ? 1 : 0) + (c4.valid ? 1 : 0) + (held.valid ? 1 : 0);
  cells_out := 0;
  placed := SLICES;
  least_count := MinCount();
  next_p5.valid := false;
  undefine next_p5.slice;
  next_c4.valid := false;
  undefine next_c4.queue;
  undefine next_c4.number;
  next_held := held;
  candidate.valid := false;
  undefine candidate.queue;
  undefine candidate.number;

  -- Clear one table entry
  if clearing > 0 then
    accesses := accesses + 1;
    table[QUEUES - clearing] := 0;
    table_next[QUEUES - clearing] := 0;
  end;

  -- Take the cell and issue the table read (cycle 3)
  if arrive != NO_QUEUE then
    take := clearing = 0;
    cover !take "cell dropped in the clearing pass";
    if HOLD_CHECK_CYCLE = 3 & held.valid & take then
      take := false;
      cover true "cell dropped at cycle 3 behind a held cell";
    end;
    if !take then
      cells_out := cells_out + 1;
    else
      accesses := accesses + 1;
      next_c4.valid := true;
      next_c4.queue := arrive;
      next_c4.number := table[arrive];
    end;
  end;

  -- Stamp and write back, or drop behind a held cell (cycle 4)
  if c4.valid then
    if held.valid then
      assert HOLD_CHECK_CYCLE = 4 "cell reached cycle 4 behind a held cell";
      cells_out := cells_out + 1;
    else
      assert c4.number = table_next[c4.queue] "table: read missed the previous write";
      assert c4.number = placed_next[c4.queue] "numbers: stamp is not the next number of the queue";
      cover c4.number = NUM_LAST "number wrap";
      accesses := accesses + 1;
      table[c4.queue] := NextNum(c4.number);
      table_next[c4.queue] := NextNum(c4.number);
      candidate := c4;
    end;
  end;
  if held.valid then
    candidate := held;
  end;

  assert accesses <= 1 "table: two accesses to the single port in one cycle";

  -- Choose a slice and update its count
  if candidate.valid then
    choice := Choose(least_count);
    if choice = SLICES then
      next_held := candidate;
      cover !held.valid "cell held";
    else
      assert !p5.valid "bus: two halves leave the dispatcher in one cycle";
      assert candidate.number = placed_next[candidate.queue] "numbers: number placed twice or out of turn";
      placed_next[candidate.queue] := NextNum(candidate.number);
      placed := choice;
      next_p5.valid := true;
      next_p5.slice := choice;
      next_held.valid := false;
      undefine next_held.queue;
      undefine next_held.number;
      cover held.valid "held cell placed";
      cover exists s: SliceId do
        slices[s].count < CAPACITY & slices[s].count >= least_count + SPREAD
      end "spread bound passed a slice over";
      cover exists s: SliceId do
        s > choice & slices[s].count = slices[choice].count & Eligible(s, least_count)
      end "tie went to the lower slice";
    end;
  end;

  -- Account for every cell
  if placed != SLICES then
    cells_out := cells_out + 1;
  end;
  cells_out := cells_out + (next_c4.valid ? 1 : 0) + (next_held.valid ? 1 : 0);
  assert cells_in = cells_out "cells: a cell was neither placed nor dropped and counted";

  -- Check spread and capacity at placement
  if placed != SLICES then
    assert slices[placed].count + 1 <= least_count + SPREAD "spread: count above least plus spread";
    assert slices[placed].count = least_count "spread: placed above the least count";
    assert Occupancy(placed) + 1 <= MinOccupancy() + 2 "spread: occupancy above least plus two";
    assert slices[placed].count + 1 <= CAPACITY "capacity: count above capacity";
  end;

  -- Write staging to memory, else drain one half
  for s: SliceId do
    slices[s].count := slices[s].count - (slices[s].report ? 1 : 0);
    slices[s].report := false;
    if slices[s].stage > 0 then
      assert slices[s].unread < 2 * CAPACITY "capacity: memory ring overwritten";
      slices[s].stage := slices[s].stage - 1;
      slices[s].unread := slices[s].unread + 1;
    elsif (pull / (1 << s)) % 2 = 1 then
      slices[s].unread := slices[s].unread - 1;
      slices[s].report := slices[s].first_read;
      slices[s].first_read := !slices[s].first_read;
    end;
    if placed = s then
      slices[s].count := slices[s].count + 1;
    end;
  end;

  -- Put halves into staging (cycles 5 and 6)
  for s: SliceId do
    if p5.valid & p5.slice = s then
      assert slices[s].stage < STAGE_ENTRIES "staging: no entry for a half";
      slices[s].stage := slices[s].stage + 1;
    end;
    if p6.valid & p6.slice = s then
      assert slices[s].stage < STAGE_ENTRIES "staging: no entry for a half";
      slices[s].stage := slices[s].stage + 1;
    end;
  end;

  -- Advance the pipeline
  p6 := p5;
  p5 := next_p5;
  c4 := next_c4;
  held := next_held;
  busy3 := arrive != NO_QUEUE;
  if clearing > 0 then
    clearing := clearing - 1;
  end;
end;

function PullAllowed(pull: 0..PULL_PATTERNS-1): boolean;
begin
  return forall s: SliceId do (pull / (1 << s)) % 2 = 1 -> CanRead(s) end;
end;

ruleset pull: 0..PULL_PATTERNS-1 do
  rule "cycle without a cell"
    PullAllowed(pull)
  ==>
  begin
    Cycle(NO_QUEUE, pull);
  end;
end;

-- The aligner gives at most one cell every two cycles
ruleset queue: QueueId; pull: 0..PULL_PATTERNS-1 do
  rule "cycle with a cell"
    !busy3 & PullAllowed(pull)
  ==>
  begin
    Cycle(queue, pull);
  end;
end;

rule "core reset"
  resets_allowed
==>
begin
  ClearPipeline();
end;

-- Stop further resets, so that the liveness check cannot lean on one
rule "no more resets"
  CHECK_LIVENESS = 1 & resets_allowed
==>
begin
  resets_allowed := false;
end;

startstate "power-up"
begin
  undefine table;
  undefine table_next;
  resets_allowed := true;
  ClearPipeline();
end;

invariant "occupancy: count equals cells held plus late report"
  forall s: SliceId do
    slices[s].count = Occupancy(s) + (slices[s].report ? 1 : 0)
  end;

-- A cell can be placed only while no cell is in cycle 5
invariant "staging always has room"
  !p5.valid -> forall s: SliceId do StageRoom(s) end;

liveness "held cell placed"
  CHECK_LIVENESS = 0 | (!resets_allowed & !held.valid);
