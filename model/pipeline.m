-- ======================================================================
-- pipeline.m    Fragment pipeline of tme, cycle by cycle
-- ======================================================================

const
  MISS_STALL     : true;
  INSTALL_STALL  : true;

  TEMPLATES      : 3;
  ENTRIES        : 2;
  BANKS          : 2;
  PARTS          : 3;
  COUNT          : 2;
  FRAGS          : 1;
  WAYS           : 2;
  QUEUE          : 2;
  WAIT_MOST      : 3;
  PROGRESS_CHECK : false;

type
  template_t : scalarset(TEMPLATES);
  slot_t     : 0..ENTRIES-1;
  part_t     : 0..PARTS-1;
  count_t    : 1..PARTS;
  pointer_t  : 0..PARTS;
  frags_t    : 0..FRAGS;
  way_t      : 0..WAYS-1;
  position_t : 0..WAYS;
  queue_t    : 0..QUEUE;
  map_t      : array[part_t] of boolean;
  word_t     : array[part_t] of frags_t;

  way_r : record
    valid    : boolean;
    count    : count_t;
    older    : array[way_t] of boolean;
    position : way_t;
  end;
  bin_t : array[way_t] of way_r;

  item_kind_t : enum { COMPLETE, INSTALL };

  item_r : record
    kind  : item_kind_t;
    tag   : template_t;
    part  : part_t;
    count : count_t;
    bit   : boolean;
  end;

  miss_r : record
    valid  : boolean;
    item   : item_r;
    slot   : slot_t;
    victim : template_t;
    map    : map_t;
  end;

  entry_state_t : enum { FREE, FILLING, READY };

  entry_r : record
    state : entry_state_t;
    tag   : template_t;
    map   : map_t;
    age   : slot_t;
  end;

  outcome_t : enum { COUNTED, BAD_HANDLE, PARTITION_RANGE, EXTRA_FRAGMENT,
                     BOUND, UNEXPECTED, NO_TEMPLATE,
                     STORED, REJECTED };

  desc_kind_t : enum { LATER, FIRST };

  desc_r : record
    valid   : boolean;
    kind    : desc_kind_t;
    tag     : template_t;
    handle  : boolean;
    part    : part_t;
    frags   : frags_t;
    expect  : outcome_t;
    either  : boolean;
    before  : frags_t;
    word    : word_t;
    count   : count_t;
    bin     : bin_t;
  end;

  post_r : record
    valid  : boolean;
    count  : count_t;
    expect : outcome_t;
    bin    : bin_t;
  end;

  ghost_state_t : enum { UNUSED, ACTIVE, FINISHING };

  ghost_r : record
    state    : ghost_state_t;
    frags    : frags_t;
    count    : count_t;
    counted  : word_t;
    applied  : map_t;
    reported : pointer_t;
  end;

var
  -- memories
  counter   : array[template_t] of word_t;
  templates : array[template_t] of count_t;
  arrival   : array[template_t] of map_t;
  bin       : bin_t;

  -- flops
  valid     : array[template_t] of boolean;
  taken     : array[template_t] of boolean;
  pointer   : array[template_t] of pointer_t;
  cache     : array[slot_t] of entry_r;
  queue     : array[0..QUEUE-1] of item_r;
  queued    : queue_t;
  writeback : miss_r;
  gather    : miss_r;
  install   : miss_r;
  recent    : boolean;
  waited    : 0..WAIT_MOST;
  stage1    : desc_r;
  stage2    : desc_r;
  post1     : post_r;
  post2     : post_r;

  -- reference
  waiting   : array[way_t] of count_t;
  posted    : position_t;
  ghost     : array[template_t] of ghost_r;

-- ----------------------------------------------------------------------
-- Common
-- ----------------------------------------------------------------------

function Bank(part : part_t) : part_t;
begin
  return part % BANKS;
end;

function FirstZero(map : map_t; start : pointer_t; count : count_t) : pointer_t;
var next : pointer_t;
begin
  next := start;
  while next < count & map[next] do
    next := next + 1;
  end;
  return next;
end;

