-- ============================================================================
-- requests.m  Reorder-buffer request ordering
-- ============================================================================

-- Bank 1 holds two addresses, so requests collide on one address and pass
-- on another. Bank 0 holds one, which is enough for the per-bank and
-- one-read-a-cycle rules. Locations 0 to 2 are bank 1 address 0, bank 1
-- address 1 and bank 0 address 0.
const
  BANKS    : 2;
  ADDRS    : 2;
  LOCATIONS: 3;
  DEPTH    : 5;
  TAGS     : 2;
  LATENCY  : 4;

  -- Host read yield rule
  -- 0: yields to any younger merge request of its bank
  -- 1: yields to a younger merge request of another address
  -- 2: yields to a younger merge request of another address that is ready
  YIELD_RULE : 2;

  -- Entry compare ignores an entry that issues in the same cycle
  COMPARE_MASKS_ISSUE : true;

  WRITE_OFFERS : LOCATIONS;
  READ_OFFERS  : LOCATIONS;

type
  Bank      : 0 .. BANKS - 1;
  Addr      : 0 .. ADDRS - 1;
  Location  : 0 .. LOCATIONS - 1;
  Data      : 0 .. 1;
  Tag       : 0 .. TAGS - 1;
  Position  : 0 .. DEPTH - 1;
  Fill      : 0 .. DEPTH;
  Choice    : -1 .. DEPTH - 1;
  Stage     : 1 .. LATENCY;
  Kind      : enum { MERGE_WRITE, MERGE_READ, HOST_READ };
  Offer     : 0 .. WRITE_OFFERS + READ_OFFERS;
  HostOffer : 0 .. READ_OFFERS;

  Entry : record
    kind : Kind;
    bank : Bank;
    addr : Addr;
    data : Data;
    tag  : Tag;
    wait : 0 .. DEPTH;
  end;

  ReadReturn : record
    valid : boolean;
    tag   : Tag;
  end;

  Picks       : array [Bank] of Choice;
  IssuedAddr  : array [Bank] of -1 .. ADDRS - 1;

var
  rob          : array [Position] of Entry;
  fill         : Fill;
  memory       : array [Bank] of array [Addr] of Data;
  merge_return : array [Stage] of ReadReturn;
  host_return  : array [Stage] of ReadReturn;
  merge_busy   : array [Tag] of boolean;
  host_head    : Tag;
  host_count   : 0 .. TAGS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function IsMerge(k: Kind): boolean;
begin
  return k != HOST_READ;
end;

function SameAddress(p: Position; q: Position): boolean;
begin
  return rob[p].bank = rob[q].bank & rob[p].addr = rob[q].addr;
end;

function OlderSameAddress(p: Position): 0 .. DEPTH;
var
  count : 0 .. DEPTH;
begin
  count := 0;
  for q: Position do
    if q < p & SameAddress(p, q) then
      count := count + 1;
    end;
  end;
  return count;
end;

function OldestHostRead(): Choice;
begin
  for p: Position do
    if p < fill & rob[p].kind = HOST_READ then
      return p;
    end;
  end;
  return -1;
end;

function FreeMergeTags(): 0 .. TAGS;
var
  count : 0 .. TAGS;
