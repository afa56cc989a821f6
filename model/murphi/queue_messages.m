-- Queue protocol messages

const
  QUEUES: 2;
  RINGS: 2;
  INDEXES: 6;
  RING_WORDS: 3;
  LOW_MARK: 1;
  HIGH_MARK: 2;
  BUFFERS: 2;
  BUFFER_SLOTS: 2;
  FILL_LIMIT: 1;
  LISTS: 2;
  TAGS: 2;
  CREDITS: 1;
  FRAMES_PER_QUEUE: 2;
  SEQS: 2;
  ALLOC_SLOTS: 1;

type
  Queue: 0..QUEUES-1;
  Ring: 0..RINGS-1;
  Index: 0..INDEXES-1;
  Fresh: 0..INDEXES+RINGS;
  WordCount: 0..RING_WORDS;
  Buffer: 0..BUFFERS-1;
  Slot: 0..BUFFER_SLOTS-1;
  SlotCount: 0..BUFFER_SLOTS;
  List: 0..LISTS-1;
  SpillCount: 0..INDEXES;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Credit: 0..CREDITS;
  Seq: 0..SEQS-1;
  Frames: 0..FRAMES_PER_QUEUE;
  AllocCount: 0..ALLOC_SLOTS;
  Owners: 0..INDEXES*2;

  FrameKind: enum {DataFrame, SpillFrame};
  Frame: record
    kind: FrameKind;
    queue: Queue;
    seq: Seq;
    successor: Index;
    ring: Ring;
    link: Index;
    slots: array [Slot] of Index;
  end;

  BufferState: enum {Free, Collecting, Queued, Filling, Serving};
  IndexBuffer: record
    state: BufferState;
    ring: Ring;
    count: SlotCount;
    slots: array [Slot] of Index;
  end;

  -- A tag's use names the message that travels on it: a read or a fill
  -- to the memory, or a returned frame held for the fabric.
  TagUse: enum {TagFree, TagRead, TagHeld, TagFill};
  TagEntry: record
    use: TagUse;
    queue: Queue;
    buffer: Buffer;
    list: List;
    address: Index;
  end;

  WriteStage: enum {WriteIdle, WriteData, WriteSpill};

  ReturnedFrame: record
    queue: Queue;
    seq: Seq;
    tag: Tag;
  end;

var
  -- DRAM
  memory: array [Index] of Frame;

  -- partition
  sent: array [Queue] of Frames;
  stored: array [Queue] of Frames;
  in_system: array [Queue] of Frames;
  write_seq: array [Queue] of Seq;

  -- write path and tail words
  tail: array [Queue] of Index;
  write_stage: WriteStage;
  write_address: Index;
  write_frame: Frame;
  write_list: List;
  enq_done: array [Queue] of Frames;

  -- free cache
  fresh: array [Ring] of Fresh;
  in_ring: array [Index] of boolean;
  ring_count: array [Ring] of WordCount;
  rotation: Ring;
  alloc: array [AllocCount] of Index;
  alloc_count: AllocCount;
  buffers: array [Buffer] of IndexBuffer;
  spilled: array [Ring] of SpillCount;
  list_head: array [Ring] of array [List] of Index;
  fill_out: array [Ring] of array [List] of boolean;

  -- scheduler and head words
  head: array [Queue] of Index;
  credit: Credit;
  seen: array [Queue] of boolean;
  inflight: array [Queue] of boolean;
  returned: array [Queue] of boolean;
  tags: array [Tag] of TagEntry;
  reads_in_flight: array [Ring] of TagCount;
  read_seq: array [Queue] of Seq;
  deq_done: array [Queue] of Frames;

  -- read buffer and fabric
  order: array [0..TAGS-1] of ReturnedFrame;
  order_count: TagCount;
  fabric_seq: array [Queue] of Seq;

function ring_of(i: Index): Ring;
begin
  return i % RINGS;
end;

function next_seq(s: Seq): Seq;
begin
  return (s + 1) % SEQS;
end;

function free_tag(): TagCount;
begin
  for t: Tag do
    if tags[t].use = TagFree then return t; endif;
  endfor;
  return TAGS;
