-- ============================================================================
-- merge_pipeline.m  Merge unit page pipeline, cycle by cycle
-- ============================================================================

-- One page of two blocks. Words 0 and 1 hold the mantissas of blocks 0 and 1,
-- and words 2 and 3 stand for words 28 and 29 with the exponents of blocks 0
-- and 1. Channel 0 is the receiver that writes the page directly in its row's
-- fire, channel 1 the receiver that merges into it in the column's fire. Each
-- channel has its own lane. The head slot stands for the normaliser and the
-- write stage, and leaves when its mantissa word enters.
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

  -- The hold counts a page whose exponent words wait in the exponent buffer
  -- as listed
  HOLD_SEES_BUFFER : true;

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

  -- exponent buffer: words still to enter, nibbles in word order
  buffer_words : 0 .. BLOCKS;
  buffer_data  : array [Block] of PassId;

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

function OpenElsewhere(c: ChannelId): boolean;
begin
  for other: ChannelId do
    if other != c & channel[other].open then
      return true;
    end;
  end;
  return false;
end;

-- A page is listed while a slot holds its last block or the exponent buffer
-- holds its words. The request register is not separate in the model.
function ListedInSlot(): boolean;
begin
  for n: SlotIndex do
    if n < slot_count & slot[SlotAt(n)].index = BLOCKS - 1 then
      return true;
    end;
  end;
  return false;
end;

function Listed(): boolean;
begin
  return ListedInSlot() | buffer_words > 0;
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
  return slot_count = 0 & fill = 0 & !notice & buffer_words = 0;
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
  for b: Block do
    if !isundefined(buffer_data[b]) & buffer_data[b] = id then
      return true;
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

procedure RetireHead();
var
  c    : ChannelId;
  more : boolean;
begin
  c := slot[slot_head].channel;
  undefine slot[slot_head];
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

procedure EnterExponents(var used: 0 .. 2);
var
  b : Block;
begin
  while used < 2 & buffer_words > 0 do
    b := BLOCKS - buffer_words;
    Append(MERGE_WRITE, ExponentWord(b));
    undefine rob[fill - 1].slot;
    rob[fill - 1].data := buffer_data[b];
    undefine buffer_data[b];
    buffer_words := buffer_words - 1;
    used := used + 1;
  end;
end;

-- A last block leaves only when the buffer can take its exponent words. A
-- word of the pass before can still enter on port 1 in the same cycle.
function MantissaReady(take: boolean): boolean;
begin
  if slot_count = 0 then
    return false;
  end;
  if !slot[slot_head].started then
    return false;
  end;
  return slot[slot_head].index != BLOCKS - 1 | buffer_words = 0
         | (take & buffer_words = 1);
end;

-- Port 0 takes the head slot's mantissa word. When take is set, the buffer's
-- exponent words go on the ports left, and reads in slot order fill the
-- rest. The merge unit enters only when two entries are free.
procedure Enter(free_at_start: 0 .. DEPTH; take: boolean);
var
  used     : 0 .. 2;
  mantissa : boolean;
  last     : boolean;
  c        : ChannelId;
  s        : SlotIndex;
begin
  if free_at_start < 2 then
    return;
  end;
  used := 0;

  -- mantissa word of the head slot
  mantissa := MantissaReady(take);
  last := false;
  if mantissa then
    s := slot_head;
    c := slot[s].channel;
    last := slot[s].index = BLOCKS - 1;
    Append(MERGE_WRITE, slot[s].index);
    undefine rob[fill - 1].slot;
    rob[fill - 1].data := slot[s].pass;
    used := 1;
  end;

  -- exponent words of the pass before
  if take then
    EnterExponents(used);
  end;

  -- exponent words of a last block into the buffer
  if last then
    assert "exponent buffer overwritten" buffer_words = 0;
    for b: Block do
      buffer_data[b] := channel[c].exponent[b];
    end;
    buffer_words := BLOCKS;
  end;
  if mantissa then
    RetireHead();
  end;

  -- reads in slot order
  for n: SlotIndex do
    if n < slot_count then
      s := SlotAt(n);
      while used < 2 & slot[s].entered < slot[s].reads do
        Append(MERGE_READ, ReadWord(s, slot[s].entered));
        undefine rob[fill - 1].data;
        rob[fill - 1].slot := s;
        slot[s].entered := slot[s].entered + 1;
        used := used + 1;
      end;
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
      for k: Block do
        channel[c].exponent[k] := slot[s].old[ExponentWord(k)];
      end;
    end;
  end;

  -- unpack with the old exponent, then replace it
  if slot[s].merged then
    assert "block unpacked with an exponent of another pass"
      slot[s].old[b] = channel[c].exponent[b];
    if b = 0 then
      assert "merge into a page of an earlier capture"
        !stale[slot[s].old[ExponentWord(0)]] | stale[slot[s].pass];
    end;
  end;
  channel[c].exponent[b] := slot[s].pass;

  slot[s].started := true;
end;

-- ----------------------------------------------------------------------------
-- Pick
-- ----------------------------------------------------------------------------

function Held(c: ChannelId): boolean;
var
  head   : QueueEntry;
  listed : boolean;
begin
  head := lane[c].queue[0];
  if head.marker | head.index != 0 then
    return false;
  end;
  listed := HOLD_SEES_BUFFER ? Listed() : ListedInSlot();
  switch HOLD_RULE
  case 0: return false;
  case 1: return listed;
  case 2: return OpenElsewhere(c);
  else    return listed | OpenElsewhere(c);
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
  slot_count := slot_count + 1;

  -- last block: notice, pending-write list, valid bit of a direct page
  if b = BLOCKS - 1 then
    assert "a pass of an earlier capture completes after capture start"
      !stale[channel[c].pass];
    notice := true;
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
    buffer_words := 0;
    undefine buffer_data;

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

ruleset pick: PickLane; send: boolean; take: boolean; event: Event;
        produce0: boolean; produce1: boolean do
  rule "cycle"
    (pick = -1 | Pickable(pick))
    & (!send | notice)
    & (!take | (buffer_words > 0 & fill + 2 <= DEPTH))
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
    Enter(free_at_start, take);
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

    busy := Listed();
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
  !(valid & !channel[0].open & !channel[1].open & slot_count = 0 & buffer_words = 0
    & !BufferHasWrite())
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

cover "block 0 held by the exponent buffer alone"
  buffer_words > 0 & !ListedInSlot()
  & exists c: ChannelId do
    lane[c].fill > 0 & !lane[c].queue[0].marker & Held(c) & !OpenElsewhere(c)
  end;
