-- ============================================================================
-- merge_pipeline.m  Merge unit page pipeline, cycle by cycle
-- ============================================================================

-- One page of two blocks. Words 0 and 1 hold the mantissas of blocks 0 and 1,
-- and words 2 and 3 stand for words 28 and 29 with the exponents of blocks 0
-- and 1. Channel 0 is the receiver that writes the page directly in its row's
-- fire, channel 1 the receiver that merges into it in the column's fire. Each
-- channel has its own lane.
const
  BLOCKS    : 2;
  WORDS     : 4;
  CHANNELS  : 2;
  QUEUE     : 1;
  SLOTS     : 2;
  DEPTH     : 4;
  LATENCY   : 4;
  PASSES    : 7;

  -- Block 0 of the page is held at the pick
  -- 0: never
  -- 1: while the page is on the pending-write list
  -- 2: while the page is open on another channel
  -- 3: while either holds
  HOLD_RULE : 3;

  -- Capture start flushes the block queues and closes open pages
  CAPTURE_FLUSH : true;

  -- Host port holds a page read while the page is on the pending-write list
  HOST_HOLD : true;

type
  Block     : 0 .. BLOCKS - 1;
  Word      : 0 .. WORDS - 1;
  ChannelId : 0 .. CHANNELS - 1;
  SlotIndex : 0 .. SLOTS - 1;
  Stage     : 1 .. LATENCY;
  Position  : 0 .. DEPTH - 1;

  -- Words, exponent nibbles and write requests carry the identity of the
  -- pass that produced them in place of data. A pass takes a free identity
  -- when merge takes its block 0.
  PassId    : scalarset(PASSES);
  Kind      : enum { MERGE_WRITE, MERGE_READ };

  -- Events: 0 none, 1 fire of the page's row, 2 fire of its column,
  -- 3 other fire, 4 and 5 lane reset, 6 capture start, 7 start of drain
  Event     : 0 .. 7;
  PickLane  : -1 .. CHANNELS - 1;

  QueueEntry : record
    marker : boolean;
    index  : Block;
    stale  : boolean;
  end;

  Lane : record
    queue : array [0 .. QUEUE - 1] of QueueEntry;
    fill  : 0 .. QUEUE;
    held  : boolean;
    hold  : QueueEntry;
    gate  : boolean;
    next  : Block;
  end;

  ChannelState : record
    open     : boolean;
    merged   : boolean;
    pass     : PassId;
    next     : Block;
    exponent : array [Block] of PassId;
  end;

  Slot : record
    channel  : ChannelId;
    index    : Block;
    merged   : boolean;
    pass     : PassId;
    reads    : 0 .. 3;
    entered  : 0 .. 3;
    returned : 0 .. 3;
    old      : array [Word] of PassId;
    started  : boolean;
    writes   : 0 .. 3;
    written  : 0 .. 3;
  end;

  Request : record
    kind : Kind;
    word : Word;
    data : PassId;
    slot : SlotIndex;
  end;

  ReadReturn : record
    valid : boolean;
    slot  : SlotIndex;
    word  : Word;
  end;

var
  -- lanes and the merge unit
  lane        : array [ChannelId] of Lane;
  channel     : array [ChannelId] of ChannelState;
  slot        : array [SlotIndex] of Slot;
  slot_head   : SlotIndex;
  slot_count  : 0 .. SLOTS;
  valid       : boolean;
  notice      : boolean;
  listed      : 0 .. 3;

  -- reorder buffer and bank
  rob         : array [Position] of Request;
  fill        : 0 .. DEPTH;
  memory      : array [Word] of PassId;
  returns     : array [Stage] of ReadReturn;

  -- host port
  busy        : boolean;

  -- ghost state: passes of an earlier capture, the last completed pass, the
  -- pass named by the last notice and whether a read now must see it
  stale       : array [PassId] of boolean;
  last_done   : PassId;
  noticed     : PassId;
  final_read  : boolean;
  quiet       : boolean;
  draining    : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function SlotAt(n: 0 .. SLOTS - 1): SlotIndex;
begin
  return (slot_head + n) % SLOTS;
end;

function ExponentWord(b: Block): Word;
begin
  return BLOCKS + b;
end;

-- Block 0 of a merged page reads both exponent words ahead of its mantissa
-- word. They share the bank, so the data returns in that order.
function ReadWord(s: SlotIndex; n: 0 .. 2): Word;
begin
  if slot[s].reads = 1 then
    return slot[s].index;
  end;
  switch n
  case 0: return ExponentWord(0);
  case 1: return ExponentWord(1);
  else    return slot[s].index;
  end;
