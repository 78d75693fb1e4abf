-- ======================================================================
-- messages.m    Posting, wildcard and bind ordering of tme
-- ======================================================================

const
  BINS     : 2;
  WAYS     : 2;
  ENTRIES  : 2;
  HANDLES  : 2;
  PARTS    : 2;
  FRAGS    : 2;
  RANKS    : 3;
  RECEIVES : 3;
  OUTPUTS  : 4;

type
  bin_t      : 0..BINS-1;
  way_t      : 0..WAYS-1;
  entry_t    : 0..ENTRIES-1;
  handle_t   : 0..HANDLES-1;
  part_t     : 0..PARTS-1;
  count_t    : 1..PARTS;
  pointer_t  : 0..PARTS;
  frags_t    : 0..FRAGS;
  rank_t     : 0..RANKS-1;
  receive_t  : scalarset(RECEIVES);
  position_t : 0..RECEIVES;
  used_t     : 0..ENTRIES;
  output_t   : 0..OUTPUTS;

  way_r : record
    valid : boolean;
    rank  : rank_t;
    base  : receive_t;
    count : count_t;
    older : array[way_t] of boolean;
  end;

  entry_r : record
    valid    : boolean;
    any_rank : boolean;
    rank     : rank_t;
    base     : receive_t;
    count    : count_t;
  end;

  template_r : record
    valid       : boolean;
    base        : receive_t;
    rank        : rank_t;
    frags       : frags_t;
    count       : count_t;
    outstanding : array[part_t] of frags_t;
    arrived     : array[part_t] of boolean;
    pointer     : pointer_t;
  end;

  kind_t  : enum { DMA_WRITE, BIND, SOURCE, PARTITIONS_READY, TEMPLATE_DONE,
                   UNEXPECTED, ERROR_EVENT, CANCELLED, REJECTED };
  cause_t : enum { NO_TEMPLATE, BAD_HANDLE, PARTITION_RANGE, EXTRA_FRAGMENT,
                   SOURCE_MISMATCH, BAD_COUNT };

  output_r : record
    kind      : kind_t;
    handle    : handle_t;
    base      : receive_t;
    rank      : rank_t;
    partition : part_t;
    first     : pointer_t;
    pointer   : pointer_t;
    removed   : boolean;
    cause     : cause_t;
  end;

  outbox_r : record
    size : output_t;
    item : array[0..OUTPUTS-1] of output_r;
  end;

  state_t : enum { IDLE, POSTED, BOUND };

  receive_r : record
    state    : state_t;
    any_rank : boolean;
    rank     : rank_t;
    count    : count_t;
    position : position_t;
    handle   : handle_t;
  end;

  handle_r : record
    bound    : boolean;
    receive  : receive_t;
    rank     : rank_t;
    frags    : frags_t;
    count    : count_t;
    counted  : array[part_t] of frags_t;
    reported : pointer_t;
  end;

var
  bins     : array[bin_t] of array[way_t] of way_r;
  list     : array[entry_t] of entry_r;
  template : array[handle_t] of template_r;

  receive  : array[receive_t] of receive_r;
  posted   : position_t;
  handle   : array[handle_t] of handle_r;

  actual   : outbox_r;
  expected : outbox_r;

-- ----------------------------------------------------------------------
-- Common
-- ----------------------------------------------------------------------

function BinOf(rank : rank_t) : bin_t;
begin
  if rank = RANKS - 1 then
    return 1;
  end;
  return 0;
end;

procedure Push(var box : outbox_r; item : output_r);
begin
  assert box.size < OUTPUTS "output box overflow";
  box.item[box.size] := item;
  box.size := box.size + 1;
end;

procedure Send(var box : outbox_r; kind : kind_t; slot : handle_t);
var item : output_r;
begin
  undefine item;
  item.kind := kind;
  item.handle := slot;
  Push(box, item);
end;

procedure SendError(var box : outbox_r; cause : cause_t);
var item : output_r;
begin
  undefine item;
  item.kind := ERROR_EVENT;
  item.cause := cause;
  Push(box, item);
end;

