-- Lane read-modify-write pipeline

-- Interface IDs 1 and 2 share bucket 0 and fill both of its ways. Every
-- further interface ID has a bucket of its own. A third shared ID (table
-- full) or an age limit of 2 takes the state space past the time limit.
const
  WAYS: 2;
  ENTRIES: 2;
  AGE_LIMIT: 1;
  SHARED_IDS: 2;
  INTERFACE_IDS: 3;
  BUCKETS: INTERFACE_IDS - SHARED_IDS + 1;
  FAULT: 0;

type
  Bucket: 0..BUCKETS - 1;
  Way: 0..WAYS - 1;
  Entry: 0..ENTRIES - 1;
  InterfaceId: 1..INTERFACE_IDS;
  Age: 0..AGE_LIMIT;
  WaitCount: 0..3;
  FreeCount: 0..ENTRIES;

  Slot: enum { L0, L1, M };
  Operation: enum { IDLE, LOOKUP, LEARN, AGING, INSERT, REMOVE };
  Requester: enum { WRITE_BACK, AGING_STEP, HOST };
  Outcome: enum {
    HIT, MISS,
    LEARNED, REFRESHED, TABLE_FULL, LEARN_DROPPED,
    AGED, EXPIRED, EMPTY, AGING_SKIPPED,
    INSERTED, PRESENT, REFUSED, REMOVED, NOT_FOUND, NOT_APPLIED
  };

  WayMeta: record
    valid: boolean;
    age: Age;
  end;
  MetaWord: array [Way] of WayMeta;
  InterfaceWords: array [Way] of InterfaceId;
  WayFlags: array [Way] of boolean;

  Binding: record
    valid: boolean;
    interface_id: InterfaceId;
    age: Age;
  end;
  BucketContents: array [Way] of Binding;

  PendingEntry: record
    valid: boolean;
    bucket: Bucket;
    meta: MetaWord;
    interface_id: InterfaceWords;
    written: WayFlags;
  end;

  StageOp: record
    operation: Operation;
    interface_id: InterfaceId;
    bucket: Bucket;
    bypass: boolean;
    bypass_entry: Entry;
  end;

  Request: record
    waiting: boolean;
    wait: WaitCount;
  end;

  Placement: record
    valid: boolean;
    bucket: Bucket;
    way: Way;
  end;

var
  slot: Slot;
  meta_sram: array [Bucket] of MetaWord;
  interface_sram: array [Bucket] of InterfaceWords;
  buffer: array [Entry] of PendingEntry;
  stage3: StageOp;
  aging: Request;
  host: Request;
  last_grant: Requester;
  write_back_next: Entry;
  golden: array [Bucket] of BucketContents;
  previous_learn: Placement;

function BucketOf(id: InterfaceId): Bucket;
begin
  if id <= SHARED_IDS then
    return 0;
  endif;
  return id - SHARED_IDS;
end;

function Writes(outcome: Outcome): boolean;
begin
  return outcome = LEARNED | outcome = REFRESHED | outcome = AGED
       | outcome = EXPIRED | outcome = INSERTED | outcome = PRESENT
       | outcome = REMOVED;
end;

function NotDone(operation: Operation): Outcome;
begin
  switch operation
  case LEARN:
    return LEARN_DROPPED;
  case AGING:
    return AGING_SKIPPED;
  else
    return NOT_APPLIED;
  endswitch;
end;

function SameBinding(a: Binding; b: Binding): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.interface_id = b.interface_id & a.age = b.age;
end;

function SameContents(a: BucketContents; b: BucketContents): boolean;
begin
  return forall w: Way do SameBinding(a[w], b[w]) endforall;
end;

procedure ClearEntry(e: Entry);
begin
  undefine buffer[e];
  buffer[e].valid := false;
end;

