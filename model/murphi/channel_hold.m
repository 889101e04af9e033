-- ============================================================================
-- channel_hold.m  One channel's two pages in flight in merge
-- ============================================================================

-- One channel writes two pages of two blocks on its own lane, each pass
-- direct or a merge candidate. Words 0 and 1 hold the mantissas, and words 2
-- and 3 stand for words 28 and 29 with one exponent nibble each. Blocks of
-- the other lanes, where they are run, go to a third page whose data is not
-- followed. The pick
-- register, the merge slots, the read sender, the normaliser and the write
-- stage follow merge.sv. A request enters the reorder buffer in the cycle it
-- is sent, so the request register is not a stage of its own.
const
  PAGES    : 2;
  BLOCKS   : 2;
  WORDS    : 4;
  QUEUE    : 1;
  SLOTS    : 3;
  DEPTH    : 4;
  LATENCY  : 4;
  PASSES   : 16;

  -- Blocks of the other lanes share the pick, the slots, the ports and the
  -- exponent buffer with the channel's blocks, one of them at a time
  OTHER_LANES : false;

  -- A merge candidate's block 0 waits at the pick while an older block of
  -- its channel is in
  -- 0: no stage
  -- 1: a merge slot
  -- 2: a merge slot, the normaliser or the write stage
  CHANNEL_HOLD : 2;

  -- pick_hit also holds a candidate's block 0 while the pick register holds
  -- a block of its channel
  PICK_HIT_CHANNEL : true;

  -- The read sender holds block 0's exponent reads while an older block of
  -- its channel is past the sender (send_hazard)
  SEND_GUARD : true;

type
  Block     : 0 .. BLOCKS - 1;
  Word      : 0 .. WORDS - 1;
  Offset    : 0 .. SLOTS - 1;
  Position  : 0 .. DEPTH - 1;
  Stage     : 1 .. LATENCY;
  Reads     : 0 .. 3;
  PageId    : scalarset(PAGES);

  -- Words, exponent nibbles and write requests carry the identity of the
  -- pass that produced them in place of data. Identities are renumbered in
  -- order of first use after every cycle, which merges states that differ
  -- only in the numbering at far less cost than a scalarset.
  PassId    : 0 .. PASSES - 1;
  Number    : -1 .. PASSES - 1;
  Kind      : enum { WRITE, READ };

  -- other is set for a block of another lane, and then page, pass and
  -- candidate are not used
  Entry : record
    other     : boolean;
    marker    : boolean;
    index     : Block;
    page      : PageId;
    candidate : boolean;
  end;

  Taken : record
    other  : boolean;
    index  : Block;
    page   : PageId;
    merged : boolean;
    pass   : PassId;
  end;

  Slot : record
    block : Taken;
    ready : boolean;
  end;

  Held : record
    valid : boolean;
    block : Taken;
  end;

  Request : record
    kind  : Kind;
    other : boolean;
    page  : PageId;
    word  : Word;
    data  : PassId;
    tag   : Offset;
  end;

  ReadReturn : record
    valid : boolean;
    tag   : Offset;
    word  : Word;
    data  : PassId;
  end;

  Load : record
    valid  : boolean;
    nibble : Block;
    data   : PassId;
  end;

  Average : record
    valid : boolean;
    tag   : Offset;
  end;

  -- read sender outputs of one cycle
  Sender : record
    live  : boolean;
    skip  : boolean;
    at    : Offset;
    total : Reads;
    wait  : boolean;
    offer : 0 .. 2;
  end;

var
  -- the channel's lane and the pick
  queue        : array [0 .. QUEUE - 1] of Entry;
  queue_fill   : 0 .. QUEUE;
  gate         : boolean;
  gate_page    : PageId;
  gate_candidate   : boolean;
  head_new     : boolean;
  blocked      : boolean;
  pick_valid   : boolean;
  pick         : Entry;

  -- page state and the channel's exponent register
  open         : boolean;
  open_page    : PageId;
  open_merged  : boolean;
  open_pass    : PassId;
  exponent     : array [Block] of PassId;
  page_valid   : array [PageId] of boolean;

  -- merge slots, oldest first, and the read sender
  slot         : array [Offset] of Slot;
  slot_count   : 0 .. SLOTS;
  sent         : 0 .. SLOTS;
  send_count   : 0 .. 2;

  -- normaliser and write stage
  normalise    : Held;
  write        : Held;

  -- exponent buffer
  buffer_low   : boolean;
  buffer_high  : boolean;
  buffer_other : boolean;
  buffer_page  : PageId;
  buffer_data  : array [Block] of PassId;

  -- reorder buffer, banks and read return
  rob          : array [Position] of Request;
  fill         : 0 .. DEPTH;
  memory       : array [PageId] of array [Word] of PassId;
  returns      : array [Stage] of ReadReturn;
  load         : Load;
  average      : Average;

  -- ghost state: the pass that completed each valid page last
  done         : array [PageId] of PassId;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Last(b: Block): boolean;
