-- ======================================================================
-- pipeline.m    Fragment pipeline and map cache of tme, cycle by cycle
-- ======================================================================

const
  MISS_ALLOCATE    : true;
  INSTALL_ALLOCATE : true;
  STAGE_B_FORWARD  : true;
  WRITEBACK_WAIT   : true;

  TEMPLATES      : 4;
  ENTRIES        : 3;
  BANKS          : 2;
  PARTS          : 3;
  COUNT          : 2;
  FRAGS          : 1;
  WAYS           : 2;
  DEPTH          : 8;
  LATER_ROOM     : 2;
  FIRST_ROOM     : 4;
  POSTINGS       : false;
  EXTRAS         : false;
  RECEIVES       : 4;
  HOLDS          : false;
  PROGRESS_CHECK : false;

type
  handle_t   : scalarset(TEMPLATES);
  slot_t     : 0..ENTRIES-1;
  part_t     : 0..PARTS-1;
  count_t    : 1..PARTS;
  pointer_t  : 0..PARTS;
  frags_t    : 0..FRAGS;
  way_t      : 0..WAYS-1;
  position_t : 0..WAYS;
  depth_t    : 0..DEPTH;
  reserve_t  : 0..3;
  map_t      : array[part_t] of boolean;
  word_t     : array[part_t] of frags_t;

  way_r : record
    valid    : boolean;
    count    : count_t;
    older    : array[way_t] of boolean;
    position : way_t;
  end;
  bin_t : array[way_t] of way_r;

  op_t : enum { EVENT, COMPLETE, INSTALL, MISS };

  item_r : record
    op    : op_t;
    tag   : handle_t;
    part  : part_t;
    count : count_t;
    own   : boolean;
  end;

  slot_r : record
    valid : boolean;
    tag   : handle_t;
    map   : map_t;
    age   : slot_t;
  end;

  stage_r_r : record
    valid : boolean;
    item  : item_r;
    slot  : slot_t;
  end;

  stage_b_r : record
    valid   : boolean;
    item    : item_r;
    slot    : slot_t;
    map     : map_t;
    pointer : pointer_t;
  end;

  store_r : record
    valid   : boolean;
    tag     : handle_t;
    pointer : pointer_t;
    release : boolean;
  end;

  outcome_t : enum { COUNTED, BAD_HANDLE, PARTITION_RANGE, EXTRA_FRAGMENT,
                     BOUND, UNEXPECTED, NO_TEMPLATE,
                     STORED, REJECTED };

  desc_kind_t : enum { LATER, FIRST };

  desc_r : record
    valid  : boolean;
    kind   : desc_kind_t;
    tag    : handle_t;
    handle : boolean;
    part   : part_t;
    frags  : frags_t;
    expect : outcome_t;
    either : boolean;
    before : frags_t;
    word   : word_t;
    count  : count_t;
    bin    : bin_t;
  end;

  entries_r : record
    reserve : reserve_t;
    tag     : handle_t;
    part    : part_t;
    items   : 0..2;
    item    : array[0..1] of item_r;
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
  counter   : array[handle_t] of word_t;
  templates : array[handle_t] of count_t;
  arrival   : array[handle_t] of map_t;
  bin       : bin_t;

  -- flops
  bound     : array[handle_t] of boolean;
  pointer   : array[handle_t] of pointer_t;
  store     : store_r;
  cache     : array[slot_t] of slot_r;
  queue     : array[0..DEPTH-1] of item_r;
  queued    : depth_t;
  stage_r   : stage_r_r;
  stage_b   : stage_b_r;
  stage1    : desc_r;
  stage2    : entries_r;
  post1     : post_r;
  post2     : post_r;

  -- reference
  waiting   : array[way_t] of count_t;
  posted    : position_t;
  receives  : 0..RECEIVES;
  ghost     : array[handle_t] of ghost_r;

-- ----------------------------------------------------------------------
-- Common
-- ----------------------------------------------------------------------

function Bank(part : part_t) : part_t;
begin
  return part % BANKS;
end;

-- The search spans the whole map, as in the RTL, because no bit at or
-- above the count is ever set.
function FirstZero(map : map_t) : pointer_t;
var next : pointer_t;
begin
  next := 0;
  while next < PARTS & map[next] do
    next := next + 1;
  end;
  return next;