end;

function tags_in(u: TagUse): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do
    if tags[t].use = u then n := n + 1; endif;
  endfor;
  return n;
end;

function collecting_buffer(r: Ring): 0..BUFFERS;
begin
  for b: Buffer do
    if buffers[b].state = Collecting & buffers[b].ring = r & buffers[b].count < BUFFER_SLOTS then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

function has_collecting(r: Ring): boolean;
begin
  return exists b: Buffer do buffers[b].state = Collecting & buffers[b].ring = r end;
end;

function waits_for_spill(r: Ring): boolean;
begin
  return ring_count[r] > HIGH_MARK & !has_collecting(r);
end;

function fill_or_serve_count(): 0..BUFFERS;
var n: 0..BUFFERS;
begin
  n := 0;
  for b: Buffer do
    if buffers[b].state = Filling | buffers[b].state = Serving then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_outstanding(r: Ring): boolean;
begin
  return exists j: List do fill_out[r][j] end;
end;

function has_index(r: Ring): boolean;
begin
  return ring_count[r] > 0
       | fresh[r] < INDEXES
       | exists b: Buffer do
           (buffers[b].state = Serving | buffers[b].state = Collecting)
           & buffers[b].ring = r & buffers[b].count > 0
         end;
end;

function guard_clear(): boolean;
begin
  return forall r: Ring do ring_count[r] + reads_in_flight[r] < RING_WORDS end;
end;

-- Follow a queue's list, where the frame at the old tail may still be in
-- the write path
function successor_of(i: Index): Index;
begin
  if write_stage = WriteData & write_address = i then
    return write_frame.successor;
  endif;
  return memory[i].successor;
end;

procedure normalize_buffer(b: Buffer);
begin
  for s: Slot do
    if s >= buffers[b].count then
      undefine buffers[b].slots[s];
    endif;
  endfor;
  if buffers[b].state = Free | buffers[b].state = Filling then
    if buffers[b].state = Free then
      undefine buffers[b].ring;
    endif;
    buffers[b].count := 0;
  endif;
end;

-- Apply the buffer state changes that follow the ring counts
procedure settle_buffers();
begin
  for b: Buffer do
    if buffers[b].state = Collecting & buffers[b].count = BUFFER_SLOTS then
      buffers[b].state := Queued;
    elsif buffers[b].state = Collecting & ring_count[buffers[b].ring] <= LOW_MARK then
      if buffers[b].count = 0 then
        buffers[b].state := Free;
      else
        buffers[b].state := Serving;
      endif;
    elsif buffers[b].state = Serving & buffers[b].count = 0 then
      buffers[b].state := Free;
    elsif buffers[b].state = Serving & ring_count[buffers[b].ring] >= HIGH_MARK then
      buffers[b].state := Collecting;
    endif;
    normalize_buffer(b);
  endfor;
end;

-- Restart the numbering of a queue with nothing in the system, since only
-- the order of its frames counts
procedure settle_queue(q: Queue);
begin
  if in_system[q] = 0 & !(exists k: 0..TAGS-1 do k < order_count & order[k].queue = q end) then
    write_seq[q] := 0;
    read_seq[q] := 0;
    fabric_seq[q] := 0;
  endif;
end;

-- Keep a ring as a set, since the order inside a ring changes no outcome
procedure ring_write(r: Ring; i: Index);
begin
  assert ring_count[r] < RING_WORDS "free index lost: ring full";
  assert !in_ring[i] "index pushed twice";
  in_ring[i] := true;
  ring_count[r] := ring_count[r] + 1;
end;

function ring_read(r: Ring): Index;
var chosen: 0..INDEXES;
begin
  chosen := INDEXES;
  for i: Index do
    if chosen = INDEXES & in_ring[i] & ring_of(i) = r then chosen := i; endif;
  endfor;
  in_ring[chosen] := false;
  ring_count[r] := ring_count[r] - 1;
  return chosen;
end;

