-- ============================================================================
-- lane_queue.m  One lane's shared block queue, cycle by cycle
-- ============================================================================

-- Merge is reduced to what the queue sees of it. Whether a page is on the
-- pending-write list or open on another lane is chosen freely, and a page
-- with a pass open on another channel of this lane is always held.
const
  CHANNELS : 3;
  ENTRIES  : 4;
  PAGES    : 2;

  -- Cycles in a row that the lane may stall while a head of another channel
  -- may be shown and is free, and no page is newly held
  BOUND    : 6;

  -- A block 0 is not shown while an older block 0 of its page is
  -- 0: the shown entry or a head among the other entries
  -- 1: anywhere in the queue
  SAME_PAGE_RULE : 1;

  -- The marks are cleared when
  -- 0: no entry belongs to an unmarked channel
  -- 1: no unmarked entry other than the shown one may be shown
  MARK_CLEAR_RULE : 1;

  -- Merge counts a head of another channel as new, so it is compared first
  SWITCH_IS_NEW : true;

  -- After a hold the next entry is shown only if it is of another channel
  SWITCH_OTHER_CHANNEL : true;

type
  ChannelId : scalarset(CHANNELS);
  Slot      : scalarset(ENTRIES);
  PageId    : 0 .. PAGES - 1;
  Rank      : 0 .. ENTRIES - 1;
  Busy      : 0 .. (1 << PAGES) - 1;

  -- A marker has no page, since only merge's open page of its channel
  -- matters
  Entry : record
    channel : ChannelId;
    page    : PageId;
    first   : boolean;
    last    : boolean;
    marker  : boolean;
  end;

var
  -- block queue
  entry          : array [Slot] of Entry;
  held           : array [Slot] of boolean;
  older          : array [Slot] of array [Slot] of boolean;
  shown_valid    : boolean;
  shown_slot     : Slot;
  mark           : array [ChannelId] of boolean;

  -- merge side of the hold
  head_new_q     : boolean;
  head_channel_q : ChannelId;
  page_blocked_q : boolean;
  pick_valid     : boolean;
  pick           : Entry;
  open           : array [ChannelId] of boolean;
  open_page      : array [ChannelId] of PageId;

  -- pages held by the pending-write list or by another lane
  busy           : array [PageId] of boolean;

  -- channels with a two-block pass whose block 1 is still to come
  producing      : array [ChannelId] of boolean;
  producing_page : array [ChannelId] of PageId;

  -- ghost arrival order, compare flag and stall count
  rank           : array [Slot] of Rank;
  count          : 0 .. ENTRIES;
  compared       : boolean;
  wait           : 0 .. BOUND;

-- ----------------------------------------------------------------------------
-- Arrival order
-- ----------------------------------------------------------------------------

function ArrivedBefore(j: Slot; i: Slot): boolean;
begin
  return held[j] & held[i] & rank[j] < rank[i];
end;

function TrueHead(i: Slot): boolean;
begin
  if !held[i] then
    return false;
  end;
  for j: Slot do
    if ArrivedBefore(j, i) & entry[j].channel = entry[i].channel then
      return false;
    end;
  end;
  return true;
end;

function EarlierPassQueued(i: Slot): boolean;
begin
  if !entry[i].first then
    return false;
  end;
  for j: Slot do
    if ArrivedBefore(j, i) & entry[j].first & entry[j].page = entry[i].page then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Merge's hold
-- ----------------------------------------------------------------------------

function OpenElsewhere(p: PageId; c: ChannelId): boolean;
begin
  for other: ChannelId do
    if other != c & open[other] & open_page[other] = p then
      return true;
    end;
  end;
  return false;
end;

-- The block in the pick register is compared directly
function PickHit(e: Entry): boolean;
begin
  return pick_valid & !pick.marker & pick.page = e.page
         & (pick.last | (pick.first & pick.channel != e.channel));
end;

function Forced(e: Entry): boolean;
begin
  return e.first & (PickHit(e) | OpenElsewhere(e.page, e.channel));
