-- Cell order across the channels

const
  QUEUES: 2;
  SLICES: 2;
  SLICE_DEPTH: 2;
  HOLD_DEPTH: 2;

  -- 3-bit numbers stand for 32-bit ones. Seven live numbers cover the six
  -- cells of one queue that can be unreleased at once, so numbers never alias.
  SEQ_LAST: 7;

  EPOCHS: 4;
  MAX_RESETS: 2;

  -- Restart a queue on a new epoch (1), or on number 0 alone (0)
  USE_EPOCH: 1;

  LIVE_MAX: SLICES * SLICE_DEPTH + HOLD_DEPTH;

type
  QueueId: 0..QUEUES-1;
  SliceId: 0..SLICES-1;
  SliceIndex: 0..SLICE_DEPTH-1;
  HoldIndex: 0..HOLD_DEPTH-1;
  Seq: 0..SEQ_LAST;
  Epoch: 0..EPOCHS-1;
  Rank: 0..LIVE_MAX-1;

  -- Fields after seq are observer state, not hardware. rank is the cell's
  -- place in stamping order among the live cells of its queue.
  Cell: record
    queue: QueueId;
    epoch: Epoch;
    seq: Seq;
    stamped: Seq;
    rank: Rank;
    overtaken: boolean;
  end;

  Slice: record
    count: 0..SLICE_DEPTH;
    cells: array[SliceIndex] of Cell;
  end;

  Expect: record
    epoch: Epoch;
    seq: Seq;
  end;

var
  table: array[QueueId] of Seq;
  epoch: Epoch;
  resets: 0..MAX_RESETS;
  slices: array[SliceId] of Slice;
  hold_count: 0..HOLD_DEPTH;
  hold: array[HoldIndex] of Cell;
  expect: array[QueueId] of Expect;
  live: array[QueueId] of 0..LIVE_MAX;

function NextSeq(n: Seq): Seq;
begin
  return (n = SEQ_LAST) ? 1 : n + 1;
end;

-- Distance from the expected number forward to n, within one epoch
function Ahead(x: Seq; n: Seq): 0..SEQ_LAST;
begin
  if x = 0 then
    return n;
  end;
  return (n + SEQ_LAST - x) % SEQ_LAST;
end;

-- Drop a cell from the observer's stamping order
procedure Forget(q: QueueId; r: Rank);
begin
  for s: SliceId do
    for i: SliceIndex do
      if i < slices[s].count then
        if slices[s].cells[i].queue = q & slices[s].cells[i].rank > r then
          slices[s].cells[i].rank := slices[s].cells[i].rank - 1;
        end;
      end;
    end;
  end;
  for i: HoldIndex do
    if i < hold_count then
      if hold[i].queue = q & hold[i].rank > r then
        hold[i].rank := hold[i].rank - 1;
      end;
    end;
  end;
  live[q] := live[q] - 1;
end;

-- Mark every older live cell of the queue as overtaken
procedure Overtake(q: QueueId; r: Rank);
begin
  for s: SliceId do
    for i: SliceIndex do
      if i < slices[s].count then
        if slices[s].cells[i].queue = q & slices[s].cells[i].rank < r then
          slices[s].cells[i].overtaken := true;
        end;
      end;
    end;
  end;
  for i: HoldIndex do
    if i < hold_count then
      if hold[i].queue = q & hold[i].rank < r then
        hold[i].overtaken := true;
      end;
    end;
  end;
end;

procedure Release(c: Cell);
begin
  assert c.seq = c.stamped "data: released number differs from the stamp";
  assert !c.overtaken "order: a later cell of the queue was released first";
  cover c.seq = SEQ_LAST "number wrap";
  Overtake(c.queue, c.rank);
  Forget(c.queue, c.rank);
  expect[c.queue].seq := NextSeq(c.seq);
end;

procedure RemoveHeld(i: HoldIndex);
begin
  for j: HoldIndex do
    if j >= i & j + 1 < hold_count then
      hold[j] := hold[j + 1];
    end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

procedure PopSlice(s: SliceId);
begin
  for i: SliceIndex do
    if i + 1 < slices[s].count then
      slices[s].cells[i] := slices[s].cells[i + 1];
    end;
  end;
  slices[s].count := slices[s].count - 1;
  undefine slices[s].cells[slices[s].count];
end;

-- Discard held cells of the queue from an older epoch
procedure DiscardHeld(q: QueueId);
var i: 0..HOLD_DEPTH;
begin
  i := 0;
  while i < hold_count do
    if hold[i].queue = q then
      cover true "held cell of an older epoch discarded";
      Forget(q, hold[i].rank);
      RemoveHeld(i);
    else
      i := i + 1;
    end;
  end;
end;

function HeldOf(q: QueueId): 0..HOLD_DEPTH;
var n: 0..HOLD_DEPTH;
begin
  n := 0;
  for i: HoldIndex do
    if i < hold_count then
      if hold[i].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function InSlices(q: QueueId): 0..SLICES * SLICE_DEPTH;