function buffer_take(b: Buffer): Index;
var i: Index;
begin
  i := buffers[b].slots[buffers[b].count - 1];
  buffers[b].count := buffers[b].count - 1;
  undefine buffers[b].slots[buffers[b].count];
  return i;
end;

-- Keep a buffer's slots sorted, since their order changes no outcome
procedure buffer_put(b: Buffer; i: Index);
var
  s: Slot;
  held: Index;
begin
  s := buffers[b].count;
  buffers[b].slots[s] := i;
  while s > 0 & buffers[b].slots[s - 1] > buffers[b].slots[s] do
    held := buffers[b].slots[s - 1];
    buffers[b].slots[s - 1] := buffers[b].slots[s];
    buffers[b].slots[s] := held;
    s := s - 1;
  endwhile;
  buffers[b].count := buffers[b].count + 1;
end;

-- Return an index to its ring, or straight into a collecting buffer
procedure push_index(i: Index);
var b: 0..BUFFERS;
begin
  b := collecting_buffer(ring_of(i));
  if b < BUFFERS then
    buffer_put(b, i);
  else
    ring_write(ring_of(i), i);
  endif;
end;

-- Count the owners of every index and check that each has exactly one
function owners_exact(): boolean;
var
  n: array [Index] of Owners;
  cursor: Index;
  steps: 0..INDEXES+1;
  on_list: SpillCount;
begin
  for i: Index do
    n[i] := 0;
    if i >= fresh[ring_of(i)] then n[i] := n[i] + 1; endif;
    if in_ring[i] then n[i] := n[i] + 1; endif;
  endfor;

  for b: Buffer do
    if buffers[b].state = Collecting | buffers[b].state = Queued | buffers[b].state = Serving then
      for s: Slot do
        if s < buffers[b].count then
          n[buffers[b].slots[s]] := n[buffers[b].slots[s]] + 1;
        endif;
      endfor;
    endif;
  endfor;

  for k: AllocCount do
    if k < alloc_count then n[alloc[k]] := n[alloc[k]] + 1; endif;
  endfor;

  if write_stage = WriteSpill then
    for s: Slot do
      n[write_frame.slots[s]] := n[write_frame.slots[s]] + 1;
    endfor;
  endif;

  -- walk each queue from its head to its reserved tail
  for q: Queue do
    cursor := head[q];
    steps := 0;
    while cursor != tail[q] & steps <= INDEXES do
      n[cursor] := n[cursor] + 1;
      cursor := successor_of(cursor);
      steps := steps + 1;
    endwhile;
    if steps > INDEXES then return false; endif;
    n[tail[q]] := n[tail[q]] + 1;
  endfor;

  -- walk each spill list, counting a frame whose fill is outstanding
  for r: Ring do
    for j: List do
      on_list := 0;
      for k: SpillCount do
        if k >= 1 & k <= spilled[r] & k % LISTS = j then on_list := on_list + 1; endif;
      endfor;
      if fill_out[r][j] then on_list := on_list + 1; endif;
      if on_list > 0 then
        cursor := list_head[r][j];
      endif;
      while on_list > 0 do
        if memory[cursor].kind != SpillFrame then return false; endif;
        for s: Slot do
          n[memory[cursor].slots[s]] := n[memory[cursor].slots[s]] + 1;
        endfor;
        on_list := on_list - 1;
        if on_list > 0 then
          cursor := memory[cursor].link;
        endif;
      endwhile;
    endfor;
  endfor;

  return forall i: Index do n[i] = 1 end;
end;