procedure SendBase(var box : outbox_r; kind : kind_t; base : receive_t);
var item : output_r;
begin
  undefine item;
  item.kind := kind;
  item.base := base;
  Push(box, item);
end;

-- ----------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------

function ListCouldMatch(rank : rank_t) : boolean;
begin
  return exists e : entry_t do
    list[e].valid & (list[e].any_rank | list[e].rank = rank)
  end;
end;

function ListUsed() : used_t;
var used : used_t;
begin
  used := 0;
  for e : entry_t do
    if list[e].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function BinFull(bin : bin_t) : boolean;
begin
  return forall w : way_t do bins[bin][w].valid end;
end;

function NeedsList(any_rank : boolean; rank : rank_t) : boolean;
begin
  return any_rank | ListCouldMatch(rank) | BinFull(BinOf(rank));
end;

procedure ListAppend(any_rank : boolean; rank : rank_t; base : receive_t; count : count_t);
var e : used_t;
begin
  e := ListUsed();
  list[e].valid := true;
  list[e].any_rank := any_rank;
  if any_rank then
    undefine list[e].rank;
  else
    list[e].rank := rank;
  end;
  list[e].base := base;
  list[e].count := count;
end;

-- Entries above the removed one move down, so position keeps the age.
procedure ListRemove(e : entry_t);
begin
  for i : entry_t do
    if i >= e & i < ENTRIES - 1 then
      list[i] := list[i + 1];
    end;
  end;
  undefine list[ENTRIES - 1];
  list[ENTRIES - 1].valid := false;
end;

procedure BinInsert(bin : bin_t; rank : rank_t; base : receive_t; count : count_t);
var slot : way_t;
    found : boolean;
begin
  found := false;
  for w : way_t do
    if !found & !bins[bin][w].valid then
      slot := w;
      found := true;
    end;
  end;
  for w : way_t do
    bins[bin][slot].older[w] := w != slot & bins[bin][w].valid;
  end;
  bins[bin][slot].valid := true;
  bins[bin][slot].rank := rank;
  bins[bin][slot].base := base;
  bins[bin][slot].count := count;
end;

procedure BinRemove(bin : bin_t; slot : way_t);
begin
  undefine bins[bin][slot];
  bins[bin][slot].valid := false;
  for w : way_t do
    if bins[bin][w].valid then
      bins[bin][w].older[slot] := false;
    end;
  end;
end;

procedure EnginePost(any_rank : boolean; rank : rank_t; base : receive_t; count : count_t);
begin
  cover "specific posting follows a list entry" !any_rank & ListCouldMatch(rank);
  cover "specific posting finds its bin full" !any_rank & !ListCouldMatch(rank) & BinFull(BinOf(rank));
  if NeedsList(any_rank, rank) then
    if ListUsed() = ENTRIES then
      cover "posting rejected" true;
      SendBase(actual, REJECTED, base);
    else
      ListAppend(any_rank, rank, base, count);
    end;
  else
    BinInsert(BinOf(rank), rank, base, count);
  end;
end;

procedure EngineCancel(any_rank : boolean; rank : rank_t; base : receive_t);
var item : output_r;
    done : boolean;
begin
  done := false;

  -- bin of the key
  if !any_rank then
    for w : way_t do
      alias way : bins[BinOf(rank)][w] do
        if !done & way.valid & way.rank = rank & way.base = base then
          BinRemove(BinOf(rank), w);
          done := true;
        end;
      end;
    end;
  end;

  -- wildcard list, oldest first
  for e : entry_t do
    alias entry : list[e] do
      if !done & entry.valid & entry.any_rank = any_rank & entry.base = base then
        if any_rank | entry.rank = rank then
          ListRemove(e);
          done := true;
        end;
      end;
    end;
  end;

  undefine item;
  item.kind := CANCELLED;
  item.base := base;
  item.removed := done;
  Push(actual, item);
end;

-- Pointer advance over the run of arrived partitions
procedure EngineArrive(slot : handle_t; part : part_t);
var item : output_r;
    next : pointer_t;