begin
  return b = BLOCKS - 1;
end;

function ReadsOf(t: Taken): Reads;
begin
  if !t.merged then
    return 0;
  end;
  return t.index = 0 ? 3 : 1;
end;

-- Block 0 of a merged page reads words 28 and 29 ahead of its mantissa word
function ReadWord(t: Taken; n: Reads): Word;
begin
  if t.index != 0 then
    return t.index;
  end;
  switch n
  case 0: return 2;
  case 1: return 3;
  else    return 0;
  end;
end;

function SameChannel(a: Taken; b: Taken): boolean;
begin
  return a.other = b.other;
end;

-- Blocks of the channel between the pick register and the write stage
function ChannelInStages(other: boolean; slots: boolean; stages: boolean): boolean;
begin
  if slots then
    for k: Offset do
      if k < slot_count & slot[k].block.other = other then
        return true;
      end;
    end;
  end;
  if stages then
    if (normalise.valid & normalise.block.other = other)
       | (write.valid & write.block.other = other) then
      return true;
    end;
  end;
  return false;
end;

function InFlight(): boolean;
begin
  return open | (pick_valid & !pick.other) | ChannelInStages(false, true, true)
         | load.valid;
end;

function TrackedPage(t: Taken; p: PageId): boolean;
begin
  return !t.other & t.page = p;
end;

function Settled(p: PageId): boolean;
begin
  if open & open_page = p then
    return false;
  end;
  for k: Offset do
    if k < slot_count & TrackedPage(slot[k].block, p) then
      return false;
    end;
  end;
  if (normalise.valid & TrackedPage(normalise.block, p))
     | (write.valid & TrackedPage(write.block, p)) then
    return false;
  end;
  if (buffer_low | buffer_high) & !buffer_other & buffer_page = p then
    return false;
  end;
  for n: Position do
    if n < fill & rob[n].kind = WRITE & !rob[n].other & rob[n].page = p then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Pass identities
-- ----------------------------------------------------------------------------

function PassUsed(id: PassId): boolean;
begin
  for p: PageId do
    for w: Word do
      if memory[p][w] = id then
        return true;
      end;
    end;
    if !isundefined(done[p]) & done[p] = id then
      return true;
    end;
  end;
  if open & open_pass = id then
    return true;
  end;
  for b: Block do
    if (!isundefined(exponent[b]) & exponent[b] = id)
       | (!isundefined(buffer_data[b]) & buffer_data[b] = id) then
      return true;
    end;
  end;
  for k: Offset do
    if k < slot_count & !slot[k].block.other & slot[k].block.pass = id then
      return true;
    end;
  end;
  if (normalise.valid & !normalise.block.other & normalise.block.pass = id)
     | (write.valid & !write.block.other & write.block.pass = id) then
    return true;
  end;
  for n: Position do
    if n < fill & rob[n].kind = WRITE & !rob[n].other & rob[n].data = id then
      return true;
    end;
  end;
  for s: Stage do
    if returns[s].valid & !isundefined(returns[s].data) & returns[s].data = id then
      return true;
    end;
  end;
  return load.valid & load.data = id;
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

procedure Visit(var map: array [PassId] of Number; var count: 0 .. PASSES;
                id: PassId);
begin
  if map[id] = -1 then
    map[id] := count;
    count := count + 1;
  end;
end;

procedure Renumber();
var
  map   : array [PassId] of Number;
  count : 0 .. PASSES;