end;

function Defined(map : map_t) : boolean;
begin
  return forall q : part_t do !isundefined(map[q]) end;
end;

function Cached(t : handle_t) : boolean;
begin
  return exists s : slot_t do cache[s].valid & cache[s].tag = t end;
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

-- Words that a freed handle leaves in the macros are marked undefined,
-- so a read of them before the next bind writes them stops the run.
procedure FreeTemplate(t : handle_t);
begin
  bound[t] := false;
  undefine counter[t];
  undefine templates[t];
  undefine arrival[t];
  undefine ghost[t];
  ghost[t].state := UNUSED;
end;

-- ----------------------------------------------------------------------
-- Counter stage and bucket store, cycle 2
-- ----------------------------------------------------------------------

procedure Entry(var entries : entries_r; op : op_t);
begin
  undefine entries.item[entries.items];
  entries.item[entries.items].op := op;
  entries.items := entries.items + 1;
end;

procedure LaterStage(var entries : entries_r);
var outcome : outcome_t;
    t : handle_t;
    p : part_t;
begin
  t := stage1.tag;
  p := stage1.part;
  entries.reserve := 1;
  entries.tag := t;
  entries.part := p;
  if !bound[t] then
    outcome := BAD_HANDLE;
  elsif p >= stage1.count then
    outcome := PARTITION_RANGE;
  elsif stage1.word[p] = 0 then
    outcome := EXTRA_FRAGMENT;
  else
    outcome := COUNTED;
  end;
  assert outcome = stage1.expect | (stage1.either & outcome = BAD_HANDLE)
    "fragment outcome differs from the order of acceptance";
  cover "finishing template answers EXTRA_FRAGMENT" !EXTRAS | (stage1.either & outcome = EXTRA_FRAGMENT);
  cover "finished template answers BAD_HANDLE" !EXTRAS | (stage1.either & outcome = BAD_HANDLE);

  if outcome != COUNTED then
    Entry(entries, EVENT);
    return;
  end;

  assert stage1.word[p] = stage1.before "counter lost a decrement";
  for q : part_t do
    if Bank(q) = Bank(p) then
      counter[t][q] := stage1.word[q];
    end;
  end;
  counter[t][p] := stage1.word[p] - 1;
  if stage1.word[p] = 1 then
    Entry(entries, COMPLETE);
    entries.item[0].tag := t;
    entries.item[0].part := p;
    entries.item[0].count := stage1.count;
    entries.item[0].own := true;
  end;
end;

procedure FirstStage(var entries : entries_r);
var found : boolean;
    w : way_t;
    t : handle_t;
    count : count_t;
    ways : bin_t;
    outcome : outcome_t;
begin
  entries.reserve := 3;
  ways := stage1.bin;
  if POSTINGS then
    w := OldestWay(ways, found);
  else
    found := true;
  end;
  if !found then
    outcome := UNEXPECTED;
  elsif !stage1.handle then
    outcome := NO_TEMPLATE;
  else
    outcome := BOUND;
  end;
  assert outcome = stage1.expect "bind outcome differs from the order of acceptance";
  cover "bind finds no receive" !POSTINGS | outcome = UNEXPECTED;
  cover "bind finds no free handle" RECEIVES <= TEMPLATES | outcome = NO_TEMPLATE;

  -- BIND, UNEXPECTED or NO_TEMPLATE
  Entry(entries, EVENT);
  if outcome != BOUND then
    return;
  end;

  t := stage1.tag;
  if POSTINGS then
    assert ways[w].position = 0 "bind took a receive that is not the oldest";
    count := ways[w].count;
    RemoveWay(ways, w);
    bin := ways;
  else
    count := COUNT;
  end;
  templates[t] := count;
  bound[t] := true;

  Entry(entries, INSTALL);
  entries.item[1].tag := t;
  entries.item[1].part := stage1.part;
  entries.item[1].count := count;
  entries.item[1].own := stage1.part < count & stage1.frags = 1;
end;

procedure PostStage(var next : post_r);
var ways : bin_t;
    found : boolean;
    slot : way_t;
    used : position_t;
    outcome : outcome_t;