begin
  alias t : template[slot] do
    t.arrived[part] := true;
    if part = t.pointer then
      next := t.pointer;
      while next < t.count & t.arrived[next] do
        next := next + 1;
      end;
      cover "pointer passes two partitions at once" next >= t.pointer + 2;
      undefine item;
      item.handle := slot;
      item.first := t.pointer;
      item.pointer := next;
      if next = t.count then
        item.kind := TEMPLATE_DONE;
        undefine t;
        t.valid := false;
      else
        item.kind := PARTITIONS_READY;
        t.pointer := next;
      end;
      Push(actual, item);
    end;
  end;
end;

procedure EngineCount(slot : handle_t; part : part_t);
var item : output_r;
begin
  undefine item;
  item.kind := DMA_WRITE;
  item.handle := slot;
  item.partition := part;
  Push(actual, item);
  template[slot].outstanding[part] := template[slot].outstanding[part] - 1;
  if template[slot].outstanding[part] = 0 then
    EngineArrive(slot, part);
  end;
end;

procedure EngineFirst(rank : rank_t; frags : frags_t; part : part_t);
var bin : bin_t;
    way_found : boolean;
    way : way_t;
    entry_found : boolean;
    entry : entry_t;
    slot_found : boolean;
    slot : handle_t;
    base : receive_t;
    count : count_t;
    wildcard : boolean;
    item : output_r;
begin
  if frags = 0 then
    SendError(actual, BAD_COUNT);
    return;
  end;

  -- way compare, oldest by the older masks
  bin := BinOf(rank);
  way_found := false;
  for w : way_t do
    alias candidate : bins[bin][w] do
      if candidate.valid & candidate.rank = rank then
        if forall o : way_t do
             !candidate.older[o] | !(bins[bin][o].valid & bins[bin][o].rank = rank)
           end then
          way_found := true;
          way := w;
        end;
      end;
    end;
  end;

  -- list compare, oldest entry
  entry_found := false;
  for e : entry_t do
    if !entry_found & list[e].valid & (list[e].any_rank | list[e].rank = rank) then
      entry_found := true;
      entry := e;
    end;
  end;

  cover "bin way and list entry both match" way_found & entry_found;
  cover "two ways of the bin match"
    forall w : way_t do bins[bin][w].valid & bins[bin][w].rank = rank end;
  if !way_found & !entry_found then
    undefine item;
    item.kind := UNEXPECTED;
    item.rank := rank;
    item.partition := part;
    Push(actual, item);
    return;
  end;

  -- lowest free handle
  slot_found := false;
  for h : handle_t do
    if !slot_found & !template[h].valid then
      slot_found := true;
      slot := h;
    end;
  end;
  if !slot_found then
    cover "no free template" true;
    SendError(actual, NO_TEMPLATE);
    return;
  end;

  if way_found then
    base := bins[bin][way].base;
    count := bins[bin][way].count;
    wildcard := false;
    BinRemove(bin, way);
  else
    base := list[entry].base;
    count := list[entry].count;
    wildcard := list[entry].any_rank;
    ListRemove(entry);
  end;

  alias t : template[slot] do
    t.valid := true;
    t.base := base;
    t.rank := rank;
    t.frags := frags;
    t.count := count;
    t.pointer := 0;
    for p : part_t do
      if p < count then
        t.outstanding[p] := frags;
        t.arrived[p] := false;
      end;
    end;
  end;

  undefine item;
  item.kind := BIND;
  item.handle := slot;
  item.base := base;
  Push(actual, item);
  if wildcard then
    cover "wildcard bind" true;
    undefine item;
    item.kind := SOURCE;
    item.handle := slot;
    item.rank := rank;
    Push(actual, item);
  end;

  if part >= count then
    cover "bind with its partition out of range" true;
    SendError(actual, PARTITION_RANGE);
  else
    EngineCount(slot, part);
  end;
end;

procedure EngineLater(slot : handle_t; part : part_t; rank : rank_t);
begin
  if !template[slot].valid then
    cover "fragment for a free handle" true;
    SendError(actual, BAD_HANDLE);
  elsif part >= template[slot].count then
    SendError(actual, PARTITION_RANGE);
  elsif rank != template[slot].rank then
    SendError(actual, SOURCE_MISMATCH);
  elsif template[slot].outstanding[part] = 0 then
    cover "extra fragment" true;
    SendError(actual, EXTRA_FRAGMENT);
  else
    EngineCount(slot, part);
  end;