var n: 0..SLICES * SLICE_DEPTH;
begin
  n := 0;
  for s: SliceId do
    for i: SliceIndex do
      if i < slices[s].count then
        if slices[s].cells[i].queue = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Whether the read side can take the cell at a channel port now
function CanTake(c: Cell): boolean;
var x: Seq;
var free: 0..HOLD_DEPTH;
begin
  x := expect[c.queue].seq;
  free := HOLD_DEPTH - hold_count;
  if USE_EPOCH = 1 then
    if c.epoch != expect[c.queue].epoch then
      x := 0;
      free := free + HeldOf(c.queue);
    end;
  else
    if c.seq = 0 then
      x := 0;
    end;
  end;
  return c.seq = x | free > 0;
end;

ruleset q: QueueId; s: SliceId do
  rule "stamp"
    slices[s].count < SLICE_DEPTH
  ==>
  var c: Cell;
  begin
    c.queue := q;
    c.epoch := epoch;
    c.seq := table[q];
    c.stamped := table[q];
    c.rank := live[q];
    c.overtaken := false;
    live[q] := live[q] + 1;
    table[q] := NextSeq(table[q]);
    slices[s].cells[slices[s].count] := c;
    slices[s].count := slices[s].count + 1;
  end;
end;

-- The channel takes the head cell whenever its ready is high, which is any
-- step. The read side refuses a cell that it can neither release nor hold.
ruleset s: SliceId do
  rule "channel transfer"
    slices[s].count > 0 & CanTake(slices[s].cells[0])
  ==>
  var c: Cell;
  var q: QueueId;
  var d: 0..SEQ_LAST;
  begin
    q := slices[s].cells[0].queue;

    -- Restart the expectation
    if USE_EPOCH = 1 then
      if slices[s].cells[0].epoch != expect[q].epoch then
        DiscardHeld(q);
        expect[q].epoch := slices[s].cells[0].epoch;
        expect[q].seq := 0;
      end;
    else
      if slices[s].cells[0].seq = 0 then
        expect[q].seq := 0;
      end;
    end;

    c := slices[s].cells[0];
    PopSlice(s);

    if c.seq = expect[q].seq then
      Release(c);
    else
      -- Reject numbers that were already released in this epoch
      if expect[q].seq != 0 & c.seq = 0 then
        error "unexpected number 0 inside an epoch";
      end;
      d := Ahead(expect[q].seq, c.seq);
      if d >= LIVE_MAX then
        error "unexpected number behind the expectation";
      end;
      for i: HoldIndex do
        if i < hold_count then
          if hold[i].queue = q & hold[i].epoch = c.epoch & hold[i].seq = c.seq then
            error "unexpected duplicate of a held cell";
          end;
        end;
      end;
      hold[hold_count] := c;
      hold_count := hold_count + 1;
    end;
  end;
end;

ruleset i: HoldIndex do
  rule "release held"
    i < hold_count
    & hold[i].epoch = expect[hold[i].queue].epoch
    & hold[i].seq = expect[hold[i].queue].seq
  ==>
  var c: Cell;
  begin
    c := hold[i];
    RemoveHeld(i);
    Release(c);
  end;
end;

rule "core reset"
  resets < MAX_RESETS
==>
begin
  for s: SliceId do
    while slices[s].count > 0 do
      cover true "cell lost in a core reset";
      Forget(slices[s].cells[0].queue, slices[s].cells[0].rank);
      PopSlice(s);
    end;
  end;
  for q: QueueId do
    table[q] := 0;
  end;
  epoch := (epoch + 1) % EPOCHS;
  resets := resets + 1;
end;

-- Stop further resets, so that the liveness check cannot lean on one
rule "no more resets"
  resets < MAX_RESETS
==>
begin
  resets := MAX_RESETS;
end;

startstate "power-up"
begin
  for q: QueueId do
    table[q] := 0;
    expect[q].epoch := 0;
    expect[q].seq := 0;
    live[q] := 0;
  end;
  epoch := 0;
  resets := 0;
  for s: SliceId do
    slices[s].count := 0;
    undefine slices[s].cells;
  end;
  hold_count := 0;
  undefine hold;
end;

-- Each live cell holds its own place in its queue's order
invariant "ownership"
  forall q: QueueId do
    forall r: Rank do
      r < live[q] ->
        (exists s: SliceId do exists i: SliceIndex do
           i < slices[s].count & slices[s].cells[i].queue = q & slices[s].cells[i].rank = r
         end end
         | exists i: HoldIndex do
             i < hold_count & hold[i].queue = q & hold[i].rank = r
           end)
    end
  end;

invariant "live count"
  forall q: QueueId do
    live[q] = HeldOf(q) + InSlices(q)
  end;

-- From every state the slices and the read side can empty
liveness "read side drains"
  resets = MAX_RESETS
  & (forall s: SliceId do slices[s].count = 0 end)
  & hold_count = 0;

cover "channel refused by the read side"
  exists s: SliceId do
    slices[s].count > 0 & !CanTake(slices[s].cells[0])
  end;