begin
  for id: PassId do
    map[id] := -1;
  end;
  count := 0;

  -- first use, in a fixed order
  for p: PageId do
    for w: Word do
      Visit(map, count, memory[p][w]);
    end;
    if !isundefined(done[p]) then
      Visit(map, count, done[p]);
    end;
  end;
  if open then
    Visit(map, count, open_pass);
  end;
  for b: Block do
    if !isundefined(exponent[b]) then
      Visit(map, count, exponent[b]);
    end;
    if !isundefined(buffer_data[b]) then
      Visit(map, count, buffer_data[b]);
    end;
  end;
  for k: Offset do
    if k < slot_count & !slot[k].block.other then
      Visit(map, count, slot[k].block.pass);
    end;
  end;
  if normalise.valid & !normalise.block.other then
    Visit(map, count, normalise.block.pass);
  end;
  if write.valid & !write.block.other then
    Visit(map, count, write.block.pass);
  end;
  for n: Position do
    if n < fill & rob[n].kind = WRITE & !rob[n].other then
      Visit(map, count, rob[n].data);
    end;
  end;
  for s: Stage do
    if returns[s].valid & !isundefined(returns[s].data) then
      Visit(map, count, returns[s].data);
    end;
  end;
  if load.valid then
    Visit(map, count, load.data);
  end;

  -- rewrite
  for p: PageId do
    for w: Word do
      memory[p][w] := map[memory[p][w]];
    end;
    if !isundefined(done[p]) then
      done[p] := map[done[p]];
    end;
  end;
  if open then
    open_pass := map[open_pass];
  end;
  for b: Block do
    if !isundefined(exponent[b]) then
      exponent[b] := map[exponent[b]];
    end;
    if !isundefined(buffer_data[b]) then
      buffer_data[b] := map[buffer_data[b]];
    end;
  end;
  for k: Offset do
    if k < slot_count & !slot[k].block.other then
      slot[k].block.pass := map[slot[k].block.pass];
    end;
  end;
  if normalise.valid & !normalise.block.other then
    normalise.block.pass := map[normalise.block.pass];
  end;
  if write.valid & !write.block.other then
    write.block.pass := map[write.block.pass];
  end;
  for n: Position do
    if n < fill & rob[n].kind = WRITE & !rob[n].other then
      rob[n].data := map[rob[n].data];
    end;
  end;
  for s: Stage do
    if returns[s].valid & !isundefined(returns[s].data) then
      returns[s].data := map[returns[s].data];
    end;
  end;
  if load.valid then
    load.data := map[load.data];
  end;
end;

-- ----------------------------------------------------------------------------
-- Hold at the pick
-- ----------------------------------------------------------------------------

function BlockTake(): boolean;
begin
  return pick_valid & !pick.marker;
end;

function FirstHead(): boolean;
begin
  return queue_fill > 0 & !queue[0].marker & queue[0].index = 0;
end;

-- The block in the pick register is compared directly
function PickHit(): boolean;
begin
  if !BlockTake() | pick.other then
    return false;
  end;
  return (pick.page = queue[0].page & Last(pick.index))
         | (PICK_HIT_CHANNEL & queue[0].candidate);
end;

function PageHit(): boolean;
var
  p : PageId;
begin
  p := queue[0].page;
  if PickHit() then
    return true;
  end;
  for k: Offset do
    if k < slot_count & TrackedPage(slot[k].block, p) & Last(slot[k].block.index) then
      return true;
    end;
  end;
  if (normalise.valid & TrackedPage(normalise.block, p) & Last(normalise.block.index))
     | (write.valid & TrackedPage(write.block, p) & Last(write.block.index)) then
    return true;
  end;
  return (buffer_low | buffer_high) & !buffer_other & buffer_page = p;
end;

function ChannelHit(): boolean;
begin
  if !queue[0].candidate | CHANNEL_HOLD = 0 then
    return false;
  end;
  return ChannelInStages(false, true, CHANNEL_HOLD = 2);
end;

function Requesting(): boolean;
begin
  if queue_fill = 0 then
    return false;
  end;
  return !(FirstHead() & (blocked | head_new | PickHit()));
end;

-- The pick needs two free slots, one for the block in the pick register
function SlotSpace(): boolean;
begin
  return slot_count <= SLOTS - 2;
end;

-- A block of the other lanes is direct, and it may be a last block of its
-- page. It is taken in any cycle with slot space once the one before has
-- left merge.
function OtherAllowed(): boolean;
begin
  return OTHER_LANES & SlotSpace() & !(pick_valid & pick.other)
         & !ChannelInStages(true, true, true)
         & !((buffer_low | buffer_high) & buffer_other);
end;

-- ----------------------------------------------------------------------------
-- Read sender
-- ----------------------------------------------------------------------------