end;

-- ----------------------------------------------------------------------
-- Reference in the order of posting
-- ----------------------------------------------------------------------

function Position(r : receive_t) : position_t;
begin
  return receive[r].position;
end;

function Matches(r : receive_t; rank : rank_t) : boolean;
begin
  return receive[r].any_rank | receive[r].rank = rank;
end;

procedure Unpost(r : receive_t);
begin
  for o : receive_t do
    if receive[o].state = POSTED & receive[o].position > receive[r].position then
      receive[o].position := receive[o].position - 1;
    end;
  end;
  undefine receive[r].position;
  posted := posted - 1;
end;

procedure ReferencePost(any_rank : boolean; rank : rank_t; base : receive_t; count : count_t;
                        rejected : boolean);
begin
  if rejected then
    SendBase(expected, REJECTED, base);
    return;
  end;
  receive[base].state := POSTED;
  receive[base].any_rank := any_rank;
  if any_rank then
    undefine receive[base].rank;
  else
    receive[base].rank := rank;
  end;
  receive[base].count := count;
  receive[base].position := posted;
  posted := posted + 1;
end;

procedure ReferenceCancel(any_rank : boolean; rank : rank_t; base : receive_t);
var item : output_r;
    found : boolean;
begin
  cover "cancel after the bind" receive[base].state = BOUND;
  found := receive[base].state = POSTED & receive[base].any_rank = any_rank;
  if found & !any_rank then
    found := receive[base].rank = rank;
  end;
  if found then
    Unpost(base);
    undefine receive[base];
    receive[base].state := IDLE;
  end;
  undefine item;
  item.kind := CANCELLED;
  item.base := base;
  item.removed := found;
  Push(expected, item);
end;

procedure ReferenceCount(slot : handle_t; part : part_t);
var item : output_r;
    next : pointer_t;
    r : receive_t;
begin
  undefine item;
  item.kind := DMA_WRITE;
  item.handle := slot;
  item.partition := part;
  Push(expected, item);

  alias g : handle[slot] do
    g.counted[part] := g.counted[part] + 1;
    next := g.reported;
    while next < g.count & g.counted[next] = g.frags do
      next := next + 1;
    end;
    if next != g.reported then
      undefine item;
      item.handle := slot;
      item.first := g.reported;
      item.pointer := next;
      if next = g.count then
        item.kind := TEMPLATE_DONE;
        r := g.receive;
        undefine receive[r];
        receive[r].state := IDLE;
        undefine g;
        g.bound := false;
      else
        item.kind := PARTITIONS_READY;
        g.reported := next;
      end;
      Push(expected, item);
    end;
  end;
end;

procedure ReferenceFirst(rank : rank_t; frags : frags_t; part : part_t);
var found : boolean;
    r : receive_t;
    slot_found : boolean;
    slot : handle_t;
    item : output_r;
begin
  if frags = 0 then
    SendError(expected, BAD_COUNT);
    return;
  end;

  found := false;
  for o : receive_t do
    if receive[o].state = POSTED then
      if Matches(o, rank) then
        if !found then
          found := true;
          r := o;
        elsif receive[o].position < receive[r].position then
          r := o;
        end;
      end;
    end;
  end;
  if !found then
    undefine item;
    item.kind := UNEXPECTED;
    item.rank := rank;
    item.partition := part;
    Push(expected, item);
    return;
  end;

  slot_found := false;
  for h : handle_t do
    if !slot_found & !handle[h].bound then
      slot_found := true;
      slot := h;
    end;
  end;
  if !slot_found then
    SendError(expected, NO_TEMPLATE);
    return;
  end;

  assert receive[r].state = POSTED "receive bound twice";
  Unpost(r);
  receive[r].state := BOUND;
  receive[r].handle := slot;

  alias g : handle[slot] do
    g.bound := true;
    g.receive := r;
    g.rank := rank;
    g.frags := frags;
    g.count := receive[r].count;
    g.reported := 0;
    for p : part_t do
      if p < g.count then
        g.counted[p] := 0;
      end;
    end;
  end;

  undefine item;
  item.kind := BIND;
  item.handle := slot;
  item.base := r;
  Push(expected, item);
  if receive[r].any_rank then
    undefine item;
    item.kind := SOURCE;
    item.handle := slot;
    item.rank := rank;
    Push(expected, item);
  end;

  if part >= handle[slot].count then
    SendError(expected, PARTITION_RANGE);
  else
    ReferenceCount(slot, part);
  end;