end;

function HeadNew(): boolean;
begin
  if head_new_q then
    return true;
  end;
  return SWITCH_IS_NEW & entry[shown_slot].channel != head_channel_q;
end;

function LaneBlocked(): boolean;
begin
  return shown_valid & entry[shown_slot].first
         & (page_blocked_q | HeadNew() | PickHit(entry[shown_slot]));
end;

function BlockHeld(): boolean;
begin
  return shown_valid & entry[shown_slot].first & !HeadNew()
         & (page_blocked_q | PickHit(entry[shown_slot]));
end;

function Full(): boolean;
begin
  return forall i: Slot do held[i] end;
end;

-- ----------------------------------------------------------------------------
-- Selection of the next entry
-- ----------------------------------------------------------------------------

-- The choice is made among the entries other than the shown one, so the
-- shown channel's next entry counts as a head.
procedure Choose(var found: boolean; var next: Slot; var keep: boolean);
var
  other    : array [Slot] of boolean;
  head     : array [Slot] of boolean;
  guard    : array [Slot] of boolean;
  shown_ok : array [Slot] of boolean;
  eligible : array [Slot] of boolean;
  chosen   : array [Slot] of boolean;
  unmarked : boolean;
  oldest   : boolean;
begin
  for i: Slot do
    other[i] := held[i] & !(shown_valid & shown_slot = i);
  end;
  for i: Slot do
    head[i] := other[i];
    for j: Slot do
      if other[i] & other[j] & older[j][i] & entry[j].channel = entry[i].channel then
        head[i] := false;
      end;
    end;
  end;

  -- same-page rule
  for j: Slot do
    if SAME_PAGE_RULE = 1 then
      guard[j] := held[j];
    else
      guard[j] := head[j] | (shown_valid & shown_slot = j);
    end;
  end;
  unmarked := false;
  for i: Slot do
    shown_ok[i] := head[i];
    for j: Slot do
      if head[i] & guard[j] & older[j][i] & entry[i].first & entry[j].first
         & entry[j].page = entry[i].page then
        shown_ok[i] := false;
      end;
    end;
    eligible[i] := shown_ok[i] & !mark[entry[i].channel];
    unmarked := unmarked | eligible[i];
  end;

  -- oldest unmarked entry, or the oldest of all when none is unmarked
  for i: Slot do
    chosen[i] := unmarked ? eligible[i] : shown_ok[i];
  end;
  found := false;
  undefine next;
  for i: Slot do
    if chosen[i] then
      oldest := true;
      for j: Slot do
        if chosen[j] & older[j][i] then
          oldest := false;
        end;
      end;
      if oldest then
        found := true;
        next := i;
      end;
    end;
  end;

  if MARK_CLEAR_RULE = 1 then
    keep := unmarked;
  else
    keep := exists i: Slot do held[i] & !mark[entry[i].channel] end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

function BusyNext(next_busy: Busy; p: PageId): boolean;
begin
  return (next_busy / (1 << p)) % 2 = 1;
end;

-- A page without a block 0 in the queue is left free, since its hold has no
-- effect
function BusyUseful(next_busy: Busy; first: boolean; page: PageId): boolean;
begin
  for p: PageId do
    if BusyNext(next_busy, p) & !(first & page = p)
       & !(exists i: Slot do held[i] & entry[i].first & entry[i].page = p end) then
      return false;
    end;
  end;
  return true;
end;

-- A head of another channel that may be shown and that merge would not hold
function FreeHeadWaits(): boolean;
var
  e : Entry;
begin
  for i: Slot do
    if TrueHead(i) & !EarlierPassQueued(i) then
      e := entry[i];
      if !(shown_valid & e.channel = entry[shown_slot].channel)
         & (!e.first | (!busy[e.page] & !Forced(e))) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A queued page that is held from the next cycle on. In the design this