end;

function WriteWord(s: SlotIndex; n: 0 .. 2): Word;
begin
  switch n
  case 0: return slot[s].index;
  case 1: return ExponentWord(0);
  else    return ExponentWord(1);
  end;
end;

function OpenElsewhere(c: ChannelId): boolean;
begin
  for other: ChannelId do
    if other != c & channel[other].open then
      return true;
    end;
  end;
  return false;
end;

function BufferHasWrite(): boolean;
begin
  for p: Position do
    if p < fill & rob[p].kind = MERGE_WRITE then
      return true;
    end;
  end;
  return false;
end;

function LatestWrite(w: Word): PassId;
var
  value : PassId;
begin
  value := memory[w];
  for p: Position do
    if p < fill & rob[p].kind = MERGE_WRITE & rob[p].word = w then
      value := rob[p].data;
    end;
  end;
  return value;
end;

function Quiescent(): boolean;
begin
  for c: ChannelId do
    if lane[c].fill != 0 | lane[c].held | lane[c].gate | channel[c].open then
      return false;
    end;
  end;
  for s: Stage do
    if returns[s].valid then
      return false;
    end;
  end;
  return slot_count = 0 & fill = 0 & !notice & listed = 0;
end;

-- ----------------------------------------------------------------------------
-- Pass identities
-- ----------------------------------------------------------------------------

function PassUsed(id: PassId): boolean;
var
  s : SlotIndex;
begin
  for w: Word do
    if memory[w] = id then
      return true;
    end;
  end;
  for p: Position do
    if p < fill & rob[p].kind = MERGE_WRITE & rob[p].data = id then
      return true;
    end;
  end;
  for c: ChannelId do
    if channel[c].open & channel[c].pass = id then
      return true;
    end;
    for b: Block do
      if !isundefined(channel[c].exponent[b]) & channel[c].exponent[b] = id then
        return true;
      end;
    end;
  end;
  for n: SlotIndex do
    if n < slot_count then
      s := SlotAt(n);
      if slot[s].pass = id then
        return true;
      end;
      for w: Word do
        if !isundefined(slot[s].old[w]) & slot[s].old[w] = id then
          return true;
        end;
      end;
    end;
  end;
  if !isundefined(last_done) & last_done = id then
    return true;
  end;
  if !isundefined(noticed) & noticed = id then
    return true;
  end;
  return false;
end;

function NewPass(): PassId;
begin
  for id: PassId do
    if !PassUsed(id) then
      return id;
    end;
  end;
  error "pass identity pool exhausted";
end;

procedure ReleasePasses();
begin
  for id: PassId do
    if !PassUsed(id) then
      stale[id] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read returns
-- ----------------------------------------------------------------------------

procedure DeliverReturns();
var
  s : SlotIndex;
begin
  if returns[LATENCY].valid then
    s := returns[LATENCY].slot;
    assert "merge return for a slot not in use"
      (s - slot_head + SLOTS) % SLOTS < slot_count;
    assert "merge return for a slot with no read outstanding"
      slot[s].returned < slot[s].entered;
    assert "merge return out of order" returns[LATENCY].word = ReadWord(s, slot[s].returned);
    slot[s].returned := slot[s].returned + 1;
  end;

  for n := LATENCY to 2 by -1 do
    returns[n] := returns[n - 1];
  end;
  undefine returns[1];
  returns[1].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Bank issue
-- ----------------------------------------------------------------------------

function Ready(p: Position): boolean;
begin
  for q: Position do
    if q < p & rob[q].word = rob[p].word then
      return false;
    end;
  end;
  return true;
end;

-- Every request here is in one bank, so the oldest ready one issues.
function Candidate(): -1 .. DEPTH - 1;
begin
  for p: Position do
    if p < fill & Ready(p) then
      return p;
    end;
  end;
  return -1;
end;

procedure Issue();
var
  p : -1 .. DEPTH - 1;
  s : SlotIndex;
begin
  p := Candidate();
  if p = -1 then
    return;
  end;

  switch rob[p].kind
  case MERGE_WRITE:
    memory[rob[p].word] := rob[p].data;
  case MERGE_READ:
    -- data is taken at the SRAM read, the tag comes back LATENCY cycles later
    s := rob[p].slot;
    slot[s].old[rob[p].word] := memory[rob[p].word];
    returns[1].valid := true;
    returns[1].slot := s;
    returns[1].word := rob[p].word;
  end;

  for q: Position do
    if q >= p & q + 1 < fill then
      rob[q] := rob[q + 1];
    end;
  end;
  undefine rob[fill - 1];
  fill := fill - 1;
end;