-- A direct block at the sender is passed in the cycle it is reached, and the
-- slot after it is served in the same cycle
function SendState(): Sender;
var
  r      : Sender;
  t      : Taken;
  hazard : boolean;
begin
  undefine r;
  r.live := sent < slot_count;
  r.skip := false;
  r.wait := false;
  r.offer := 0;
  r.total := 0;
  if !r.live then
    return r;
  end;
  r.skip := !slot[sent].block.merged & sent + 1 < slot_count;
  r.at := r.skip ? sent + 1 : sent;
  t := slot[r.at].block;
  r.total := ReadsOf(t);

  hazard := false;
  for k: Offset do
    if k < sent & SameChannel(slot[k].block, t) then
      hazard := true;
    end;
  end;
  if (normalise.valid & SameChannel(normalise.block, t))
     | (write.valid & SameChannel(write.block, t))
     | (r.skip & SameChannel(slot[sent].block, t)) then
    hazard := true;
  end;
  r.wait := SEND_GUARD & t.merged & t.index = 0 & send_count = 0 & hazard;

  if !r.wait then
    r.offer := r.total - send_count > 2 ? 2 : r.total - send_count;
  end;
  return r;
end;

function ExponentWait(): boolean;
var
  r : Sender;
begin
  r := SendState();
  return r.wait;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer
-- ----------------------------------------------------------------------------

function SameBank(a: Request; b: Request): boolean;
begin
  return a.other = b.other & (a.other | a.page = b.page);
end;

-- Each page has a bank of its own, which issues its oldest ready request.
-- That is the page's oldest entry, so the environment chooses only the bank.
function Issuable(n: Position): boolean;
begin
  if n >= fill then
    return false;
  end;
  for m: Position do
    if m < n & SameBank(rob[m], rob[n]) then
      return false;
    end;
  end;
  return true;
end;

-- Requests of the other lanes go to banks whose contents are not followed
procedure Append(r: Request);
begin
  if r.other then
    return;
  end;
  assert "entry into a full buffer" fill < DEPTH;
  rob[fill] := r;
  fill := fill + 1;
end;

procedure Issue(n: Position);
var
  r : Request;
begin
  r := rob[n];
  for m: Position do
    if m >= n & m + 1 < fill then
      rob[m] := rob[m + 1];
    end;
  end;
  undefine rob[fill - 1];
  fill := fill - 1;

  if r.kind = WRITE & !r.other then
    memory[r.page][r.word] := r.data;
  elsif r.kind = READ then
    returns[1].valid := true;
    returns[1].tag := r.tag;
    returns[1].word := r.word;
    if !r.other then
      returns[1].data := memory[r.page][r.word];
    end;
  end;
end;

function MantissaWrite(t: Taken): Request;
var
  r : Request;
begin
  undefine r;
  r.kind := WRITE;
  r.other := t.other;
  r.word := t.index;
  if !t.other then
    r.page := t.page;
    r.data := t.pass;
  end;
  return r;
end;

function ExponentWrite(low: boolean): Request;
var
  r : Request;
begin
  undefine r;
  r.kind := WRITE;
  r.other := buffer_other;
  r.word := low ? 2 : 3;
  if !buffer_other then
    r.page := buffer_page;
    r.data := buffer_data[low ? 0 : 1];
  end;
  return r;
end;

function ReadRequest(k: Offset; n: Reads): Request;
var
  r : Request;
begin
  undefine r;
  r.kind := READ;
  r.other := slot[k].block.other;
  if !r.other then
    r.page := slot[k].block.page;
  end;
  r.word := ReadWord(slot[k].block, n);
  r.tag := k;
  return r;
end;

-- ----------------------------------------------------------------------------
-- Page state
-- ----------------------------------------------------------------------------

procedure Close();
begin
  open := false;
  undefine open_page;
  undefine open_merged;
  undefine open_pass;
end;

procedure TakeOther(e: Entry);
var
  t : Taken;
begin
  undefine t;
  t.other := true;
  t.index := e.index;
  t.merged := false;
  slot[slot_count].block := t;
  slot[slot_count].ready := true;
  slot_count := slot_count + 1;
end;

procedure Take(e: Entry);
var
  t : Taken;
  p : PageId;