-- needs a pass of the page taken elsewhere, so it happens a bounded number
-- of times.
function NewHold(next_busy: Busy): boolean;
begin
  for p: PageId do
    if !busy[p] & BusyNext(next_busy, p)
       & exists i: Slot do held[i] & entry[i].first & entry[i].page = p end then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure Cycle(arrive: boolean; incoming: Entry; take: boolean; next_busy: Busy);
var
  was_valid  : boolean;
  was_slot   : Slot;
  shown      : Entry;
  next_found : boolean;
  next       : Slot;
  keep       : boolean;
  others     : boolean;
  held_now   : boolean;
  hit        : boolean;
  write_ok   : boolean;
  write      : Slot;
begin
  was_valid := shown_valid;
  undefine was_slot;
  undefine shown;
  if shown_valid then
    was_slot := shown_slot;
    shown := entry[shown_slot];
  end;

  -- checks at the pick
  if take then
    assert "entry taken ahead of an older entry of its channel" TrueHead(was_slot);
    assert "block 0 taken ahead of an earlier pass of its page" !EarlierPassQueued(was_slot);
    if shown.first then
      assert "block 0 taken without a compare in the cycle before" compared;
      assert "block 0 taken while its page is open on another channel"
        !OpenElsewhere(shown.page, shown.channel);
    end;
  end;

  -- progress
  if !take & (!shown_valid | LaneBlocked()) & FreeHeadWaits() & !NewHold(next_busy) then
    assert "a free head of another channel waits past the bound" wait < BOUND;
    wait := wait + 1;
  else
    wait := 0;
  end;

  -- values of the cycle, all from registers
  Choose(next_found, next, keep);
  others   := exists i: Slot do held[i] & !(was_valid & was_slot = i) end;
  held_now := BlockHeld();
  hit      := was_valid & shown.first & (busy[shown.page] | Forced(shown));
  write_ok := false;
  undefine write;
  if arrive then
    for i: Slot do
      if !write_ok & !held[i] then
        write_ok := true;
        write := i;
      end;
    end;
  end;

  -- registered page compare
  head_new_q := !was_valid | take;
  if was_valid & !take then
    head_channel_q := shown.channel;
  else
    undefine head_channel_q;
  end;
  page_blocked_q := was_valid & !take & hit;

  -- open pages from the pick register, then the pick register
  if pick_valid then
    if pick.marker then
      open[pick.channel] := false;
    elsif pick.first then
      open[pick.channel] := !pick.last;
      open_page[pick.channel] := pick.page;
    elsif pick.last then
      open[pick.channel] := false;
    end;
    if !open[pick.channel] then
      undefine open_page[pick.channel];
    end;
  end;
  pick_valid := take;
  if take then
    pick := shown;
  else
    undefine pick;
  end;

  -- marks
  if !keep then
    for c: ChannelId do
      mark[c] := false;
    end;
  elsif take then
    mark[shown.channel] := false;
  elsif held_now then
    mark[shown.channel] := true;
  end;

  -- age row and column of the arriving entry
  if write_ok then
    for j: Slot do
      older[j][write] := held[j] & !(take & j = was_slot);
      older[write][j] := false;
    end;
  end;

  -- pop
  -- The age bits of a freed entry are cleared. The RTL leaves them stale
  -- and masks them with entry_held.
  if take then
    for j: Slot do
      older[was_slot][j] := false;
      older[j][was_slot] := false;
      if held[j] & rank[j] > rank[was_slot] then
        rank[j] := rank[j] - 1;
      end;
    end;
    held[was_slot] := false;
    undefine entry[was_slot];
    undefine rank[was_slot];
    count := count - 1;
  end;

  -- write
  if write_ok then
    entry[write] := incoming;
    held[write] := true;
    rank[write] := count;
    count := count + 1;
  end;

  -- shown entry
  if !was_valid | take then
    if next_found then
      shown_valid := true;
      shown_slot := next;
    elsif !others & write_ok then
      shown_valid := true;
      shown_slot := write;
    else
      shown_valid := false;
      undefine shown_slot;
    end;
  elsif held_now & next_found then
    if !SWITCH_OTHER_CHANNEL | entry[next].channel != shown.channel then
      shown_slot := next;
    end;
  end;
  compared := was_valid & !take & shown_valid & shown_slot = was_slot;

  -- The compare of an entry that is no longer shown is never read, since
  -- the new head waits a cycle
  if shown_valid & HeadNew() then
    page_blocked_q := false;
  end;

  -- environment
  -- The hold of a page with no block 0 queued is chosen again when one
  -- arrives.
  for p: PageId do
    busy[p] := BusyNext(next_busy, p)
               & exists i: Slot do held[i] & entry[i].first & entry[i].page = p end;
  end;
  if arrive then
    producing[incoming.channel] := incoming.first & !incoming.last;
    if producing[incoming.channel] then
      producing_page[incoming.channel] := incoming.page;
    else
      undefine producing_page[incoming.channel];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "empty lane"