begin
  ways := post1.bin;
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
    ways[slot].count := post1.count;
    ways[slot].position := used;
    outcome := STORED;
  else
    outcome := REJECTED;
  end;
  assert outcome = post1.expect "posting outcome differs from the order of acceptance";
  bin := ways;

  -- REJECTED enters the queue, a stored posting only holds its credit
  undefine next;
  next.valid := true;
  next.expect := outcome;
end;

-- ----------------------------------------------------------------------
-- Issue, cycle 1, with the reference at acceptance
-- ----------------------------------------------------------------------

procedure IssueLater(t : handle_t; p : part_t; var next : desc_r);
begin
  -- reached only with two fragments a partition
  cover "counter word read in the cycle after its write"
    FRAGS = 1 | (stage2.reserve = 1 & stage2.tag = t & Bank(stage2.part) = Bank(p)
                 & (stage2.items = 0 | stage2.item[0].op = COMPLETE)
                 & ghost[t].state != UNUSED & ghost[t].counted[p] < ghost[t].frags);

  undefine next;
  next.valid := true;
  next.kind := LATER;
  next.tag := t;
  next.part := p;
  next.either := false;

  -- counter bank of p and template store
  next.word := counter[t];
  for q : part_t do
    if Bank(q) != Bank(p) then
      undefine next.word[q];
    end;
  end;
  if !isundefined(templates[t]) then
    next.count := templates[t];
  end;

  alias g : ghost[t] do
    if g.state = UNUSED then
      next.expect := BAD_HANDLE;
    elsif p >= g.count then
      next.expect := PARTITION_RANGE;
    elsif g.counted[p] = g.frags then
      next.expect := EXTRA_FRAGMENT;
    else
      next.expect := COUNTED;
      next.before := g.frags - g.counted[p];
      g.counted[p] := g.counted[p] + 1;
      if forall q : part_t do q >= g.count | g.counted[q] = g.frags end then
        g.state := FINISHING;
      end;
    end;

    -- The last fragment has been counted but the release may not have
    -- cleared the bound flag yet, so both answers are correct.
    if g.state = FINISHING & next.expect != COUNTED then
      next.either := true;
    end;
  end;
end;

procedure IssueFirst(p : part_t; frags : frags_t; choice : handle_t; var next : desc_r);
var t : handle_t;
begin
  undefine next;
  next.valid := true;
  next.kind := FIRST;
  next.part := p;
  next.frags := frags;
  next.bin := bin;

  cover "handle bound again with a fragment of its last owner in cycle 3"
    RECEIVES <= TEMPLATES | (!bound[choice] & stage2.reserve = 1 & stage2.tag = choice);

  -- Word 2H of every counter bank is written whether or not a receive
  -- matches, which is harmless because only a bind sets the bound flag.
  next.handle := !bound[choice];
  if next.handle then
    next.tag := choice;
    for q : part_t do
      counter[choice][q] := frags;
    end;
    counter[choice][p] := frags - 1;
  end;

  if POSTINGS & posted = 0 then
    next.expect := UNEXPECTED;
  elsif forall o : handle_t do ghost[o].state != UNUSED end then
    next.expect := NO_TEMPLATE;
  else
    next.expect := BOUND;
  end;
  if next.expect != BOUND then
    return;
  end;

  assert next.handle "bind refused while a handle is free";
  if !POSTINGS then
    receives := receives - 1;
  end;
  t := next.tag;
  assert ghost[t].state = UNUSED "handle given to two receives";
  alias g : ghost[t] do
    g.state := ACTIVE;
    g.frags := frags;
    g.count := POSTINGS ? waiting[0] : COUNT;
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

  if POSTINGS then
    for w : way_t do
      if w + 1 < posted then
        waiting[w] := waiting[w + 1];
      end;
    end;
    posted := posted - 1;
    undefine waiting[posted];
  end;
end;

procedure IssuePost(count : count_t; var next : post_r);
begin
  undefine next;
  next.valid := true;
  next.count := count;
  next.bin := bin;
  receives := receives - 1;
  if posted = WAYS then
    next.expect := REJECTED;
  else
    next.expect := STORED;
    waiting[posted] := count;
    posted := posted + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------