-- ----------------------------------------------------------------------------
-- Entry into the reorder buffer
-- ----------------------------------------------------------------------------

procedure Append(k: Kind; w: Word);
begin
  assert "entry into a full buffer" fill < DEPTH;
  rob[fill].kind := k;
  rob[fill].word := w;
  fill := fill + 1;
end;

-- The write-back of the oldest slot goes ahead of reads, which enter in slot
-- order. The final exponent write takes the page off the pending-write list.
procedure EnterMergeRequest(var used: 0 .. 2);
var
  s : SlotIndex;
  c : ChannelId;
  w : Word;
begin
  -- write-back of the head slot
  if slot_count > 0 then
    s := slot_head;
    if slot[s].started & slot[s].written < slot[s].writes then
      w := WriteWord(s, slot[s].written);
      c := slot[s].channel;
      Append(MERGE_WRITE, w);
      undefine rob[fill - 1].slot;
      if slot[s].written = 0 then
        rob[fill - 1].data := slot[s].pass;
      else
        rob[fill - 1].data := channel[c].exponent[w - BLOCKS];
      end;
      slot[s].written := slot[s].written + 1;
      if slot[s].written = 3 then
        assert "final write of a page not on the pending-write list" listed > 0;
        listed := listed - 1;
      end;
      used := used + 1;
      return;
    end;
  end;

  -- reads in slot order
  for n: SlotIndex do
    if n < slot_count then
      s := SlotAt(n);
      if slot[s].entered < slot[s].reads then
        Append(MERGE_READ, ReadWord(s, slot[s].entered));
        undefine rob[fill - 1].data;
        rob[fill - 1].slot := s;
        slot[s].entered := slot[s].entered + 1;
        used := used + 1;
        return;
      end;
    end;
  end;
end;

procedure RetireHead();
var
  s    : SlotIndex;
  c    : ChannelId;
  more : boolean;
begin
  if slot_count = 0 then
    return;
  end;
  s := slot_head;
  if !slot[s].started | slot[s].written < slot[s].writes then
    return;
  end;
  c := slot[s].channel;
  undefine slot[s];
  slot_head := (slot_head + 1) % SLOTS;
  slot_count := slot_count - 1;

  -- the exponent register is idle once the channel has nothing in flight
  more := channel[c].open;
  for n: SlotIndex do
    if n < slot_count & slot[SlotAt(n)].channel = c then
      more := true;
    end;
  end;
  if !more then
    undefine channel[c].exponent;
  end;
end;

-- The merge unit takes both ports when two entries are free.
procedure Enter(free_at_start: 0 .. DEPTH);
var
  used   : 0 .. 2;
  before : 0 .. 2;
begin
  used := 0;
  if free_at_start >= 2 then
    before := 1;
    while used < 2 & before != used do
      before := used;
      EnterMergeRequest(used);
      RetireHead();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write-back stage
-- ----------------------------------------------------------------------------

procedure WriteBack();
var
  s : SlotIndex;
  c : ChannelId;
  b : Block;
begin
  if slot_count = 0 then
    return;
  end;
  s := slot_head;
  if slot[s].started | slot[s].returned < slot[s].reads then
    return;
  end;
  c := slot[s].channel;
  b := slot[s].index;

  -- exponent register: loaded from the old page or cleared at block 0
  if b = 0 then
    undefine channel[c].exponent;
    if slot[s].merged then
      assert "exponent words of the old page come from different passes"
        slot[s].old[ExponentWord(0)] = slot[s].old[ExponentWord(1)];
      assert "merge into a page of an earlier capture"
        !stale[slot[s].old[ExponentWord(0)]] | stale[slot[s].pass];
      for k: Block do
        channel[c].exponent[k] := slot[s].old[ExponentWord(k)];
      end;
    end;
  end;

  -- unpack with the old exponent, then replace it
  if slot[s].merged then
    assert "block unpacked with an exponent of another pass"
      slot[s].old[b] = channel[c].exponent[b];
  end;
  channel[c].exponent[b] := slot[s].pass;

  slot[s].started := true;
  slot[s].writes := (b = BLOCKS - 1) ? 3 : 1;
  slot[s].written := 0;
end;

-- ----------------------------------------------------------------------------
-- Pick
-- ----------------------------------------------------------------------------

function Held(c: ChannelId): boolean;
var
  head : QueueEntry;
begin
  head := lane[c].queue[0];
  if head.marker | head.index != 0 then
    return false;
  end;
  switch HOLD_RULE
  case 0: return false;
  case 1: return listed > 0;
  case 2: return OpenElsewhere(c);
  else    return listed > 0 | OpenElsewhere(c);
  end;