begin
  undefine entry;
  for i: Slot do
    held[i] := false;
    for j: Slot do
      older[i][j] := false;
    end;
  end;
  shown_valid := false;
  undefine shown_slot;
  for c: ChannelId do
    mark[c] := false;
    open[c] := false;
    producing[c] := false;
  end;
  undefine open_page;
  undefine producing_page;

  head_new_q := true;
  undefine head_channel_q;
  page_blocked_q := false;
  pick_valid := false;
  undefine pick;
  for p: PageId do
    busy[p] := false;
  end;

  undefine rank;
  count := 0;
  compared := false;
  wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

-- The pick takes the shown entry or serves another lane. A block arrives
-- only into a free entry, since a full queue leaves it in the assembly
-- register, and the lowest free entry stands for any.
ruleset take: boolean; next_busy: Busy do
  rule "cycle without arrival"
    (!take | (shown_valid & !LaneBlocked()))
    & BusyUseful(next_busy, false, 0)
  ==>
  var
    none : Entry;
  begin
    undefine none;
    Cycle(false, none, take, next_busy);
  end;
end;

ruleset c: ChannelId; page: PageId; last: boolean; take: boolean; next_busy: Busy do
  rule "cycle with a block arriving"
    (!take | (shown_valid & !LaneBlocked()))
    & !Full()
    & (!producing[c] | (page = producing_page[c] & last))
    & BusyUseful(next_busy, !producing[c], page)
  ==>
  var
    block : Entry;
  begin
    block.channel := c;
    block.page := page;
    block.first := !producing[c];
    block.last := last;
    block.marker := false;
    Cycle(true, block, take, next_busy);
  end;
end;

-- A marker ends an open gate, with or without blocks of its pass queued
ruleset c: ChannelId; take: boolean; next_busy: Busy do
  rule "cycle with a marker arriving"
    (!take | (shown_valid & !LaneBlocked()))
    & !Full()
    & BusyUseful(next_busy, false, 0)
  ==>
  var
    marker : Entry;
  begin
    marker.channel := c;
    undefine marker.page;
    marker.first := false;
    marker.last := true;
    marker.marker := true;
    Cycle(true, marker, take, next_busy);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "age matrix matches the arrival order"
  forall i: Slot do
    forall j: Slot do
      !(held[i] & held[j]) | older[j][i] = ArrivedBefore(j, i)
    end
  end;

cover "later pass behind an earlier pass that is not a head"
  exists i: Slot do
    exists j: Slot do
      ArrivedBefore(j, i) & entry[i].first & entry[j].first
      & entry[j].page = entry[i].page & TrueHead(i) & !TrueHead(j)
    end
  end;

cover "full queue with the shown block 0 held"
  Full() & BlockHeld();

cover "two channels marked"
  exists c: ChannelId do
    exists d: ChannelId do
      c != d & mark[c] & mark[d]
    end
  end;

cover "free head waits the whole bound"
  wait = BOUND;