type
  offer_kind_t : enum { NOTHING, LATER_OFFER, FIRST_OFFER };

  offer_r : record
    kind  : offer_kind_t;
    tag   : handle_t;
    part  : part_t;
    frags : frags_t;
  end;

-- Every value of the cycle is formed from the registers first, and the
-- registers and memories are written after, as at the clock edge.
procedure Cycle(offer : offer_r; posting : boolean; prefer_post : boolean; hold : boolean);
var
  reserved    : 0..DEPTH+8;
  take_desc   : boolean;
  take_post   : boolean;
  next1       : desc_r;
  nextp1      : post_r;
  next2       : entries_r;
  nextp2      : post_r;

  b_writes    : boolean;
  arrived     : map_t;
  sets_bit    : boolean;
  old         : pointer_t;
  new         : pointer_t;
  advance     : boolean;
  done        : boolean;
  release     : boolean;

  banks_reading : boolean;
  r_map       : map_t;
  r_pointer   : pointer_t;
  next_b      : stage_b_r;

  new_items   : 0..3;
  new_item    : array[0..2] of item_r;
  head_valid  : boolean;
  head_queued : boolean;
  head        : item_r;
  hit         : boolean;
  hit_slot    : slot_t;
  again       : boolean;
  filled_by_miss    : boolean;
  filled_by_install : boolean;
  allocate    : boolean;
  victim      : slot_t;
  write_back  : boolean;
  victim_tag  : handle_t;
  victim_map  : map_t;
  take        : boolean;
  touched     : slot_t;
  next_r      : stage_r_r;
  first_new   : 0..3;
  touched_age : slot_t;