startstate "core reset and initialization pass"
begin
  undefine memory;
  undefine write_frame;
  undefine write_address;
  undefine write_list;
  undefine alloc;
  undefine list_head;
  undefine order;
  undefine tags;
  for i: Index do
    in_ring[i] := false;
  endfor;

  -- give each queue its first reserved index from the last ring, which
  -- leaves ring 0 enough indexes to pass its high mark
  for r: Ring do
    fresh[r] := r;
  endfor;
  for q: Queue do
    tail[q] := fresh[RINGS - 1];
    head[q] := tail[q];
    fresh[RINGS - 1] := fresh[RINGS - 1] + RINGS;
  endfor;
  rotation := 0;

  for q: Queue do
    sent[q] := 0;
    stored[q] := 0;
    in_system[q] := 0;
    enq_done[q] := 0;
    deq_done[q] := 0;
    write_seq[q] := 0;
    read_seq[q] := 0;
    fabric_seq[q] := 0;
    seen[q] := false;
    inflight[q] := false;
    returned[q] := false;
  endfor;
  for r: Ring do
    ring_count[r] := 0;
    spilled[r] := 0;
    reads_in_flight[r] := 0;
    for j: List do
      fill_out[r][j] := false;
    endfor;
  endfor;
  for b: Buffer do
    buffers[b].state := Free;
    buffers[b].count := 0;
    undefine buffers[b].ring;
    undefine buffers[b].slots;
  endfor;
  for t: Tag do
    tags[t].use := TagFree;
  endfor;
  alloc_count := 0;
  write_stage := WriteIdle;
  credit := CREDITS;
  order_count := 0;
end;

-- Partition

ruleset q: Queue do
  rule "enqueue done at the partition"
    enq_done[q] > 0
  ==>
  begin
    assert sent[q] > 0 "enqueue done for a frame the partition never sent";
    enq_done[q] := enq_done[q] - 1;
    sent[q] := sent[q] - 1;
    stored[q] := stored[q] + 1;
    seen[q] := true;
  end;

  rule "dequeue done at the partition"
    deq_done[q] > 0
  ==>
  begin
    assert stored[q] > 0 "dequeue done for a queue with no stored frame";
    deq_done[q] := deq_done[q] - 1;
    stored[q] := stored[q] - 1;
    in_system[q] := in_system[q] - 1;
    seen[q] := stored[q] > 0;
    settle_queue(q);
  end;
end;

-- Free cache

rule "allocate"
  alloc_count < ALLOC_SLOTS & exists r: Ring do has_index(r) end
==>
var
  r: Ring;
  chosen: 0..RINGS;
  source: 0..BUFFERS;
  i: Index;
begin
  chosen := RINGS;
  for k: Ring do
    if chosen = RINGS & waits_for_spill(k) & has_index(k) then chosen := k; endif;
  endfor;
  if chosen = RINGS then
    for k: Ring do
      r := (rotation + k) % RINGS;
      if chosen = RINGS & has_index(r) then chosen := r; endif;
    endfor;
  endif;
  r := chosen;
  rotation := (r + 1) % RINGS;

  source := BUFFERS;
  for b: Buffer do
    if source = BUFFERS & buffers[b].state = Serving & buffers[b].ring = r & buffers[b].count > 0 then
      source := b;
    endif;
  endfor;
  if source = BUFFERS & ring_count[r] = 0 then
    for b: Buffer do
      if source = BUFFERS & buffers[b].state = Collecting & buffers[b].ring = r & buffers[b].count > 0 then
        source := b;
      endif;
    endfor;
  endif;

  if source < BUFFERS then
    i := buffer_take(source);
  elsif ring_count[r] > 0 then
    i := ring_read(r);
  else
    i := fresh[r];
    fresh[r] := fresh[r] + RINGS;
  endif;
  alloc[alloc_count] := i;
  alloc_count := alloc_count + 1;
  settle_buffers();
end;

ruleset r: Ring do
  rule "bind a spill buffer"
    waits_for_spill(r) & exists b: Buffer do buffers[b].state = Free end
  ==>
  var chosen: 0..BUFFERS;
  begin
    chosen := BUFFERS;
    for b: Buffer do
      if chosen = BUFFERS & buffers[b].state = Free then chosen := b; endif;
    endfor;
    buffers[chosen].state := Collecting;
    buffers[chosen].ring := r;
    buffers[chosen].count := 0;
    settle_buffers();
  end;

  rule "fill: free cache reads a spill frame"
    ring_count[r] < LOW_MARK
    & spilled[r] > 0
    & !fill_out[r][spilled[r] % LISTS]
    & !(write_stage = WriteSpill & write_frame.ring = r)
    & fill_or_serve_count() < FILL_LIMIT
    & !(exists k: Ring do waits_for_spill(k) end)
    & exists b: Buffer do buffers[b].state = Free end
    & free_tag() < TAGS
  ==>
  var
    chosen: 0..BUFFERS;
    t: Tag;
    j: List;
  begin
    chosen := BUFFERS;
    for b: Buffer do
      if chosen = BUFFERS & buffers[b].state = Free then chosen := b; endif;
    endfor;
    t := free_tag();
    j := spilled[r] % LISTS;
    buffers[chosen].state := Filling;
    buffers[chosen].ring := r;
    tags[t].use := TagFill;
    tags[t].buffer := chosen;
    tags[t].list := j;
    tags[t].address := list_head[r][j];
    fill_out[r][j] := true;
    spilled[r] := spilled[r] - 1;
  end;