end;

procedure ReferenceLater(slot : handle_t; part : part_t; rank : rank_t);
begin
  if !handle[slot].bound then
    SendError(expected, BAD_HANDLE);
  elsif part >= handle[slot].count then
    SendError(expected, PARTITION_RANGE);
  elsif rank != handle[slot].rank then
    SendError(expected, SOURCE_MISMATCH);
  elsif handle[slot].counted[part] = handle[slot].frags then
    SendError(expected, EXTRA_FRAGMENT);
  else
    ReferenceCount(slot, part);
  end;
end;

-- ----------------------------------------------------------------------
-- Output check
-- ----------------------------------------------------------------------

function SameOutput(a : output_r; b : output_r) : boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  switch a.kind
  case DMA_WRITE:
    return a.handle = b.handle & a.partition = b.partition;
  case BIND:
    return a.handle = b.handle & a.base = b.base;
  case SOURCE:
    return a.handle = b.handle & a.rank = b.rank;
  case PARTITIONS_READY, TEMPLATE_DONE:
    return a.handle = b.handle & a.first = b.first & a.pointer = b.pointer;
  case UNEXPECTED:
    return a.rank = b.rank & a.partition = b.partition;
  case ERROR_EVENT:
    return a.cause = b.cause;
  case CANCELLED:
    return a.base = b.base & a.removed = b.removed;
  case REJECTED:
    return a.base = b.base;
  end;
  return false;
end;

procedure CheckOutputs();
begin
  assert actual.size = expected.size "wrong number of outputs";
  for i : 0..OUTPUTS-1 do
    if i < actual.size then
      assert SameOutput(actual.item[i], expected.item[i]) "output differs from MPI order";
    end;
  end;
  undefine actual;
  actual.size := 0;
  undefine expected;
  expected.size := 0;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "empty"
begin
  undefine bins;
  for b : bin_t do
    for w : way_t do
      bins[b][w].valid := false;
    end;
  end;
  undefine list;
  for e : entry_t do
    list[e].valid := false;
  end;
  undefine template;
  for h : handle_t do
    template[h].valid := false;
  end;

  undefine receive;
  for r : receive_t do
    receive[r].state := IDLE;
  end;
  posted := 0;
  undefine handle;
  for h : handle_t do
    handle[h].bound := false;
  end;

  undefine actual;
  actual.size := 0;
  undefine expected;
  expected.size := 0;
end;

-- ----------------------------------------------------------------------
-- Host postings
-- ----------------------------------------------------------------------

ruleset r : receive_t; any_rank : boolean; rank : rank_t; count : count_t do
  rule "post"
    receive[r].state = IDLE & (!any_rank | rank = 0)
  ==>
  var rejected : boolean;
  begin
    rejected := NeedsList(any_rank, rank) & ListUsed() = ENTRIES;
    EnginePost(any_rank, rank, r, count);
    ReferencePost(any_rank, rank, r, count, rejected);
    CheckOutputs();
  end;
end;

ruleset r : receive_t; any_rank : boolean; rank : rank_t do
  rule "cancel"
    !any_rank | rank = 0
  ==>
  begin
    EngineCancel(any_rank, rank, r);
    ReferenceCancel(any_rank, rank, r);
    CheckOutputs();
  end;
end;

-- ----------------------------------------------------------------------
-- Parser descriptors
-- ----------------------------------------------------------------------

ruleset rank : rank_t; frags : frags_t; part : part_t do
  rule "first fragment"
    frags > 0 | (rank = 0 & part = 0)
  ==>
  begin
    EngineFirst(rank, frags, part);
    ReferenceFirst(rank, frags, part);
    CheckOutputs();
  end;