begin
  -- ====================================================================
  -- Ingress
  -- ====================================================================

  reserved := queued + stage2.reserve + (post1.valid ? 1 : 0) + (post2.valid ? 1 : 0);
  if stage1.valid then
    reserved := reserved + (stage1.kind = FIRST ? 3 : 1);
  end;

  take_desc := false;
  if offer.kind = FIRST_OFFER then
    take_desc := !stage1.valid & !post1.valid & reserved + FIRST_ROOM <= DEPTH;
  elsif offer.kind = LATER_OFFER then
    take_desc := !(stage1.valid & (stage1.kind = FIRST | Bank(stage1.part) = Bank(offer.part)))
                 & reserved + LATER_ROOM <= DEPTH;
  end;
  take_post := posting & receives > 0 & !post1.valid & !(stage1.valid & stage1.kind = FIRST)
               & reserved + FIRST_ROOM <= DEPTH;
  cover "bind and posting meet on the bucket store"
    !POSTINGS | (take_desc & take_post & offer.kind = FIRST_OFFER);
  if take_desc & take_post & offer.kind = FIRST_OFFER then
    if prefer_post then
      take_desc := false;
    else
      take_post := false;
    end;
  end;

  -- ====================================================================
  -- Stage B: arrived map, first zero, advance and release
  -- ====================================================================

  b_writes := stage_b.valid & stage_b.item.op != EVENT;
  release := false;
  if b_writes then
    arrived := stage_b.map;
    assert Defined(arrived) "map gathered from a stale bank word";
    sets_bit := stage_b.item.op != INSTALL | stage_b.item.own;
    if stage_b.item.op = INSTALL then
      old := 0;
    else
      old := stage_b.pointer;
    end;
    new := FirstZero(arrived);
    advance := sets_bit & stage_b.item.part = old;
    done := forall q : part_t do q >= stage_b.item.count | arrived[q] end;
    release := advance & done;
  end;

  -- ====================================================================
  -- Stage R: bank read of a miss, map of a hit, pointer read
  -- ====================================================================

  banks_reading := stage_r.valid & stage_r.item.op = MISS;
  if stage_r.valid then
    undefine next_b;
    next_b.valid := true;
    next_b.item := stage_r.item;
    if stage_r.item.op != EVENT then
      next_b.slot := stage_r.slot;
      alias item : stage_r.item do
        for q : part_t do
          r_map[q] := false;
        end;
        if item.op = COMPLETE then
          if STAGE_B_FORWARD & b_writes & stage_b.slot = stage_r.slot then
            cover "stage B forwards its map to stage R" true;
            r_map := arrived;
          else
            assert Defined(cache[stage_r.slot].map) "hit reads a map not yet written";
            r_map := cache[stage_r.slot].map;
          end;
        elsif item.op = MISS then
          assert Defined(arrival[item.tag]) "map gathered from a stale bank word";
          r_map := arrival[item.tag];
        end;
        if item.op != INSTALL | item.own then
          r_map[item.part] := true;
        end;
        next_b.map := r_map;

        -- pointer read one cycle ahead, with the update and the store forwarded
        if item.op = INSTALL then
          undefine next_b.pointer;
        elsif b_writes & stage_b.item.tag = item.tag then
          cover "pointer read takes the update of the same cycle" true;
          next_b.pointer := new;
        elsif store.valid & store.tag = item.tag then
          cover "pointer read takes the pending store" true;
          assert !store.release "pointer read of a released handle";
          next_b.pointer := store.pointer;
        else
          assert !isundefined(pointer[item.tag]) "pointer read of a released handle";
          next_b.pointer := pointer[item.tag];
        end;
      end;
    end;
  else
    undefine next_b;
    next_b.valid := false;
  end;

  -- ====================================================================
  -- Stage A: look-up, allocation and write-back
  -- ====================================================================

  -- entries entering the queue, a posting's first
  new_items := 0;
  if post2.valid & post2.expect = REJECTED then
    undefine new_item[0];
    new_item[0].op := EVENT;
    new_items := 1;
  end;
  for i : 0..1 do
    if i < stage2.items then
      new_item[new_items] := stage2.item[i];
      new_items := new_items + 1;
    end;
  end;

  head_queued := queued > 0;
  head_valid := head_queued | new_items > 0;
  if head_queued then
    head := queue[0];
  elsif new_items > 0 then
    head := new_item[0];
  end;

  hit := false;
  filled_by_miss := false;
  filled_by_install := false;
  again := false;
  allocate := false;
  write_back := false;
  if head_valid & head.op != EVENT then
    for s : slot_t do
      if cache[s].valid & cache[s].tag = head.tag then
        hit := true;
        hit_slot := s;
      end;
    end;
    assert !(hit & head.op = INSTALL) "install finds its handle cached";

    -- Without the allocation at look-up, a completion that finds its
    -- slot still being filled misses again and reads the banks.
    if hit & head.op = COMPLETE then
      if (stage_r.valid & stage_r.item.op = MISS & stage_r.slot = hit_slot)
         | (stage_b.valid & stage_b.item.op = MISS & stage_b.slot = hit_slot) then
        filled_by_miss := true;
        again := !MISS_ALLOCATE;
      end;
      if (stage_r.valid & stage_r.item.op = INSTALL & stage_r.slot = hit_slot)
         | (stage_b.valid & stage_b.item.op = INSTALL & stage_b.slot = hit_slot) then
        filled_by_install := true;
        again := !INSTALL_ALLOCATE;
      end;
    end;

    allocate := head.op = INSTALL | (head.op = COMPLETE & !hit) | again;
    if again then
      victim := hit_slot;
    else
      -- least recently used, else the first empty slot
      for s : slot_t do
        if cache[s].age = ENTRIES - 1 then
          victim := s;
        end;
      end;
      for s := ENTRIES - 1 to 0 by -1 do
        if !cache[s].valid then
          victim := s;
        end;
      end;
      write_back := allocate & cache[victim].valid;
    end;
  end;

  take := head_valid & !hold & !(WRITEBACK_WAIT & write_back & banks_reading);
  cover "completion hits the slot that its miss is filling" TEMPLATES <= ENTRIES | filled_by_miss;
  cover "completion hits the slot that its install is filling" filled_by_install;
  cover "write-back waits for a miss reading the banks"
    TEMPLATES <= ENTRIES | (head_valid & !hold & write_back & banks_reading);
  cover "event room holds the head" !HOLDS | (head_valid & hold);

  if take & write_back then
    assert !banks_reading "arrival banks read and written in one cycle";
    assert !(stage_r.valid & stage_r.item.op != EVENT & stage_r.slot = victim)
           & !(b_writes & stage_b.slot = victim)
      "victim slot has an update in stage R or B";
    assert Defined(cache[victim].map) "write-back of a map not yet written";
    victim_tag := cache[victim].tag;
    victim_map := cache[victim].map;
  end;

  cover "install writes back a map" TEMPLATES <= ENTRIES | (take & write_back & head.op = INSTALL);
  cover "miss writes back a map" TEMPLATES <= ENTRIES | (take & write_back & head.op = COMPLETE);

  if take then
    undefine next_r;
    next_r.valid := true;
    next_r.item := head;
    if head.op != EVENT then
      touched := allocate ? victim : hit_slot;
      next_r.slot := touched;
      if head.op = COMPLETE & (!hit | again) then
        next_r.item.op := MISS;
      end;
    end;
  else
    undefine next_r;
    next_r.valid := false;
  end;

  -- ====================================================================
  -- Clock edge
  -- ====================================================================

  -- issue and cycle 2 of the bucket store and counters
  undefine next1;
  next1.valid := false;
  if take_desc then
    if offer.kind = FIRST_OFFER then
      IssueFirst(offer.part, offer.frags, offer.tag, next1);
    else
      IssueLater(offer.tag, offer.part, next1);
    end;
  end;
  undefine nextp1;
  nextp1.valid := false;
  if take_post then
    IssuePost(COUNT, nextp1);
  end;

  undefine next2;
  next2.reserve := 0;
  next2.items := 0;
  if stage1.valid then
    if stage1.kind = LATER then
      LaterStage(next2);
    else
      FirstStage(next2);
    end;
  end;
  undefine nextp2;
  nextp2.valid := false;
  if post1.valid then
    assert !(stage1.valid & stage1.kind = FIRST) "bind and posting write the bin in one cycle";
    PostStage(nextp2);
  end;

  -- pointer store, one cycle behind the update
  if store.valid then
    if store.release then
      undefine pointer[store.tag];
    else
      pointer[store.tag] := store.pointer;
    end;
  end;
  undefine store;
  store.valid := false;

  -- stage B writes its slot, the pointer store and the reference
  if b_writes then
    alias item : stage_b.item do
    alias g : ghost[item.tag] do
      assert g.state != UNUSED "update for a free handle";
      assert item.count = g.count "update carries a wrong count";
      for q : part_t do
        assert arrived[q] = (g.applied[q] | (sets_bit & q = item.part))
          "map lost an arrival or holds a stale bit";
      end;
      if sets_bit then
        assert g.counted[item.part] = g.frags "arrival before its fragments were counted";
        g.applied[item.part] := true;
      end;
      assert old = g.reported "pointer read differs from the reported partitions";
      if advance then
        g.reported := new;
      else
        assert new = old "pointer moves without an event";
      end;
      assert !done | advance "template done without an advance";
      assert new <= item.count "bit set at or above the count";
    end;
    end;

    cache[stage_b.slot].map := arrived;
    store.valid := true;
    store.tag := stage_b.item.tag;
    store.pointer := new;
    store.release := release;

    -- slot dropped without a write-back
    if release then
      assert !(take & allocate & victim = stage_b.slot) "released slot allocated in the same cycle";
      undefine cache[stage_b.slot].tag;
      undefine cache[stage_b.slot].map;
      cache[stage_b.slot].valid := false;
      FreeTemplate(stage_b.item.tag);
    end;
  end;

  -- stage A allocates, writes back and ages
  if take then
    if write_back then
      arrival[victim_tag] := victim_map;
    end;
    if head.op != EVENT then
      touched_age := cache[touched].age;
      for s : slot_t do
        if s = touched then
          cache[s].age := 0;
        elsif cache[s].age < touched_age then
          cache[s].age := cache[s].age + 1;
        end;
      end;
      if allocate then
        cache[victim].valid := true;
        cache[victim].tag := head.tag;
        undefine cache[victim].map;
      end;
    end;
  end;

  -- completion queue
  first_new := 0;
  if take then
    if head_queued then
      for i : 0..DEPTH-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[DEPTH - 1];
      queued := queued - 1;
    else
      first_new := 1;
    end;
  end;
  for i : 0..2 do
    if first_new <= i & i < new_items then
      assert queued < DEPTH "completion queue overflow";
      queue[queued] := new_item[i];
      queued := queued + 1;
    end;
  end;

  stage_b := next_b;
  stage_r := next_r;
  stage1 := next1;
  stage2 := next2;
  post1 := nextp1;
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

  for t : handle_t do
    bound[t] := false;
  end;
  undefine pointer;
  undefine store;
  store.valid := false;
  undefine cache;
  for s : slot_t do
    cache[s].valid := false;
    cache[s].age := s;
  end;
  undefine queue;
  queued := 0;
  undefine stage_r;
  stage_r.valid := false;
  undefine stage_b;
  stage_b.valid := false;
  ClearDesc(stage1);
  undefine stage2;
  stage2.reserve := 0;
  stage2.items := 0;
  ClearPost(post1);
  ClearPost(post2);

  undefine waiting;
  posted := 0;
  receives := RECEIVES;
  undefine ghost;
  for t : handle_t do
    ghost[t].state := UNUSED;
  end;