begin
  if e.other then
    TakeOther(e);
    return;
  end;

  if e.marker then
    if open then
      p := open_page;
      page_valid[p] := false;
      undefine done[p];
      Close();
    end;
    return;
  end;

  if e.index = 0 then
    assert "block 0 while the channel's page is open" !open;
    open_pass := NewPass();
    open := true;
    open_page := e.page;
    open_merged := e.candidate & page_valid[e.page];
  end;
  assert "block of a page that is not open" open & open_page = e.page;

  t.other := false;
  t.index := e.index;
  t.page := e.page;
  t.merged := open_merged;
  t.pass := open_pass;
  slot[slot_count].block := t;
  slot[slot_count].ready := !t.merged;
  slot_count := slot_count + 1;

  if Last(e.index) then
    if !t.merged then
      page_valid[e.page] := true;
    end;
    done[e.page] := t.pass;
    Close();
  end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- source is 0 for no pick, 1 for the channel's lane and 2 for another lane
procedure Cycle(source: 0 .. 2; other_last: boolean; issue: 0 .. DEPTH;
                ready: boolean);
var
  send          : Sender;
  request_free  : boolean;
  pending       : boolean;
  write_last    : boolean;
  mantissa_now  : boolean;
  read_first    : boolean;
  exponent_sent : 0 .. 2;
  read_ports    : 0 .. 2;
  reads_sent    : 0 .. 2;
  send_done     : boolean;
  write_leave   : boolean;
  conflict      : boolean;
  advance       : boolean;
  pop           : boolean;
  blocked_next  : boolean;
  new_next      : boolean;
  entered       : array [0 .. 1] of Request;
  entries       : 0 .. 2;
  arrived       : ReadReturn;
  loading       : Load;
  averaging     : Average;
  t             : Taken;
  k             : Offset;