end;

ruleset b: Buffer do
  rule "move from ring into collecting buffer"
    buffers[b].state = Collecting & buffers[b].count < BUFFER_SLOTS
    & ring_count[buffers[b].ring] > LOW_MARK
  ==>
  begin
    buffer_put(b, ring_read(buffers[b].ring));
    settle_buffers();
  end;

  rule "move from serving buffer into ring"
    buffers[b].state = Serving & buffers[b].count > 0
    & ring_count[buffers[b].ring] < HIGH_MARK
  ==>
  begin
    ring_write(buffers[b].ring, buffer_take(b));
    settle_buffers();
  end;

  rule "spill: write arbiter grants a spill frame"
    buffers[b].state = Queued & write_stage = WriteIdle
    & !fill_outstanding(buffers[b].ring)
  ==>
  var
    r: Ring;
    j: List;
  begin
    r := buffers[b].ring;
    j := (spilled[r] + 1) % LISTS;
    write_stage := WriteSpill;
    write_frame.kind := SpillFrame;
    write_frame.ring := r;
    write_frame.slots := buffers[b].slots;
    undefine write_frame.queue;
    undefine write_frame.seq;
    undefine write_frame.successor;
    if spilled[r] >= LISTS then
      write_frame.link := list_head[r][j];
    else
      undefine write_frame.link;
    endif;
    write_address := buffers[b].slots[0];
    write_list := j;
    buffers[b].state := Free;
    normalize_buffer(b);
  end;
end;

-- Write path

-- Hold queue 1 to one frame to keep the state space small
ruleset q: Queue do
  rule "enqueue: write arbiter grants a data frame"
    in_system[q] < FRAMES_PER_QUEUE - q & write_stage = WriteIdle & alloc_count > 0
  ==>
  var a: Index;
  begin
    a := alloc[0];
    alloc_count := alloc_count - 1;
    undefine alloc[alloc_count];
    sent[q] := sent[q] + 1;
    in_system[q] := in_system[q] + 1;

    -- tail read and tail write of A before the memory takes the frame
    write_stage := WriteData;
    write_address := tail[q];
    write_frame.kind := DataFrame;
    write_frame.queue := q;
    write_frame.seq := write_seq[q];
    write_frame.successor := a;
    undefine write_frame.ring;
    undefine write_frame.link;
    undefine write_frame.slots;
    tail[q] := a;
    write_seq[q] := next_seq(write_seq[q]);
  end;
end;

rule "memory takes a frame"
  write_stage != WriteIdle
==>
var r: Ring;
begin
  assert isundefined(memory[write_address].kind) "frame written over a live frame";
  memory[write_address] := write_frame;
  if write_stage = WriteData then
    enq_done[write_frame.queue] := enq_done[write_frame.queue] + 1;
  else
    r := write_frame.ring;
    spilled[r] := spilled[r] + 1;
    list_head[r][write_list] := write_address;
  endif;
  write_stage := WriteIdle;
  undefine write_frame;
  undefine write_address;
  undefine write_list;
end;

-- Scheduler and head words