end;

-- ----------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------

ruleset posting : boolean; hold : boolean do
  rule "cycle, no descriptor"
    (POSTINGS | !posting) & (HOLDS | !hold)
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := NOTHING;
    Cycle(offer, posting, false, hold);
  end;
end;

ruleset t : handle_t; p : part_t; posting : boolean; hold : boolean do
  rule "cycle, later fragment"
    ghost[t].state != UNUSED & (POSTINGS | !posting) & (HOLDS | !hold)
    & (EXTRAS | (p < ghost[t].count & ghost[t].counted[p] < ghost[t].frags))
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := LATER_OFFER;
    offer.tag := t;
    offer.part := p;
    Cycle(offer, posting, false, hold);
  end;
end;

-- Any free handle may be taken, which covers the lowest one.
ruleset t : handle_t; p : part_t; frags : 1..FRAGS; posting : boolean;
        prefer_post : boolean; hold : boolean do
  rule "cycle, first fragment"
    (!bound[t] | forall o : handle_t do bound[o] end)
    & (POSTINGS | (!posting & receives > 0)) & (!prefer_post | posting) & (HOLDS | !hold)
  ==>
  var offer : offer_r;
  begin
    undefine offer;
    offer.kind := FIRST_OFFER;
    offer.tag := t;
    offer.part := p;
    offer.frags := frags;
    Cycle(offer, posting, prefer_post, hold);
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "one slot per handle"
  forall s : slot_t do forall o : slot_t do
    s = o | !cache[s].valid | !cache[o].valid | cache[s].tag != cache[o].tag
  end end;