function FreeEntries(): FreeCount;
var count: FreeCount;
begin
  count := 0;
  for e: Entry do
    if !buffer[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function LowestFree(): Entry;
begin
  for e: Entry do
    if !buffer[e].valid then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

-- Merge a bucket from its macro words and an optional pending entry
function ReadBucket(b: Bucket; use_entry: boolean; e: Entry): BucketContents;
var meta: MetaWord;
var contents: BucketContents;
begin
  if use_entry then
    meta := buffer[e].meta;
  else
    meta := meta_sram[b];
  endif;

  for w: Way do
    undefine contents[w];
    contents[w].valid := meta[w].valid;
    if meta[w].valid then
      contents[w].age := meta[w].age;
      if use_entry & buffer[e].written[w] then
        contents[w].interface_id := buffer[e].interface_id[w];
      else
        contents[w].interface_id := interface_sram[b][w];
      endif;
    endif;
  endfor;
  return contents;
end;

function PendingFor(b: Bucket; var e: Entry): boolean;
begin
  for i: Entry do
    if buffer[i].valid & buffer[i].bucket = b then
      e := i;
      return true;
    endif;
  endfor;
  return false;
end;

function MatchesGolden(b: Bucket): boolean;
var e: Entry;
var contents: BucketContents;
begin
  if PendingFor(b, e) then
    contents := ReadBucket(b, true, e);
  else
    contents := ReadBucket(b, false, 0);
  endif;
  return SameContents(contents, golden[b]);
end;

-- Apply one operation to a bucket
procedure Apply(operation: Operation; id: InterfaceId;
                var contents: BucketContents; var changed: WayFlags;
                var outcome: Outcome; var way: Way);
var found: boolean;
begin
  for w: Way do
    changed[w] := false;
  endfor;
  undefine way;

  -- find the binding
  found := false;
  if operation != AGING then
    for w: Way do
      if !found & contents[w].valid then
        if contents[w].interface_id = id then
          found := true;
          way := w;
        endif;
      endif;
    endfor;
  endif;

  switch operation
  case LOOKUP:
    outcome := (found ? HIT : MISS);

  case LEARN, INSERT:
    if found then
      contents[way].age := 0;
      outcome := (operation = LEARN ? REFRESHED : PRESENT);
    else
      for w: Way do
        if !found & !contents[w].valid then
          found := true;
          way := w;
        endif;
      endfor;
      if found then
        contents[way].valid := true;
        contents[way].interface_id := id;
        contents[way].age := 0;
        changed[way] := true;
        outcome := (operation = LEARN ? LEARNED : INSERTED);
      else
        outcome := (operation = LEARN ? TABLE_FULL : REFUSED);
      endif;
    endif;

  case REMOVE:
    if found then
      undefine contents[way];
      contents[way].valid := false;
      outcome := REMOVED;
    else
      outcome := NOT_FOUND;
    endif;

  case AGING:
    outcome := EMPTY;
    for w: Way do
      if contents[w].valid then
        outcome := AGED;
        if contents[w].age < AGE_LIMIT then
          contents[w].age := contents[w].age + 1;
        endif;
      endif;
    endfor;
    for w: Way do
      if !found & contents[w].valid then
        if contents[w].age >= AGE_LIMIT then
          found := true;
          way := w;
        endif;
      endif;
    endfor;
    if found then
      undefine contents[way];
      contents[way].valid := false;
      outcome := EXPIRED;
    endif;

  else
    error "operation without a bucket";
  endswitch;
end;

-- Choose the next requester of an M cycle in turn
function Grant(write_back: boolean; aging_step: boolean; host_access: boolean): Requester;
var candidate: Requester;
begin
  candidate := last_grant;
  for i: 0..2 do
    switch candidate
    case WRITE_BACK:
      candidate := AGING_STEP;
    case AGING_STEP:
      candidate := HOST;
    case HOST:
      candidate := WRITE_BACK;
    endswitch;
    if (candidate = WRITE_BACK & write_back)
     | (candidate = AGING_STEP & aging_step)
     | (candidate = HOST & host_access) then
      return candidate;
    endif;
  endfor;
  error "grant without a requester";
end;

-- Count a missed M cycle and hold the three-cycle bound
procedure CountWait(var wait: WaitCount);
begin
  assert wait < 2 "request waited more than three M cycles";
  wait := wait + 1;
end;

procedure Cycle(input: Operation; input_id: InterfaceId; aging_bucket: Bucket);
var next: StageOp;
var granted: boolean;
var grant: Requester;
var any_pending: boolean;
var e: Entry;
var b: Bucket;
var use_entry: boolean;
var view: BucketContents;
var expected: BucketContents;
var changed: WayFlags;
var expected_changed: WayFlags;
var outcome: Outcome;
var expected_outcome: Outcome;
var way: Way;
var expected_way: Way;
var update: boolean;
var target: Entry;
var merged: PendingEntry;
var need: FreeCount;
var free_at_start: FreeCount;
var lowest_free: Entry;
var written_back: boolean;
var write_back_entry: Entry;
var placed: Placement;
begin
  free_at_start := FreeEntries();
  if free_at_start > 0 then
    lowest_free := LowestFree();
  endif;
  any_pending := free_at_start < ENTRIES;

  -- select the stage 2 operation
  undefine next;
  next.operation := IDLE;
  granted := false;
  if slot = M then
    if any_pending | aging.waiting | host.waiting then
      grant := Grant(any_pending, aging.waiting, host.waiting);
      granted := true;
      last_grant := grant;
    endif;

    if granted & grant = AGING_STEP then
      next.operation := AGING;
      next.bucket := aging_bucket;
      undefine aging;
      aging.waiting := false;
    elsif aging.waiting then
      CountWait(aging.wait);
    endif;

    if granted & grant = HOST then
      next.operation := input;
      next.interface_id := input_id;
      next.bucket := BucketOf(input_id);
      undefine host;
      host.waiting := false;
    elsif host.waiting then
      CountWait(host.wait);
    endif;

  elsif input != IDLE then
    assert input = LOOKUP | input = LEARN "descriptor in an M slot";
    next.operation := input;
    next.interface_id := input_id;
    next.bucket := BucketOf(input_id);
  endif;

  -- register the bypass select in stage 2
  if next.operation != IDLE then
    next.bypass := false;
    if PendingFor(next.bucket, e) then
      next.bypass := true;
      next.bypass_entry := e;
    elsif FAULT != 1 & stage3.operation != IDLE & free_at_start > 0 then
      if stage3.bucket = next.bucket then
        next.bypass := true;
        next.bypass_entry := lowest_free;
      endif;
    endif;
    if !next.bypass then
      undefine next.bypass_entry;
    endif;
  endif;

  -- read, compare and form the update in stage 3
  update := false;
  undefine placed;
  placed.valid := false;
  if stage3.operation != IDLE then
    b := stage3.bucket;
    use_entry := false;
    if stage3.bypass then
      if FAULT = 3 then
        use_entry := true;
      else
        use_entry := buffer[stage3.bypass_entry].valid
                   & buffer[stage3.bypass_entry].bucket = b;
      endif;
    endif;
    if use_entry then
      e := stage3.bypass_entry;
    else
      e := 0;
    endif;
    view := ReadBucket(b, use_entry, e);
    assert SameContents(view, golden[b]) "stage 3 sees a stale bucket";

    expected := golden[b];
    Apply(stage3.operation, stage3.interface_id, view, changed, outcome, way);
    Apply(stage3.operation, stage3.interface_id, expected, expected_changed,
          expected_outcome, expected_way);
    assert outcome = expected_outcome "outcome differs from the golden table";

    -- take an entry for the update
    if Writes(outcome) then
      if use_entry then
        update := true;
        target := stage3.bypass_entry;
        merged := buffer[target];
      else
        assert !PendingFor(b, e) "second entry for one bucket";
        need := (stage3.operation = LEARN ? 2 : 1);
        if free_at_start >= need then
          update := true;
          target := lowest_free;
          undefine merged;
          for w: Way do
            merged.written[w] := false;
          endfor;
        else
          outcome := NotDone(stage3.operation);
        endif;
      endif;
    endif;

    -- check learns against the golden table
    if stage3.operation = LEARN & outcome = LEARNED then
      for w: Way do
        if golden[b][w].valid then
          assert SameBinding(golden[b][w], expected[w]) "learn evicted a binding";
        endif;
      endfor;
      if previous_learn.valid & previous_learn.bucket = b then
        assert previous_learn.way != way "two learns took one way";
      endif;
      if next.operation = LEARN & next.bucket = b then
        placed.valid := true;
        placed.bucket := b;
        placed.way := way;
      endif;
    endif;

    if update then
      golden[b] := expected;
      merged.valid := true;
      merged.bucket := b;
      for w: Way do
        merged.meta[w].valid := view[w].valid;
        if view[w].valid then
          merged.meta[w].age := view[w].age;
          merged.written[w] := merged.written[w] | changed[w];
        else
          undefine merged.meta[w].age;
          merged.written[w] := false;
        endif;
        if merged.written[w] then
          merged.interface_id[w] := view[w].interface_id;
        else
          undefine merged.interface_id[w];
        endif;
      endfor;
    endif;
  endif;
  previous_learn := placed;

  -- write one entry back in an M cycle
  written_back := false;
  if granted & grant = WRITE_BACK then
    write_back_entry := write_back_next;
    while !buffer[write_back_entry].valid do
      write_back_entry := (write_back_entry + 1) % ENTRIES;
    endwhile;
    b := buffer[write_back_entry].bucket;
    meta_sram[b] := buffer[write_back_entry].meta;
    for w: Way do
      if !buffer[write_back_entry].meta[w].valid then
        undefine interface_sram[b][w];
      elsif buffer[write_back_entry].written[w] | FAULT = 4 then
        interface_sram[b][w] := buffer[write_back_entry].interface_id[w];
      endif;
    endfor;
    ClearEntry(write_back_entry);
    write_back_next := (write_back_entry + 1) % ENTRIES;
    written_back := true;
  endif;

  -- store the update at the end of the cycle
  if update then
    buffer[target] := merged;
    if FAULT = 2 & written_back & target = write_back_entry then
      ClearEntry(target);
    endif;
  endif;

  -- advance the stages and the slot counter
  stage3 := next;
  switch slot
  case L0:
    slot := L1;
  case L1:
    slot := M;
  case M:
    slot := L0;
  endswitch;
end;

startstate "reset"
begin
  slot := L0;
  for b: Bucket do
    for w: Way do
      meta_sram[b][w].valid := false;
      undefine meta_sram[b][w].age;
      undefine interface_sram[b][w];
      undefine golden[b][w];
      golden[b][w].valid := false;
    endfor;
  endfor;
  for e: Entry do
    ClearEntry(e);
  endfor;
  undefine stage3;
  stage3.operation := IDLE;
  undefine aging;
  aging.waiting := false;
  undefine host;
  host.waiting := false;
  last_grant := HOST;
  write_back_next := 0;
  undefine previous_learn;
  previous_learn.valid := false;
end;

-- Run one clock cycle
-- A descriptor enters stage 2 in an L slot. In an M slot the same choice
-- gives the command of a granted host request, and the bucket of a granted
-- aging step is chosen alongside, so waiting requests carry no payload.
ruleset input: Operation; input_id: InterfaceId; aging_bucket: Bucket do
  rule "cycle"
    (slot != M
     & (input = IDLE | input = LOOKUP | input = LEARN)
     & (input != IDLE | input_id = 1)
     & aging_bucket = 0)
    | (slot = M
       & (input = INSERT | input = REMOVE)
       & (host.waiting | (input = INSERT & input_id = 1))
       & (aging.waiting | aging_bucket = 0))
  ==>
  begin
    Cycle(input, input_id, aging_bucket);
  end;
endruleset;

-- Raise an aging step after the previous one is done
rule "aging request"
  !aging.waiting & stage3.operation != AGING
==>
begin
  aging.waiting := true;
  aging.wait := 0;
end;

-- Raise a host command after the previous one is done
rule "host command"
  !host.waiting & stage3.operation != INSERT & stage3.operation != REMOVE
==>
begin
  host.waiting := true;
  host.wait := 0;
end;

invariant "one entry per bucket"
  forall i: Entry do forall j: Entry do
    (i != j & buffer[i].valid & buffer[j].valid) -> buffer[i].bucket != buffer[j].bucket
  endforall endforall;

invariant "macro and pending words hold the golden table"
  forall b: Bucket do MatchesGolden(b) endforall;