end;

function Pickable(c: ChannelId): boolean;
begin
  if lane[c].fill = 0 then
    return false;
  end;
  if lane[c].queue[0].marker then
    return true;
  end;
  return slot_count < SLOTS & !Held(c);
end;

procedure Pop(c: ChannelId);
begin
  for q: 0 .. QUEUE - 1 do
    if q + 1 < lane[c].fill then
      lane[c].queue[q] := lane[c].queue[q + 1];
    end;
  end;
  undefine lane[c].queue[lane[c].fill - 1];
  lane[c].fill := lane[c].fill - 1;
end;

procedure Abandon(c: ChannelId);
var
  more : boolean;
begin
  if channel[c].open then
    valid := false;
    channel[c].open := false;
    undefine channel[c].merged;
    undefine channel[c].pass;
    undefine channel[c].next;
  end;
  more := false;
  for n: SlotIndex do
    if n < slot_count & slot[SlotAt(n)].channel = c then
      more := true;
    end;
  end;
  if !more then
    undefine channel[c].exponent;
  end;
end;

procedure Pick(c: ChannelId);
var
  head : QueueEntry;
  s    : SlotIndex;
  b    : Block;
begin
  head := lane[c].queue[0];
  Pop(c);

  if head.marker then
    Abandon(c);
    return;
  end;

  b := head.index;
  if b = 0 then
    assert "block 0 while the channel's page is open" !channel[c].open;
    channel[c].pass := NewPass();
    channel[c].open := true;
    channel[c].merged := c = 1 & valid;
    stale[channel[c].pass] := head.stale;
    channel[c].next := 0;
    final_read := false;
    quiet := false;
  end;
  assert "block of a page that is not open" channel[c].open;
  assert "block out of order" b = channel[c].next;

  s := SlotAt(slot_count);
  undefine slot[s];
  slot[s].channel := c;
  slot[s].index := b;
  slot[s].merged := channel[c].merged;
  slot[s].pass := channel[c].pass;
  slot[s].reads := !channel[c].merged ? 0 : (b = 0 ? 3 : 1);
  slot[s].entered := 0;
  slot[s].returned := 0;
  slot[s].started := false;
  slot[s].writes := 0;
  slot[s].written := 0;
  slot_count := slot_count + 1;

  -- last block: notice, pending-write list, valid bit of a direct page
  if b = BLOCKS - 1 then
    assert "a pass of an earlier capture completes after capture start"
      !stale[channel[c].pass];
    notice := true;
    listed := listed + 1;
    last_done := channel[c].pass;
    quiet := true;
    if !channel[c].merged then
      valid := true;
    end;
    channel[c].open := false;
    undefine channel[c].merged;
    undefine channel[c].pass;
    undefine channel[c].next;
  else
    channel[c].next := b + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

procedure Push(c: ChannelId; e: QueueEntry);
begin
  if lane[c].fill < QUEUE then
    lane[c].queue[lane[c].fill] := e;
    lane[c].fill := lane[c].fill + 1;
  else
    assert "assembly register already holds a block" !lane[c].held;
    lane[c].held := true;
    lane[c].hold := e;
  end;
end;

function CanPush(c: ChannelId): boolean;
begin
  return lane[c].fill < QUEUE | !lane[c].held;
end;

procedure Produce(c: ChannelId);
var
  e : QueueEntry;
begin
  e.marker := false;
  e.index := lane[c].next;
  e.stale := false;
  Push(c, e);
  if lane[c].next = BLOCKS - 1 then
    lane[c].gate := false;
    undefine lane[c].next;
  else
    lane[c].next := lane[c].next + 1;
  end;
end;

-- A non-last block needs a queue entry, since one that finds the queue and
-- the assembly register full would be lost.
function CanProduce(c: ChannelId): boolean;
begin
  if !lane[c].gate | lane[c].held then
    return false;
  end;
  return lane[c].next = BLOCKS - 1 | lane[c].fill < QUEUE;
end;

procedure MarkerOnOpenGate(c: ChannelId);
var
  e : QueueEntry;
begin
  if lane[c].gate then
    e.marker := true;
    undefine e.index;
    e.stale := false;
    Push(c, e);
    lane[c].gate := false;
    undefine lane[c].next;
  end;
end;

procedure MoveHeld(c: ChannelId);
begin
  if lane[c].held & lane[c].fill < QUEUE then
    lane[c].queue[lane[c].fill] := lane[c].hold;
    lane[c].fill := lane[c].fill + 1;
    lane[c].held := false;
    undefine lane[c].hold;
  end;
end;