begin
  count := 0;
  for t: Tag do
    if !merge_busy[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

function FirstFreeMergeTag(): Tag;
begin
  for t: Tag do
    if !merge_busy[t] then
      return t;
    end;
  end;
  error "no free merge tag";
end;

function LocationBank(l: Location): Bank;
begin
  return l = 2 ? 0 : 1;
end;

function LocationAddr(l: Location): Addr;
begin
  return l = 1 ? 1 : 0;
end;

function OfferIsRead(o: Offer): boolean;
begin
  return o > WRITE_OFFERS;
end;

-- ----------------------------------------------------------------------------
-- Issue selection
-- ----------------------------------------------------------------------------

function Yields(p: Position): boolean;
begin
  for q: Position do
    if q > p & q < fill & rob[q].bank = rob[p].bank & IsMerge(rob[q].kind) then
      switch YIELD_RULE
      case 0:
        return true;
      case 1:
        if rob[q].addr != rob[p].addr then
          return true;
        end;
      else
        if rob[q].addr != rob[p].addr & rob[q].wait = 0 then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Eligible(p: Position): boolean;
begin
  if rob[p].wait != 0 then
    return false;
  end;
  if IsMerge(rob[p].kind) then
    return true;
  end;
  return p = OldestHostRead() & !Yields(p);
end;

procedure Select(var pick: Picks);
var
  merge_read : Choice;
  host_read  : Choice;
begin
  -- oldest eligible entry per bank
  for b: Bank do
    pick[b] := -1;
    for p: Position do
      if p < fill & pick[b] = -1 & rob[p].bank = b & Eligible(p) then
        pick[b] := p;
      end;
    end;
  end;

  -- one merge read and one host read in all, oldest wins
  merge_read := -1;
  host_read := -1;
  for p: Position do
    if p < fill then
      if rob[p].kind = MERGE_READ & pick[rob[p].bank] = p & merge_read = -1 then
        merge_read := p;
      end;
      if rob[p].kind = HOST_READ & pick[rob[p].bank] = p & host_read = -1 then
        host_read := p;
      end;
    end;
  end;
  for b: Bank do
    if pick[b] != -1 then
      if rob[pick[b]].kind = MERGE_READ & pick[b] != merge_read then
        pick[b] := -1;
      elsif rob[pick[b]].kind = HOST_READ & pick[b] != host_read then
        pick[b] := -1;
      end;
    end;
  end;
end;

function AnyIssue(): boolean;
var
  pick : Picks;
begin
  Select(pick);
  for b: Bank do
    if pick[b] != -1 then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Read returns
-- ----------------------------------------------------------------------------

procedure DeliverReturns();
begin
  if merge_return[LATENCY].valid then
    assert "merge return for a tag not outstanding"
      merge_busy[merge_return[LATENCY].tag];
    merge_busy[merge_return[LATENCY].tag] := false;
  end;

  if host_return[LATENCY].valid then
    assert "host return with no host read outstanding" host_count > 0;
    assert "host return out of order" host_return[LATENCY].tag = host_head;
    host_head := (host_head + 1) % TAGS;
    host_count := host_count - 1;
  end;

  for s := LATENCY to 2 by -1 do
    merge_return[s] := merge_return[s - 1];
    host_return[s] := host_return[s - 1];
  end;
  merge_return[1].valid := false;
  undefine merge_return[1].tag;
  host_return[1].valid := false;
  undefine host_return[1].tag;
end;

-- ----------------------------------------------------------------------------
-- Bank issue
-- ----------------------------------------------------------------------------

procedure Issue(var issued: array [Position] of boolean; var issued_addr: IssuedAddr);
var
  pick : Picks;
  p    : Position;
begin
  for q: Position do
    issued[q] := false;
  end;
  Select(pick);
  for b: Bank do
    issued_addr[b] := -1;
  end;

  for b: Bank do
    if pick[b] != -1 then
      p := pick[b];
      assert "request passes an older one to the same address" OlderSameAddress(p) = 0;
      issued[p] := true;
      issued_addr[b] := rob[p].addr;
      -- read data is checked at issue, since nothing changes it on the way back
      switch rob[p].kind
      case MERGE_WRITE:
        memory[b][rob[p].addr] := rob[p].data;
      case MERGE_READ:
        assert "merge read data is not the latest older write"
          memory[b][rob[p].addr] = rob[p].data;
        merge_return[1].valid := true;
        merge_return[1].tag := rob[p].tag;
      case HOST_READ:
        assert "host read data is not the latest older write"
          memory[b][rob[p].addr] = rob[p].data;
        host_return[1].valid := true;
        host_return[1].tag := rob[p].tag;
      end;
    end;
  end;

  -- wait counters drop as older same-address entries issue
  for q: Position do
    if q < fill & !issued[q] then
      for r: Position do
        if r < q & issued[r] & SameAddress(q, r) then
          rob[q].wait := rob[q].wait - 1;
        end;
      end;
    end;
  end;
end;

procedure Compact(issued: array [Position] of boolean);
var
  next : array [Position] of Entry;
  n    : Fill;
begin
  n := 0;
  for q: Position do
    undefine next[q];
  end;
  for q: Position do
    if q < fill & !issued[q] then
      next[n] := rob[q];
      n := n + 1;
    end;
  end;
  rob := next;
  fill := n;
end;

-- ----------------------------------------------------------------------------
-- Entry
-- ----------------------------------------------------------------------------

function LatestWrite(b: Bank; a: Addr): Data;
var
  value : Data;
begin
  value := memory[b][a];
  for q: Position do
    if q < fill & rob[q].kind = MERGE_WRITE & rob[q].bank = b & rob[q].addr = a then
      value := rob[q].data;
    end;
  end;
  return value;
end;

procedure Enter(k: Kind; b: Bank; a: Addr; issued_addr: IssuedAddr);
var
  t     : Tag;
  p     : Position;
  value : Data;
begin
  assert "entry into a full buffer" fill < DEPTH;
  value := LatestWrite(b, a);
  p := fill;
  rob[p].kind := k;
  rob[p].bank := b;
  rob[p].addr := a;
  rob[p].wait := OlderSameAddress(p);
  fill := fill + 1;

  -- compare that still sees an entry issuing in this cycle
  if !COMPARE_MASKS_ISSUE & issued_addr[b] = a then
    rob[p].wait := rob[p].wait + 1;
  end;

  -- A write stores the complement of the value its address holds at entry,
  -- so every two versions of an address differ. A read keeps the value it
  -- must return in its data field.
  switch k
  case MERGE_WRITE:
    rob[p].data := 1 - value;
    undefine rob[p].tag;
  case MERGE_READ:
    t := FirstFreeMergeTag();
    rob[p].tag := t;
    rob[p].data := value;
    merge_busy[t] := true;
  case HOST_READ:
    assert "host read with no free tag" host_count < TAGS;
    t := (host_head + host_count) % TAGS;
    rob[p].tag := t;
    rob[p].data := value;
    host_count := host_count + 1;
  end;
end;

procedure EnterOffer(o: Offer; issued_addr: IssuedAddr);
var
  x : 0 .. WRITE_OFFERS + READ_OFFERS;
begin
  if o = 0 then
    return;
  end;
  x := o - 1;
  if x < WRITE_OFFERS then
    Enter(MERGE_WRITE, LocationBank(x), LocationAddr(x), issued_addr);
  else
    x := x - WRITE_OFFERS;
    Enter(MERGE_READ, LocationBank(x), LocationAddr(x), issued_addr);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "empty"
begin
  for p: Position do
    undefine rob[p];
  end;
  fill := 0;
  -- bank 0 address 1 is not used
  for b: Bank do
    for a: Addr do
      if b = 0 & a = 1 then
        undefine memory[b][a];
      else
        memory[b][a] := 0;
      end;
    end;
  end;
  for s: Stage do
    merge_return[s].valid := false;
    undefine merge_return[s].tag;
    host_return[s].valid := false;
    undefine host_return[s].tag;
  end;
  for t: Tag do
    merge_busy[t] := false;
  end;
  host_head := 0;
  host_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Port 0 of the merge unit is the older request, and the host read takes the
-- youngest place. Merge requests are offered only when two entries are free.
ruleset port0: Offer; port1: Offer; host: HostOffer do
  rule "cycle"
    (port1 = 0 | port0 != 0)
    & (port0 = 0 | fill + 2 <= DEPTH)
    & ((OfferIsRead(port0) ? 1 : 0) + (OfferIsRead(port1) ? 1 : 0) <= FreeMergeTags())
    & (host = 0 | (port1 = 0 & host_count < TAGS
                   & fill + (port0 = 0 ? 0 : 1) < DEPTH))
  ==>
  var
    issued      : array [Position] of boolean;
    issued_addr : IssuedAddr;
    x           : 0 .. READ_OFFERS;
  begin
    DeliverReturns();

    Issue(issued, issued_addr);
    Compact(issued);

    EnterOffer(port0, issued_addr);
    EnterOffer(port1, issued_addr);
    if host != 0 then
      x := host - 1;
      Enter(HOST_READ, LocationBank(x), LocationAddr(x), issued_addr);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "wait count equals older same-address entries"
  forall p: Position do
    p >= fill | rob[p].wait = OlderSameAddress(p)
  end;

-- Some entry issues in every cycle that finds the buffer occupied, so with
-- no further requests the buffer drains within DEPTH cycles.
invariant "a request issues in every cycle the buffer is occupied"
  fill = 0 | AnyIssue();

cover "host read of bank 1 address 0 held with a younger merge request of it"
  exists p: Position do
    exists q: Position do
      p < q & q < fill & rob[p].kind = HOST_READ & rob[p].bank = 1 & rob[p].addr = 0
      & IsMerge(rob[q].kind) & SameAddress(p, q)
    end
  end;

cover "host read yields to a younger merge request"
  exists p: Position do
    p < fill & rob[p].kind = HOST_READ & rob[p].wait = 0 & p = OldestHostRead()
    & Yields(p)
  end;

-- A ready host read, a younger host read of another address and a merge
-- request behind that one. Yielding to the merge request here deadlocks.
cover "host read ahead of a younger host read and its same-address merge request"
  exists p: Position do
    exists q: Position do
      exists r: Position do
        p < q & q < r & r < fill & rob[p].kind = HOST_READ & rob[p].wait = 0
        & p = OldestHostRead() & rob[q].kind = HOST_READ & IsMerge(rob[r].kind)
        & SameAddress(q, r) & rob[p].bank = rob[r].bank & !SameAddress(p, r)
      end
    end
  end;