invariant "ages are distinct"
  forall s : slot_t do forall o : slot_t do
    s = o | cache[s].age != cache[o].age
  end end;

invariant "slot held by a bound handle"
  forall s : slot_t do
    !cache[s].valid | bound[cache[s].tag]
  end;

invariant "handle held by one receive"
  forall t : handle_t do
    (bound[t] -> ghost[t].state != UNUSED)
    & ((ghost[t].state != UNUSED & !bound[t])
       -> (stage1.valid & stage1.kind = FIRST & stage1.handle & stage1.tag = t))
  end;

-- ----------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------

invariant "slot map equals the applied arrivals"
  forall s : slot_t do
    !cache[s].valid | !Defined(cache[s].map)
    | forall q : part_t do cache[s].map[q] = ghost[cache[s].tag].applied[q] end
  end;

invariant "evicted map is held by its bank word"
  forall t : handle_t do
    ghost[t].state = UNUSED | Cached(t)
    | (forall q : part_t do !ghost[t].applied[q] end)
    | (Defined(arrival[t])
       & forall q : part_t do arrival[t][q] = ghost[t].applied[q] end)
  end;

invariant "drained pipeline holds every arrival"
  (stage1.valid | stage2.items > 0 | post1.valid | post2.valid | queued > 0
   | stage_r.valid | stage_b.valid)
  |
  forall t : handle_t do
    ghost[t].state = UNUSED
    | (ghost[t].state = ACTIVE
       & forall q : part_t do
           q >= ghost[t].count
           | (counter[t][q] = ghost[t].frags - ghost[t].counted[q]
              & ghost[t].applied[q] = (ghost[t].counted[q] = ghost[t].frags))
         end)
  end;

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

liveness "every template can finish"
  !PROGRESS_CHECK | forall t : handle_t do !bound[t] end;