procedure ClearDesc(var stage : desc_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearPost(var stage : post_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearMiss(var stage : miss_r);
begin
  undefine stage;
  stage.valid := false;
end;

function OldestWay(ways : bin_t; var found : boolean) : way_t;
var oldest : way_t;
begin
  found := false;
  for w : way_t do
    if ways[w].valid then
      if forall o : way_t do !ways[w].older[o] end then
        found := true;
        oldest := w;
      end;
    end;
  end;
  if found then
    return oldest;
  end;
  return 0;
end;

procedure RemoveWay(var ways : bin_t; slot : way_t);
begin
  for w : way_t do
    if ways[w].valid & w != slot then
      ways[w].older[slot] := false;
      if ways[w].position > ways[slot].position then
        ways[w].position := ways[w].position - 1;
      end;
    end;
  end;
  undefine ways[slot];
  ways[slot].valid := false;
end;

-- ----------------------------------------------------------------------
-- Map cache
-- ----------------------------------------------------------------------

procedure Touch(slot : slot_t; fresh : boolean);
begin
  for s : slot_t do
    if s != slot & cache[s].state != FREE then
      if fresh then
        cache[s].age := cache[s].age + 1;
      elsif cache[s].age < cache[slot].age then
        cache[s].age := cache[s].age + 1;
      end;
    end;
  end;
  cache[slot].age := 0;
end;

procedure Release(slot : slot_t);
begin
  for s : slot_t do
    if s != slot & cache[s].state != FREE then
      if cache[s].age > cache[slot].age then
        cache[s].age := cache[s].age - 1;
      end;
    end;
  end;
  undefine cache[slot];
  cache[slot].state := FREE;
end;

procedure FreeTemplate(t : template_t);
begin
  valid[t] := false;
  taken[t] := false;
  undefine pointer[t];

  -- stale words stay in the macros
  undefine counter[t];
  undefine templates[t];
  undefine arrival[t];

  undefine ghost[t];
  ghost[t].state := UNUSED;
end;

-- Set the partition's bit, move the pointer over the run of arrived
-- partitions and report it.
procedure Arrive(item : item_r; before : map_t; var after : map_t; var done : boolean);
var t : template_t;
    p : part_t;
    next : pointer_t;
begin
  t := item.tag;
  p := item.part;
  done := false;

  assert ghost[t].state != UNUSED "arrival for a free template";
  assert item.count = ghost[t].count "arrival carries a wrong count";
  for q : part_t do
    assert !isundefined(before[q]) "map gathered from a stale bank word";
    assert before[q] = ghost[t].applied[q] "map lost an arrival or holds a stale bit";
  end;
  after := before;

  if item.kind = COMPLETE | item.bit then
    assert ghost[t].counted[p] = ghost[t].frags "arrival before its fragments were counted";
    assert !ghost[t].applied[p] "partition arrived twice";
    after[p] := true;
    ghost[t].applied[p] := true;

    if p = pointer[t] then
      next := FirstZero(after, pointer[t], item.count);
      assert pointer[t] = ghost[t].reported "partitions reported out of order";
      ghost[t].reported := next;
      if next = item.count then
        done := true;
      else
        pointer[t] := next;
      end;
    end;

    if !done then
      assert pointer[t] = FirstZero(ghost[t].applied, 0, item.count)
        "pointer stops below an arrived partition";
    end;
  end;

  if done then
    FreeTemplate(t);
  end;
end;

-- ----------------------------------------------------------------------
-- Arrival unit
-- ----------------------------------------------------------------------

function Filling(stage : miss_r; kind : item_kind_t; t : template_t) : boolean;
begin
  return stage.valid & stage.item.kind = kind & stage.item.tag = t;
end;

-- A completion waits while its template's map is on its way into the
-- cache or out of it, because the banks do not hold that map yet.
function MustWait(t : template_t) : boolean;
begin
  if MISS_STALL then
    if Filling(writeback, COMPLETE, t) | Filling(gather, COMPLETE, t) | Filling(install, COMPLETE, t) then
      cover "completion waits for a miss of its template" true;
      return true;
    end;
    if writeback.valid & writeback.victim = t then
      cover "completion waits for the write-back of its map" true;
      return true;
    end;
  end;
  if INSTALL_STALL then
    if Filling(writeback, INSTALL, t) | Filling(gather, INSTALL, t) | Filling(install, INSTALL, t) then
      cover "completion waits for the install of its bind" true;
      return true;
    end;
  end;
  return false;
end;

function Hit(t : template_t; var slot : slot_t) : boolean;
begin
  for s : slot_t do
    if cache[s].state = READY then
      if cache[s].tag = t then
        slot := s;
        return true;
      end;
    end;
  end;
  return false;
end;

function Victim(var slot : slot_t) : boolean;
var found : boolean;
begin
  found := false;
  for s : slot_t do
    if !found & cache[s].state = FREE then
      slot := s;
      found := true;
    end;
  end;
  if found then
    return true;
  end;
  for s : slot_t do
    if cache[s].state = READY then
      if !found then
        slot := s;
        found := true;
      elsif cache[s].age > cache[slot].age then
        slot := s;
      end;
    end;
  end;
  return found;
end;

procedure Pop();
begin
  for i : 0..QUEUE-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

procedure Push(item : item_r);
begin
  assert queued < QUEUE "completion queue overflow";
  queue[queued] := item;
  queued := queued + 1;
end;

-- Last miss stage: the gathered or zero map is installed.
procedure InstallStage();
var after : map_t;
    done : boolean;
begin
  if !install.valid then
    return;
  end;
  Arrive(install.item, install.map, after, done);
  if done then
    Release(install.slot);
  else
    cache[install.slot].state := READY;
    cache[install.slot].map := after;
  end;
  ClearMiss(install);
end;

procedure GatherStage();
begin
  if !gather.valid then
    return;
  end;
  install := gather;
  if gather.item.kind = COMPLETE then
    install.map := arrival[gather.item.tag];
    undefine arrival[gather.item.tag];
  else
    for q : part_t do
      install.map[q] := false;
    end;
  end;
  ClearMiss(gather);
end;

procedure WritebackStage();
begin
  if !writeback.valid then
    return;
  end;
  arrival[writeback.victim] := writeback.map;
  gather := writeback;
  undefine gather.victim;
  undefine gather.map;
  ClearMiss(writeback);
end;

-- ----------------------------------------------------------------------
-- Counter stage and bucket store
-- ----------------------------------------------------------------------

procedure LaterStage();
var outcome : outcome_t;
    t : template_t;
    p : part_t;
    item : item_r;
begin
  t := stage2.tag;
  p := stage2.part;
  if !valid[t] then
    outcome := BAD_HANDLE;
  elsif p >= stage2.count then
    outcome := PARTITION_RANGE;
  elsif stage2.word[p] = 0 then
    outcome := EXTRA_FRAGMENT;
  else
    outcome := COUNTED;
  end;
  assert outcome = stage2.expect | (stage2.either & outcome = BAD_HANDLE)
    "fragment outcome differs from the order of acceptance";
  cover "finishing template answers EXTRA_FRAGMENT" stage2.either & outcome = EXTRA_FRAGMENT;
  cover "finished template answers BAD_HANDLE" stage2.either & outcome = BAD_HANDLE;

  if outcome = COUNTED then
    assert stage2.word[p] = stage2.before "counter lost a decrement";
    for q : part_t do
      if Bank(q) = Bank(p) then
        counter[t][q] := stage2.word[q];
      end;
    end;
    counter[t][p] := stage2.word[p] - 1;
    if counter[t][p] = 0 then
      undefine item;
      item.kind := COMPLETE;
      item.tag := t;
      item.part := p;
      item.count := stage2.count;
      Push(item);
    end;
  end;
end;

procedure FirstStage();
var found : boolean;
    w : way_t;
    t : template_t;
    count : count_t;
    item : item_r;
    ways : bin_t;
    outcome : outcome_t;
begin
  ways := stage2.bin;
  w := OldestWay(ways, found);
  if !found then
    outcome := UNEXPECTED;
  elsif !stage2.handle then
    outcome := NO_TEMPLATE;
  else
    outcome := BOUND;
  end;
  assert outcome = stage2.expect "bind outcome differs from the order of acceptance";
  cover "bind finds no receive" outcome = UNEXPECTED;
  cover "bind finds no free handle" outcome = NO_TEMPLATE;

  if outcome != BOUND then
    if stage2.handle then
      taken[stage2.tag] := false;
    end;
    return;
  end;

  t := stage2.tag;
  assert ways[w].position = 0 "bind took a receive that is not the oldest";
  count := ways[w].count;
  RemoveWay(ways, w);
  bin := ways;

  templates[t] := count;
  for q : part_t do
    counter[t][q] := stage2.frags;
  end;
  if stage2.part < count then
    counter[t][stage2.part] := stage2.frags - 1;
  end;
  valid[t] := true;
  pointer[t] := 0;

  undefine item;
  item.kind := INSTALL;
  item.tag := t;
  item.part := stage2.part;
  item.count := count;
  item.bit := stage2.part < count & stage2.frags = 1;
  Push(item);
end;

procedure PostStage();
var ways : bin_t;
    found : boolean;
    slot : way_t;
    used : position_t;
    outcome : outcome_t;
begin
  ways := post2.bin;
  found := false;
  used := 0;
  for w : way_t do
    if ways[w].valid then
      used := used + 1;
    elsif !found then
      slot := w;
      found := true;
    end;
  end;
  if found then
    for w : way_t do
      ways[slot].older[w] := w != slot & ways[w].valid;
    end;
    ways[slot].valid := true;
    ways[slot].count := post2.count;
    ways[slot].position := used;
    outcome := STORED;
  else
    outcome := REJECTED;
  end;
  assert outcome = post2.expect "posting outcome differs from the order of acceptance";
  bin := ways;
end;

-- ----------------------------------------------------------------------
-- Reference at acceptance
-- ----------------------------------------------------------------------

procedure AcceptLater(t : template_t; p : part_t);
begin
  -- reached only with two fragments a partition
  cover "counter word written and read at successive edges"
    FRAGS = 1 | (stage2.valid & stage2.kind = LATER & stage2.tag = t & stage2.part = p
                 & stage2.expect = COUNTED & ghost[t].counted[p] < ghost[t].frags);

  undefine stage1;
  stage1.valid := true;
  stage1.kind := LATER;
  stage1.tag := t;
  stage1.part := p;
  stage1.either := false;

  alias g : ghost[t] do
    if g.state = UNUSED then
      stage1.expect := BAD_HANDLE;
    elsif p >= g.count then
      stage1.expect := PARTITION_RANGE;
    elsif g.counted[p] = g.frags then
      stage1.expect := EXTRA_FRAGMENT;
    else
      stage1.expect := COUNTED;
      stage1.before := g.frags - g.counted[p];
      g.counted[p] := g.counted[p] + 1;
      if forall q : part_t do q >= g.count | g.counted[q] = g.frags end then
        g.state := FINISHING;
      end;
    end;

    -- The last fragment has been taken but TEMPLATE_DONE may not have
    -- freed the handle yet, so both answers are correct.
    if g.state = FINISHING & stage1.expect != COUNTED then
      stage1.either := true;
    end;
  end;
end;

procedure AcceptFirst(p : part_t; frags : frags_t; choice : template_t);
var t : template_t;
begin
  undefine stage1;
  stage1.valid := true;
  stage1.kind := FIRST;
  stage1.part := p;
  stage1.frags := frags;

  cover "handle bound again with a fragment of its last owner in flight"
    !taken[choice] & stage2.valid & stage2.kind = LATER & stage2.tag = choice;

  -- free handle, taken at acceptance
  stage1.handle := !taken[choice];
  if stage1.handle then
    stage1.tag := choice;
  end;

  if posted = 0 then
    stage1.expect := UNEXPECTED;
  elsif forall o : template_t do ghost[o].state != UNUSED end then
    stage1.expect := NO_TEMPLATE;
  else
    stage1.expect := BOUND;
  end;

  if stage1.handle then
    taken[stage1.tag] := true;
  end;
  if stage1.expect != BOUND then
    return;
  end;

  assert stage1.handle "bind refused while a handle is free";
  t := stage1.tag;
  assert ghost[t].state = UNUSED "handle given to two receives";
  alias g : ghost[t] do
    g.state := ACTIVE;
    g.frags := frags;
    g.count := waiting[0];
    g.reported := 0;
    for q : part_t do
      g.counted[q] := 0;
      g.applied[q] := false;
    end;
    if p < g.count then
      g.counted[p] := 1;
      if forall q : part_t do q >= g.count | g.counted[q] = g.frags end then
        g.state := FINISHING;
      end;
    end;
  end;

  for w : way_t do
    if w + 1 < posted then
      waiting[w] := waiting[w + 1];
    end;
  end;
  posted := posted - 1;
  undefine waiting[posted];
end;

procedure AcceptPost(count : count_t);
begin
  undefine post1;
  post1.valid := true;
  post1.count := count;
  if posted = WAYS then
    post1.expect := REJECTED;
  else
    post1.expect := STORED;
    waiting[posted] := count;
    posted := posted + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------

type
  offer_kind_t : enum { NOTHING, LATER_OFFER, FIRST_OFFER };

  offer_r : record
    kind  : offer_kind_t;
    tag   : template_t;
    part  : part_t;
    frags : frags_t;
  end;

  post_offer_t : boolean;

procedure Edge(offer : offer_r; h : post_offer_t; prefer_post : boolean);
var next2 : desc_r;
    nextp2 : post_r;
    head : item_r;
    hit : boolean;
    miss : boolean;
    slot : slot_t;
    take_desc : boolean;
    take_post : boolean;
    after : map_t;
    done : boolean;
begin
  -- reads of cycle 1
  next2 := stage1;
  if stage1.valid then
    if stage1.kind = LATER then
      next2.word := counter[stage1.tag];
      for q : part_t do
        if Bank(q) != Bank(stage1.part) then
          undefine next2.word[q];
        end;
      end;
      if isundefined(templates[stage1.tag]) then
        undefine next2.count;
      else
        next2.count := templates[stage1.tag];
      end;
    else
      next2.bin := bin;
    end;
  end;
  nextp2 := post1;
  if post1.valid then
    nextp2.bin := bin;
  end;

  -- map cache lookup
  hit := false;
  miss := false;
  if queued > 0 then
    head := queue[0];
    if MustWait(head.tag) then
      -- wait for the install
    elsif Hit(head.tag, slot) then
      assert head.kind = COMPLETE "bind finds its template cached";
      hit := true;
    elsif !recent then
      miss := Victim(slot);
    end;
  end;

  -- ingress
  take_desc := false;
  if offer.kind != NOTHING & queued + (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0) < QUEUE then
    if offer.kind = FIRST_OFFER then
      take_desc := !stage1.valid & !post1.valid;
    else
      take_desc := !(stage1.valid
                     & (stage1.kind = FIRST | Bank(stage1.part) = Bank(offer.part)));
    end;
  end;
  take_post := h & !post1.valid & !(stage1.valid & stage1.kind = FIRST);
  if take_desc & take_post & offer.kind = FIRST_OFFER then
    cover "bind and posting meet on the bucket store" true;
    if prefer_post then
      take_desc := false;
    else
      take_post := false;
    end;
  end;

  if take_desc then
    if offer.kind = FIRST_OFFER then
      AcceptFirst(offer.part, offer.frags, offer.tag);
    else
      AcceptLater(offer.tag, offer.part);
    end;
  else
    ClearDesc(stage1);
  end;

  if take_post then
    AcceptPost(COUNT);
  else
    ClearPost(post1);
  end;

  -- arrival unit
  assert !(writeback.valid & gather.valid) "arrival banks read and written at one edge";
  InstallStage();
  GatherStage();
  WritebackStage();

  if hit then
    Arrive(head, cache[slot].map, after, done);
    if done then
      Release(slot);
    else
      cache[slot].map := after;
      Touch(slot, false);
    end;
    Pop();
  end;

  if queued > 0 & !hit & !miss then
    assert waited < WAIT_MOST "completion waits too long at the queue head";
    waited := waited + 1;
  else
    waited := 0;
  end;
  cover "completion waits the longest" waited = WAIT_MOST;

  recent := miss;
  if miss then
    cover "bind evicts a map" head.kind = INSTALL & cache[slot].state = READY;
    cover "miss writes back a map" head.kind = COMPLETE & cache[slot].state = READY;
    assert !gather.valid | cache[slot].state = READY "two misses gather at one edge";
    if cache[slot].state = READY then
      writeback.valid := true;
      writeback.item := head;
      writeback.slot := slot;
      writeback.victim := cache[slot].tag;
      writeback.map := cache[slot].map;
      Touch(slot, false);
    else
      gather.valid := true;
      gather.item := head;
      gather.slot := slot;
      Touch(slot, true);
    end;
    cache[slot].state := FILLING;
    cache[slot].tag := head.tag;
    undefine cache[slot].map;
    Pop();
  end;

  -- writes of cycle 2
  assert !(stage2.valid & stage2.kind = FIRST & post2.valid) "bind and posting write the bin at one edge";
  if stage2.valid then
    if stage2.kind = LATER then
      LaterStage();
    else
      FirstStage();
    end;
  end;
  if post2.valid then
    PostStage();
  end;
  stage2 := next2;
  post2 := nextp2;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "after reset"
begin
  undefine counter;
  undefine templates;
  undefine arrival;
  undefine bin;
  for w : way_t do
    bin[w].valid := false;
  end;

  for t : template_t do
    valid[t] := false;
    taken[t] := false;
  end;
  undefine pointer;
  undefine cache;
  for s : slot_t do
    cache[s].state := FREE;
  end;
  undefine queue;
  queued := 0;
  ClearMiss(writeback);
  ClearMiss(gather);
  ClearMiss(install);
  recent := false;
  waited := 0;
  ClearDesc(stage1);
  ClearDesc(stage2);
  ClearPost(post1);
  ClearPost(post2);

  undefine waiting;
  posted := 0;
  undefine ghost;
  for t : template_t do
    ghost[t].state := UNUSED;
  end;
end;

-- ----------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------

ruleset h : post_offer_t do
  rule "edge, no descriptor"
    true
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := NOTHING;
    Edge(offer, h, false);
  end;
end;

ruleset t : template_t; p : part_t; h : post_offer_t do
  rule "edge, later fragment"
    ghost[t].state != UNUSED
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := LATER_OFFER;
    offer.tag := t;
    offer.part := p;
    Edge(offer, h, false);
  end;
end;

-- Any free handle may be taken, which covers the lowest one.
ruleset t : template_t; p : part_t; frags : 1..FRAGS; h : post_offer_t; prefer_post : boolean do
  rule "edge, first fragment"
    (!taken[t] | forall o : template_t do taken[o] end)
    & (!prefer_post | h)
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := FIRST_OFFER;
    offer.tag := t;
    offer.part := p;
    offer.frags := frags;
    Edge(offer, h, prefer_post);
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "one cached map per template"
  forall s : slot_t do forall o : slot_t do
    s = o | cache[s].state != READY | cache[o].state != READY | cache[s].tag != cache[o].tag
  end end;

invariant "handle held by one receive"
  forall t : template_t do
    (ghost[t].state != UNUSED -> taken[t])
    & (valid[t] -> ghost[t].state != UNUSED)
    & ((taken[t] & ghost[t].state = UNUSED)
       -> ((stage1.valid & stage1.kind = FIRST & stage1.handle & stage1.tag = t)
           | (stage2.valid & stage2.kind = FIRST & stage2.handle & stage2.tag = t)))
  end;

-- ----------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------

invariant "cached map equals the applied arrivals"
  forall s : slot_t do
    cache[s].state != READY
    | (ghost[cache[s].tag].state != UNUSED
       & forall q : part_t do cache[s].map[q] = ghost[cache[s].tag].applied[q] end)
  end;

invariant "pointer agrees with the reported partitions"
  forall t : template_t do
    !valid[t] | pointer[t] = ghost[t].reported
  end;

invariant "drained pipeline holds every arrival"
  (stage1.valid | stage2.valid | queued > 0
   | writeback.valid | gather.valid | install.valid)
  |
  forall t : template_t do
    ghost[t].state = UNUSED
    | (ghost[t].state = ACTIVE
       & forall q : part_t do
           q >= ghost[t].count
           | (counter[t][q] = ghost[t].frags - ghost[t].counted[q]
              & ghost[t].applied[q] = (ghost[t].counted[q] = ghost[t].frags))
         end
       & ((exists s : slot_t do cache[s].state = READY & cache[s].tag = t end)
          | forall q : part_t do arrival[t][q] = ghost[t].applied[q] end))
  end;

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

-- The proof pass costs about four times the search, so it is run at the
-- bank size only.
liveness "every template can finish"
  !PROGRESS_CHECK | forall t : template_t do !taken[t] end;