begin
  -- registered compare of the lane's head
  blocked_next := FirstHead() & (PageHit() | ChannelHit());
  new_next := queue_fill = 0 | source = 1;

  -- read sender and entry ports
  send := SendState();
  request_free := ready & DEPTH - fill >= 2;
  pending := buffer_low | buffer_high;
  write_last := write.valid & Last(write.block.index);
  mantissa_now := write.valid
                  & !(write_last & ((buffer_low & buffer_high)
                                    | (pending & send.offer != 0)));
  read_first := mantissa_now & send.offer != 0 & !write_last;
  if mantissa_now then
    exponent_sent := (read_first | !pending) ? 0 : 1;
  else
    exponent_sent := (buffer_low ? 1 : 0) + (buffer_high ? 1 : 0);
  end;
  read_ports := 2 - (mantissa_now ? 1 : 0) - exponent_sent;
  reads_sent := send.offer < read_ports ? send.offer : read_ports;
  if !request_free then
    reads_sent := 0;
  end;
  send_done := send.live & send.total - send_count = reads_sent & !send.wait;
  write_leave := request_free & mantissa_now;

  -- normaliser and slot head
  conflict := normalise.valid & write_last
              & SameChannel(write.block, normalise.block);
  advance := normalise.valid & (!write.valid | write_leave) & !conflict;
  pop := slot_count > 0 & sent > 0 & slot[0].ready
         & (!normalise.valid | advance);

  -- requests of this cycle, port 0 first
  undefine entered;
  entries := 0;
  if request_free then
    if mantissa_now then
      entered[0] := MantissaWrite(write.block);
      entries := 1;
    elsif pending then
      entered[0] := ExponentWrite(buffer_low);
      entries := 1;
    elsif reads_sent >= 1 then
      entered[0] := ReadRequest(send.at, send_count);
      entries := 1;
    end;

    if (mantissa_now & pending & !read_first)
       | (!mantissa_now & buffer_low & buffer_high) then
      entered[entries] := ExponentWrite(mantissa_now & buffer_low);
      entries := entries + 1;
    elsif mantissa_now | pending then
      if reads_sent >= 1 then
        entered[entries] := ReadRequest(send.at, send_count);
        entries := entries + 1;
      end;
    elsif reads_sent = 2 then
      entered[entries] := ReadRequest(send.at, send_count + 1);
      entries := entries + 1;
    end;
  end;

  -- read return: words 28 and 29 load the register in the next cycle, and
  -- the old mantissa word is unpacked now
  arrived := returns[LATENCY];
  loading := load;
  averaging := average;
  undefine load;
  load.valid := false;
  undefine average;
  average.valid := false;
  if arrived.valid then
    k := arrived.tag;
    assert "merge return for a slot not in use" k < slot_count & k <= sent;
    t := slot[k].block;
    if arrived.word >= 2 then
      if !t.other then
        load.valid := true;
        load.nibble := arrived.word - 2;
        load.data := arrived.data;
      end;
    else
      if !t.other then
        assert "block unpacked with an exponent of another pass"
          exponent[t.index] = arrived.data;
      end;
      average.valid := true;
      average.tag := k;
    end;
  end;

  -- bank issue, return pipeline and entry
  for s := LATENCY to 2 by -1 do
    returns[s] := returns[s - 1];
  end;
  undefine returns[1];
  returns[1].valid := false;
  if issue < DEPTH then
    Issue(issue);
  end;
  for e: 0 .. 1 do
    if e < entries then
      Append(entered[e]);
    end;
  end;

  -- exponent buffer takes the register as the last block leaves
  if request_free then
    if write_leave & write_last then
      t := write.block;
      undefine buffer_page;
      undefine buffer_data;
      buffer_other := t.other;
      if !t.other then
        for b: Block do
          assert "final exponent words hold a nibble of another pass"
            exponent[b] = t.pass;
          buffer_data[b] := exponent[b];
        end;
        buffer_page := t.page;
      end;
      buffer_low := true;
      buffer_high := true;
    elsif exponent_sent = 2 then
      buffer_low := false;
      buffer_high := false;
    elsif exponent_sent = 1 & buffer_low then
      buffer_low := false;
    elsif exponent_sent = 1 then
      buffer_high := false;
    end;
    if !buffer_low & !buffer_high then
      undefine buffer_other;
      undefine buffer_page;
      undefine buffer_data;
    end;
  end;

  -- exponent register: the normaliser's nibble wins over a load
  if normalise.valid & !conflict & !normalise.block.other then
    exponent[normalise.block.index] := normalise.block.pass;
  end;
  if loading.valid
     & !(normalise.valid & !conflict & !normalise.block.other
         & normalise.block.index = loading.nibble) then
    exponent[loading.nibble] := loading.data;
  end;
  if averaging.valid then
    slot[averaging.tag].ready := true;
  end;

  -- read sender pointer
  if send_done & send.skip then
    sent := sent + 2;
    send_count := 0;
  elsif send_done | send.skip then
    sent := sent + 1;
    send_count := send_done ? 0 : reads_sent;
  else
    send_count := send_count + reads_sent;
  end;

  -- write stage and normaliser
  if write_leave then
    undefine write;
    write.valid := false;
  end;
  if advance then
    write := normalise;
    undefine normalise;
    normalise.valid := false;
  end;

  -- block in the pick register takes a slot
  if pick_valid then
    Take(pick);
  end;

  -- slot head into the normaliser
  if pop then
    normalise.valid := true;
    normalise.block := slot[0].block;
    for j: Offset do
      if j + 1 < slot_count then
        slot[j] := slot[j + 1];
      end;
    end;
    undefine slot[slot_count - 1];
    slot_count := slot_count - 1;
    sent := sent - 1;
    for j: Position do
      if j < fill & rob[j].kind = READ then
        assert "slot freed with a read outstanding" rob[j].tag != 0;
        rob[j].tag := rob[j].tag - 1;
      end;
    end;
    for s: Stage do
      if returns[s].valid then
        assert "slot freed with a read outstanding" returns[s].tag != 0;
        returns[s].tag := returns[s].tag - 1;
      end;
    end;
    if average.valid then
      assert "slot freed before its average" average.tag != 0;
      average.tag := average.tag - 1;
    end;
  end;

  -- pick
  undefine pick;
  pick_valid := source != 0;
  if source = 1 then
    pick := queue[0];
    for q: 0 .. QUEUE - 1 do
      if q + 1 < queue_fill then
        queue[q] := queue[q + 1];
      end;
    end;
    undefine queue[queue_fill - 1];
    queue_fill := queue_fill - 1;
  elsif source = 2 then
    pick.other := true;
    pick.marker := false;
    pick.index := other_last ? BLOCKS - 1 : 0;
  end;

  blocked := blocked_next;
  head_new := new_next;
  if !InFlight() then
    undefine exponent;
  end;
  Renumber();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- Each page holds an earlier pass of its own, and any of them can be valid