end;

ruleset slot : handle_t; part : part_t; rank : rank_t do
  rule "later fragment"
    true
  ==>
  begin
    EngineLater(slot, part, rank);
    ReferenceLater(slot, part, rank);
    CheckOutputs();
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "posted receive stored exactly once"
  forall r : receive_t do
    (receive[r].state = POSTED)
    =
    ((exists b : bin_t do exists w : way_t do
        bins[b][w].valid & bins[b][w].base = r end end)
     | (exists e : entry_t do list[e].valid & list[e].base = r end))
  end
  &
  forall b : bin_t do forall w : way_t do forall v : way_t do
    w = v | !bins[b][w].valid | !bins[b][v].valid | bins[b][w].base != bins[b][v].base
  end end end
  &
  forall e : entry_t do forall f : entry_t do
    e = f | !list[e].valid | !list[f].valid | list[e].base != list[f].base
  end end
  &
  forall b : bin_t do forall w : way_t do forall e : entry_t do
    !bins[b][w].valid | !list[e].valid | bins[b][w].base != list[e].base
  end end end;

invariant "stored receive keeps its posting"
  forall b : bin_t do forall w : way_t do
    !bins[b][w].valid
    | (BinOf(bins[b][w].rank) = b
       & !receive[bins[b][w].base].any_rank
       & receive[bins[b][w].base].rank = bins[b][w].rank
       & receive[bins[b][w].base].count = bins[b][w].count)
  end end
  &
  forall e : entry_t do
    !list[e].valid
    | (receive[list[e].base].any_rank = list[e].any_rank
       & (list[e].any_rank | receive[list[e].base].rank = list[e].rank)
       & receive[list[e].base].count = list[e].count)
  end;

invariant "handle belongs to one receive"
  forall h : handle_t do
    template[h].valid = handle[h].bound
    & (!template[h].valid
       | (template[h].base = handle[h].receive
          & receive[handle[h].receive].state = BOUND
          & receive[handle[h].receive].handle = h))
  end
  &
  forall r : receive_t do
    receive[r].state != BOUND
    | (template[receive[r].handle].valid & template[receive[r].handle].base = r)
  end;

-- ----------------------------------------------------------------------
-- Age
-- ----------------------------------------------------------------------

invariant "older masks follow posting order"
  forall b : bin_t do forall w : way_t do forall v : way_t do
    !bins[b][w].valid
    | (bins[b][w].older[v]
       = (v != w & bins[b][v].valid
          & Position(bins[b][v].base) < Position(bins[b][w].base)))
  end end end;

invariant "list position follows posting order"
  forall e : entry_t do
    e = ENTRIES - 1
    | (list[e + 1].valid -> list[e].valid)
  end
  &
  forall e : entry_t do forall f : entry_t do
    e >= f | !list[f].valid
    | Position(list[e].base) < Position(list[f].base)
  end end;

invariant "bin entry older than every list entry sharing a message"
  forall b : bin_t do forall w : way_t do forall e : entry_t do
    !bins[b][w].valid | !list[e].valid
    | !(list[e].any_rank | list[e].rank = bins[b][w].rank)
    | Position(bins[b][w].base) < Position(list[e].base)
  end end end;

-- ----------------------------------------------------------------------
-- Counts and pointers
-- ----------------------------------------------------------------------

invariant "counts and pointer agree with the fragments taken"
  forall h : handle_t do
    !template[h].valid
    | (template[h].pointer = handle[h].reported
       & template[h].count = handle[h].count
       & template[h].frags = handle[h].frags
       & forall p : part_t do
           p >= template[h].count
           | (template[h].outstanding[p] = handle[h].frags - handle[h].counted[p]
              & template[h].arrived[p] = (template[h].outstanding[p] = 0))
         end)
  end;

invariant "pointer never rests on an arrived partition"
  forall h : handle_t do
    !template[h].valid
    | (template[h].pointer < template[h].count
       & !template[h].arrived[template[h].pointer])
  end;

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

liveness "engine can drain"
  posted = 0 & forall h : handle_t do !template[h].valid end;