procedure ClearLane(c: ChannelId);
begin
  undefine lane[c];
  lane[c].fill := 0;
  lane[c].held := false;
  lane[c].gate := false;
end;

procedure Fire(opens: -1 .. CHANNELS - 1);
begin
  for c: ChannelId do
    MarkerOnOpenGate(c);
  end;
  if opens != -1 then
    lane[opens].gate := true;
    lane[opens].next := 0;
  end;
end;

procedure CaptureStart();
begin
  valid := false;
  notice := false;
  final_read := false;
  quiet := false;
  for id: PassId do
    if PassUsed(id) then
      stale[id] := true;
    end;
  end;
  for c: ChannelId do
    if CAPTURE_FLUSH then
      ClearLane(c);
      Abandon(c);
    else
      MarkerOnOpenGate(c);
      for q: 0 .. QUEUE - 1 do
        if q < lane[c].fill then
          lane[c].queue[q].stale := true;
        end;
      end;
      if lane[c].held then
        lane[c].hold.stale := true;
      end;
    end;
  end;
end;

-- A frame needs room for the marker of every open gate. In the design the
-- queues drain long before the next frame, so this only trims the model.
function EventAllowed(e: Event): boolean;
begin
  if draining & e != 0 then
    return false;
  end;
  switch e
  case 1, 2, 3, 6:
    for c: ChannelId do
      if lane[c].gate & !CanPush(c) then
        return false;
      end;
    end;
    return true;
  else
    return true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset first: PassId do
  startstate "page of an earlier capture"
  begin
    for c: ChannelId do
      ClearLane(c);
      undefine channel[c];
      channel[c].open := false;
    end;
    undefine slot;
    slot_head := 0;
    slot_count := 0;
    valid := false;
    notice := false;
    listed := 0;

    undefine rob;
    fill := 0;
    for w: Word do
      memory[w] := first;
    end;
    for n: Stage do
      undefine returns[n];
      returns[n].valid := false;
    end;

    busy := false;

    for id: PassId do
      stale[id] := false;
    end;
    stale[first] := true;
    undefine last_done;
    undefine noticed;
    final_read := false;
    quiet := false;
    draining := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset pick: PickLane; send: boolean; event: Event;
        produce0: boolean; produce1: boolean do
  rule "cycle"
    (pick = -1 | Pickable(pick))
    & (!send | notice)
    & EventAllowed(event)
    & (!produce0 | CanProduce(0))
    & (!produce1 | CanProduce(1))
  ==>
  var
    free_at_start : 0 .. DEPTH;
  begin
    free_at_start := DEPTH - fill;

    DeliverReturns();
    Issue();
    Enter(free_at_start);
    WriteBack();

    -- A notice can leave after the page's next pass has begun, and a read
    -- then returns words of either age.
    if send then
      notice := false;
      noticed := last_done;
      final_read := quiet;
    end;

    if pick != -1 then
      Pick(pick);
    end;

    switch event
    case 1: Fire(0);
    case 2: Fire(1);
    case 3: Fire(-1);
    case 4: ClearLane(0); Abandon(0);
    case 5: ClearLane(1); Abandon(1);
    case 6: CaptureStart();
    case 7: draining := true;
    end;
    if produce0 & CanProduce(0) then
      Produce(0);
    end;
    if produce1 & CanProduce(1) then
      Produce(1);
    end;
    for c: ChannelId do
      MoveHeld(c);
    end;

    busy := listed > 0;
    if !final_read then
      undefine noticed;
    end;
    if !notice then
      undefine last_done;
    end;
    ReleasePasses();
  end;
end;

rule "drain complete"
  draining & Quiescent()
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A page read starts only when the registered list query is clear, and its
-- words enter behind every write that has entered by then.
invariant "a page read after the notice sees the final page"
  !(final_read & (!busy | !HOST_HOLD)) | forall w: Word do LatestWrite(w) = noticed end;

invariant "a valid page holds one pass"
  !(valid & !channel[0].open & !channel[1].open & slot_count = 0 & !BufferHasWrite())
  | forall w: Word do memory[w] = memory[0] end;

liveness "pipeline drains once inputs stop"
  !draining | Quiescent();

cover "merged page completes"
  exists n: SlotIndex do
    n < slot_count & slot[SlotAt(n)].merged & slot[SlotAt(n)].index = BLOCKS - 1
    & slot[SlotAt(n)].started
  end;

cover "host read of the final page may start"
  final_read & !busy;

cover "block 0 held at the pick"
  exists c: ChannelId do
    lane[c].fill > 0 & !lane[c].queue[0].marker & Held(c)
  end;