ruleset valid_pages: 0 .. PAGES do
  startstate "pages of earlier passes"
  var
    n : 0 .. PAGES;
  begin
    undefine queue;
    queue_fill := 0;
    gate := false;
    undefine gate_page;
    undefine gate_candidate;
    head_new := true;
    blocked := false;
    pick_valid := false;
    undefine pick;

    open := false;
    undefine open_page;
    undefine open_merged;
    undefine open_pass;
    undefine exponent;

    undefine slot;
    slot_count := 0;
    sent := 0;
    send_count := 0;
    undefine normalise;
    normalise.valid := false;
    undefine write;
    write.valid := false;
    buffer_low := false;
    buffer_high := false;
    undefine buffer_other;
    undefine buffer_page;
    undefine buffer_data;

    undefine rob;
    fill := 0;
    for s: Stage do
      undefine returns[s];
      returns[s].valid := false;
    end;
    undefine load;
    load.valid := false;
    undefine average;
    average.valid := false;

    undefine done;
    n := 0;
    for p: PageId do
      for w: Word do
        memory[p][w] := n;
      end;
      page_valid[p] := n < valid_pages;
      if page_valid[p] then
        done[p] := n;
      end;
      n := n + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- With other lanes, ready is low in any cycle in which their requests fill
-- the reorder buffer
ruleset issue: 0 .. DEPTH; ready: boolean do
  rule "cycle without a pick"
    !(SlotSpace() & Requesting()) & (issue = DEPTH | Issuable(issue))
    & (ready | OTHER_LANES)
  ==>
  begin
    Cycle(0, false, issue, ready);
  end;

  rule "cycle taking the channel's head"
    SlotSpace() & Requesting() & (issue = DEPTH | Issuable(issue))
    & (ready | OTHER_LANES)
  ==>
  begin
    Cycle(1, false, issue, ready);
  end;
end;

ruleset issue: 0 .. DEPTH; ready: boolean; last: boolean do
  rule "cycle taking another lane's block"
    OtherAllowed() & (issue = DEPTH | Issuable(issue))
  ==>
  begin
    Cycle(2, last, issue, ready);
  end;
end;

-- A frame that ends a gate before its first block leaves nothing in merge,
-- so a gate opens with its block 0
ruleset p: PageId; candidate: boolean do
  rule "gate opens with block 0"
    !gate & queue_fill < QUEUE
  ==>
  begin
    queue[queue_fill].other := false;
    queue[queue_fill].marker := false;
    queue[queue_fill].index := 0;
    queue[queue_fill].page := p;
    queue[queue_fill].candidate := candidate;
    queue_fill := queue_fill + 1;
    gate := true;
    gate_page := p;
    gate_candidate := candidate;
  end;
end;

rule "last block completes"
  gate & queue_fill < QUEUE
==>
begin
  queue[queue_fill].other := false;
  queue[queue_fill].marker := false;
  queue[queue_fill].index := BLOCKS - 1;
  queue[queue_fill].page := gate_page;
  queue[queue_fill].candidate := gate_candidate;
  queue_fill := queue_fill + 1;
  gate := false;
  undefine gate_page;
  undefine gate_candidate;
end;

rule "frame ends an open gate"
  gate & queue_fill < QUEUE
==>
begin
  queue[queue_fill].other := false;
  queue[queue_fill].marker := true;
  queue_fill := queue_fill + 1;
  gate := false;
  undefine gate_page;
  undefine gate_candidate;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "block 0's exponent reads never wait at the read sender"
  !ExponentWait();

invariant "a settled valid page holds the pass that completed it"
  forall p: PageId do
    !(page_valid[p] & Settled(p))
    | forall w: Word do memory[p][w] = done[p] end
  end;

cover "candidate block 0 held while the last block of the other page is in a slot"
  FirstHead() & queue[0].candidate & !head_new & blocked
  & exists k: Offset do
    k < slot_count & !slot[k].block.other & Last(slot[k].block.index)
    & slot[k].block.page != queue[0].page
  end;

cover "candidate block 0 held for the normaliser or the write stage only"
  FirstHead() & queue[0].candidate & !head_new & blocked
  & !ChannelInStages(false, true, false) & ChannelInStages(false, false, true);

-- Only blocks of other lanes can keep the previous page's exponent words in
-- the buffer until the reads of block 0 return
cover "register reloaded while the exponent buffer holds the channel's previous page"
  !OTHER_LANES | (load.valid & (buffer_low | buffer_high) & !buffer_other);

cover "another lane's block between two pages of the channel"
  !OTHER_LANES
  | (slot_count = 3 & !slot[0].block.other & slot[1].block.other
     & !slot[2].block.other & slot[0].block.page != slot[2].block.page);