ruleset q: Queue do
  rule "inflight clears"
    inflight[q] & returned[q] & deq_done[q] = 0
  ==>
  begin
    inflight[q] := false;
    returned[q] := false;
  end;

  rule "pick and head read"
    seen[q] & !inflight[q] & credit > 0 & guard_clear() & free_tag() < TAGS
  ==>
  var t: Tag;
  begin
    assert head[q] != tail[q] "read of an empty queue";
    t := free_tag();
    credit := credit - 1;
    inflight[q] := true;
    tags[t].use := TagRead;
    tags[t].queue := q;
    tags[t].address := head[q];
    reads_in_flight[ring_of(head[q])] := reads_in_flight[ring_of(head[q])] + 1;
  end;
end;

ruleset t: Tag do
  rule "return of a read"
    tags[t].use = TagRead
  ==>
  var
    f: Frame;
    q: Queue;
    i: Index;
  begin
    i := tags[t].address;
    assert !isundefined(memory[i].kind) "read of a frame that the memory has not taken";
    f := memory[i];
    q := tags[t].queue;
    assert f.kind = DataFrame & f.queue = q "read returned another queue's frame";
    assert f.seq = read_seq[q] "frames of a queue returned out of order";
    assert inflight[q] & !returned[q] "return for a queue with no read in flight";
    read_seq[q] := next_seq(read_seq[q]);
    head[q] := f.successor;
    reads_in_flight[ring_of(i)] := reads_in_flight[ring_of(i)] - 1;
    undefine memory[i];
    push_index(i);
    settle_buffers();
    deq_done[q] := deq_done[q] + 1;
    returned[q] := true;
    order[order_count].queue := q;
    order[order_count].seq := f.seq;
    order[order_count].tag := t;
    order_count := order_count + 1;
    tags[t].use := TagHeld;
    undefine tags[t].address;
  end;

  rule "return of a fill"
    tags[t].use = TagFill
  ==>
  var
    f: Frame;
    b: Buffer;
    r: Ring;
    i: Index;
  begin
    i := tags[t].address;
    b := tags[t].buffer;
    assert !isundefined(memory[i].kind) "fill of a frame that the memory has not taken";
    f := memory[i];
    assert buffers[b].state = Filling "fill return for a buffer that is not filling";
    assert f.kind = SpillFrame & f.ring = buffers[b].ring "fill returned a frame that is not a spill frame of its ring";
    assert f.slots[0] = i "spill frame not at its slot-0 index";
    r := buffers[b].ring;
    buffers[b].slots := f.slots;
    buffers[b].count := BUFFER_SLOTS;
    buffers[b].state := Serving;
    if isundefined(f.link) then
      undefine list_head[r][tags[t].list];
    else
      list_head[r][tags[t].list] := f.link;
    endif;
    fill_out[r][tags[t].list] := false;
    undefine memory[i];
    undefine tags[t];
    tags[t].use := TagFree;
    settle_buffers();
  end;
end;

-- Read buffer and fabric

-- Return the credit with the frame, since the fabric's delay adds states
-- and no outcome
rule "fabric takes the oldest returned frame"
  order_count > 0
==>
var
  t: Tag;
  q: Queue;
begin
  t := order[0].tag;
  q := order[0].queue;
  assert tags[t].use = TagHeld "frame sent on a tag that holds none";
  assert order[0].seq = fabric_seq[q] "frames of a queue reach the fabric out of order";
  fabric_seq[q] := next_seq(fabric_seq[q]);
  for k: 0..TAGS-1 do
    if k + 1 < order_count then order[k] := order[k + 1]; endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
  undefine tags[t];
  tags[t].use := TagFree;
  credit := credit + 1;
  settle_queue(q);
end;

invariant "every index has exactly one owner"
  owners_exact();

invariant "a credit is with the scheduler or a read"
  credit + tags_in(TagRead) + tags_in(TagHeld) = CREDITS;

liveness "every frame can leave for the fabric"
  order_count = 0 & forall q: Queue do in_system[q] = 0 end;

cover "a spill frame in the write path"
  write_stage = WriteSpill;

cover "a fill beside a data read"
  tags_in(TagFill) > 0 & tags_in(TagRead) > 0;

cover "a filled buffer serves its ring"
  exists b: Buffer do buffers[b].state = Serving end;
