-- Dequeue pipeline, cycle by cycle

const
  QUEUES: 2;
  TAGS: 2;
  CREDITS: 2;
  INDEXES: 4;
  FRAMES_PER_QUEUE: 2;
  SEQS: 2;
  OUTPUT_BEATS: 3;
  EARLY_STOP_LIMIT: 4;
  GRANT_BOUND: 7;

type
  Queue: 0..QUEUES-1;
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Index: 0..INDEXES-1;
  Seq: 0..SEQS-1;
  Credit: 0..CREDITS;
  Frames: 0..FRAMES_PER_QUEUE;
  Age: 0..GRANT_BOUND+1;
  Beat: 0..1;
  BeatCount: 0..OUTPUT_BEATS;
  StopCount: 0..EARLY_STOP_LIMIT+1;

  -- a frame in DRAM
  Frame: record
    queue: Queue;
    seq: Seq;
    successor: Index;
  end;

  -- one stage of the grant-to-request pipeline
  Request: record
    valid: boolean;
    fill: boolean;
    queue: Queue;
    tag: Tag;
    address: Index;
    age: Age;
  end;

  TagUse: enum {TagFree, TagData, TagFill};
  TagEntry: record
    use: TagUse;
    queue: Queue;
    address: Index;
    seq: Seq;
    requested: boolean;
  end;

  -- a returned beat in the response register
  Response: record
    valid: boolean;
    tag: Tag;
    frame: Frame;
  end;

  -- a beat in the read buffer output queue
  OutBeat: record
    tag: Tag;
    beat: Beat;
    queue: Queue;
    seq: Seq;
  end;

  Pulse: record
    valid: boolean;
    queue: Queue;
  end;

var
  -- DRAM, tail words, head macro and free indexes
  memory: array [Index] of Frame;
  tail: array [Queue] of Index;
  head: array [Queue] of Index;
  free_index: array [Index] of boolean;
  write_seq: array [Queue] of Seq;
  in_system: array [Queue] of Frames;

  -- partition
  enq_valid: Pulse;
  part_enq: Pulse;
  part_deq: Pulse;
  stored: array [Queue] of Frames;
  backlog: array [Queue] of boolean;

  -- scheduler
  seen: array [Queue] of boolean;
  inflight: array [Queue] of boolean;
  credit: Credit;
  credit_reg: boolean;
  turn: Queue;
  ready_reg: boolean;
  free_tags: array [TagCount] of Tag;
  free_count: TagCount;
  tag_table: array [Tag] of TagEntry;
  fill_request: boolean;

  -- grant to request
  grant_reg: Request;
  head_reg: Request;
  port_reg: Request;
  stop_count: StopCount;

  -- memory returns
  beat1_due: boolean;
  beat1_tag: Tag;
  beat0_reg: Response;
  beat1_reg: Response;
  deq_valid: Pulse;
  clear1: Pulse;
  clear2: Pulse;
  push_valid: boolean;
  push_index: Index;
  read_seq: array [Queue] of Seq;

  -- read buffer and fabric
  pair_a: array [Tag] of boolean;
  pair_b: array [Tag] of boolean;
  order: array [TagCount] of Tag;
  order_count: TagCount;
  a_read: boolean;
  read_flight: boolean;
  read_beat: OutBeat;
  output: array [BeatCount] of OutBeat;
  output_count: BeatCount;
  fabric_seq: array [Queue] of Seq;
  fabric_beat0: boolean;
  fabric_tag: Tag;

function next_seq(s: Seq): Seq;
begin
  return (s + 1) % SEQS;
end;

function eligible(q: Queue): boolean;
begin
  return seen[q] & !inflight[q];
end;

function data_tags(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do
    if tag_table[t].use = TagData then n := n + 1; endif;
  endfor;
  if grant_reg.valid & !grant_reg.fill then n := n + 1; endif;
  return n;
end;

function fill_outstanding(): boolean;
begin
  return fill_request | (grant_reg.valid & grant_reg.fill)
         | exists k: Tag do tag_table[k].use = TagFill end;
end;

function grant_possible(): boolean;
begin
  return credit > 0 & free_count > 0 & ready_reg & !beat0_reg.valid & !fill_request
         & exists q: Queue do eligible(q) end;
end;

function tags_exact(): boolean;
var n: array [Tag] of 0..TAGS+1;
begin
  for t: Tag do
    n[t] := (tag_table[t].use = TagFree ? 0 : 1);
  endfor;
  for k: TagCount do
    if k < free_count then n[free_tags[k]] := n[free_tags[k]] + 1; endif;
  endfor;
  if grant_reg.valid then n[grant_reg.tag] := n[grant_reg.tag] + 1; endif;
  return forall t: Tag do n[t] = 1 end;
end;

function owners_exact(): boolean;
var
  n: array [Index] of 0..INDEXES*2;
  cursor: Index;
  steps: 0..INDEXES+1;
begin
  for i: Index do
    n[i] := (free_index[i] ? 1 : 0);
  endfor;
  if push_valid then n[push_index] := n[push_index] + 1; endif;
  for q: Queue do
    n[tail[q]] := n[tail[q]] + 1;
    cursor := head[q];
    if beat1_reg.valid & tag_table[beat1_reg.tag].use = TagData
       & tag_table[beat1_reg.tag].queue = q then
      cursor := beat1_reg.frame.successor;
    endif;

    steps := 0;
    while cursor != tail[q] & steps <= INDEXES do
      n[cursor] := n[cursor] + 1;
      cursor := memory[cursor].successor;
      steps := steps + 1;
    endwhile;
  endfor;
  return forall i: Index do n[i] = 1 end;
end;

startstate "after the initialization pass"
begin
  undefine memory;
  for i: Index do
    free_index[i] := i >= QUEUES;
  endfor;
  for q: Queue do
    tail[q] := q;
    head[q] := q;
    write_seq[q] := 0;
    read_seq[q] := 0;
    fabric_seq[q] := 0;
    in_system[q] := 0;
    stored[q] := 0;
    backlog[q] := false;
    seen[q] := false;
    inflight[q] := false;
  endfor;
  enq_valid.valid := false;
  part_enq.valid := false;
  part_deq.valid := false;
  deq_valid.valid := false;
  clear1.valid := false;
  clear2.valid := false;
  push_valid := false;
  undefine push_index;
  fill_request := false;
  undefine enq_valid.queue;
  undefine part_enq.queue;
  undefine part_deq.queue;
  undefine deq_valid.queue;
  undefine clear1.queue;
  undefine clear2.queue;

  credit := CREDITS;
  credit_reg := false;
  turn := 0;
  ready_reg := true;
  for k: TagCount do
    if k < TAGS then free_tags[k] := k; else undefine free_tags[k]; endif;
  endfor;
  free_count := TAGS;
  for t: Tag do
    tag_table[t].use := TagFree;
    undefine tag_table[t].queue;
    undefine tag_table[t].address;
    undefine tag_table[t].seq;
    tag_table[t].requested := false;
    pair_a[t] := false;
    pair_b[t] := false;
  endfor;

  undefine grant_reg;
  undefine head_reg;
  undefine port_reg;
  grant_reg.valid := false;
  head_reg.valid := false;
  port_reg.valid := false;
  stop_count := 0;

  beat1_due := false;
  undefine beat1_tag;
  undefine beat0_reg;
  undefine beat1_reg;
  beat0_reg.valid := false;
  beat1_reg.valid := false;

  undefine order;
  order_count := 0;
  a_read := false;
  read_flight := false;
  undefine read_beat;
  undefine output;
  output_count := 0;
  fabric_beat0 := false;
  undefine fabric_tag;
end;

-- One core clock cycle. The inputs are what the neighbors do in it:
-- a frame finishing its write (enqueue), mem_rd_ready, a return starting
-- on a tag, fab_ready, and free_cache raising a fill request. The fabric
-- returns a frame's credit in the cycle in which it takes beat 1, and the
-- write path finishes at most one frame every two cycles. An input that
-- cannot matter in a state takes one value only, to save rule firings.
-- A fill request is raised only while a tag is free and mem_rd_ready was
-- high, and no grant is held back by the overflow guard or a HEAD read.
-- Neither leaves out a state: a copy with a hold input and fill requests
-- at any time reaches the same states.
ruleset enqueue: 0..QUEUES; ready: boolean; start: 0..TAGS; fabric_ready: boolean;
        fill_wanted: boolean do
rule "cycle"
  (enqueue = QUEUES
   | (!enq_valid.valid & in_system[enqueue] < FRAMES_PER_QUEUE - enqueue
      & exists i: Index do free_index[i] end))
  & (start = TAGS | (!beat1_due & tag_table[start].requested))
  & (fabric_ready | output_count > 0)
  & (!fill_wanted | (!fill_outstanding() & free_count > 0 & ready_reg))
==>
var
  grant: boolean;
  pick: Queue;
  fill: boolean;
  taken: Tag;
  a: 0..INDEXES;
  q: Queue;
  t: Tag;
  freed: boolean;
  freed_tag: Tag;
  fill_freed: boolean;
  fill_freed_tag: Tag;
  next_grant: Request;
  next_head: Request;
  next_port: Request;
  next_beat0: Response;
  next_beat1: Response;
  next_deq: Pulse;
  writes_a: boolean;
  writes_b: boolean;
  read_now: boolean;
  read_pair_a: boolean;
  beats_held: BeatCount;
  beat: OutBeat;
  head_busy: boolean;
begin
  -- credit pick and grant, a waiting fill request going first
  grant := false;
  fill := false;
  undefine pick;
  if grant_possible() then
    if eligible(turn) then
      grant := true;
      pick := turn;
    else
      grant := true;
      pick := 1 - turn;
    endif;
  endif;
  if fill_request & free_count > 0 & ready_reg then
    fill := true;
    fill_request := false;
  endif;
  assert !(grant & fill) "a grant and a fill in one cycle";
  if fill_wanted then
    fill_request := true;
  endif;

  undefine next_grant;
  next_grant.valid := false;
  if grant | fill then
    taken := free_tags[0];
    for k: TagCount do
      if k + 1 < free_count then free_tags[k] := free_tags[k + 1]; endif;
    endfor;
    free_count := free_count - 1;
    undefine free_tags[free_count];
    next_grant.valid := true;
    next_grant.fill := fill;
    next_grant.tag := taken;
    next_grant.age := 0;
    if grant then
      next_grant.queue := pick;
    endif;
  endif;

  -- head macro: a return's head write in Q+2, a grant's head read in G+1
  head_busy := beat1_reg.valid & tag_table[beat1_reg.tag].use = TagData;
  undefine next_head;
  next_head.valid := false;
  -- tag table written in G+1
  if grant_reg.valid then
    if grant_reg.fill then
      tag_table[grant_reg.tag].use := TagFill;
    else
      tag_table[grant_reg.tag].use := TagData;
      tag_table[grant_reg.tag].queue := grant_reg.queue;
    endif;
    next_head := grant_reg;
    next_head.age := grant_reg.age + 1;
    if !grant_reg.fill then
      assert !head_busy "grant's head read meets a return's head write";
      next_head.address := head[grant_reg.queue];
      assert head[grant_reg.queue] != tail[grant_reg.queue] "head read of an empty queue";
    endif;
  endif;

  undefine next_port;
  next_port.valid := false;
  if head_reg.valid then
    next_port := head_reg;
    next_port.age := head_reg.age + 1;
  endif;

  -- request on mem_rd_valid, with the early stop count
  if port_reg.valid then
    assert port_reg.age + 1 <= GRANT_BOUND "request later than 7 cycles after its grant";
    tag_table[port_reg.tag].requested := true;
    if !port_reg.fill then
      tag_table[port_reg.tag].address := port_reg.address;
    endif;
  endif;
  if !ready then
    if ready_reg then stop_count := 0; endif;
    if port_reg.valid then stop_count := stop_count + 1; endif;
    assert stop_count <= EARLY_STOP_LIMIT "more than 4 requests after mem_rd_ready fell";
  else
    stop_count := 0;
  endif;

  -- read buffer writes by the return path in this cycle
  writes_a := beat0_reg.valid & tag_table[beat0_reg.tag].use = TagData;
  writes_b := beat1_reg.valid & tag_table[beat1_reg.tag].use = TagData;

  -- fabric side: one read a cycle, never in the pair being written
  beats_held := output_count + (read_flight ? 1 : 0);
  read_now := false;
  read_pair_a := false;
  if order_count > 0 & beats_held < OUTPUT_BEATS then
    t := order[0];
    if !a_read & pair_a[t] & !writes_a then
      read_now := true;
      read_pair_a := true;
    elsif a_read & pair_b[t] & !writes_b then
      read_now := true;
    endif;
  endif;

  -- fabric port transfer
  freed := false;
  undefine freed_tag;
  if output_count > 0 & fabric_ready then
    beat := output[0];
    for k: BeatCount do
      if k + 1 < output_count then output[k] := output[k + 1]; endif;
    endfor;
    output_count := output_count - 1;
    undefine output[output_count];
    if beat.beat = 0 then
      assert !fabric_beat0 "beat 0 of a frame follows another beat 0";
      fabric_beat0 := true;
      fabric_tag := beat.tag;
    else
      assert fabric_beat0 & fabric_tag = beat.tag "beat 1 is not of the frame of beat 0";
      fabric_beat0 := false;
      undefine fabric_tag;
      assert beat.seq = fabric_seq[beat.queue] "frames of a queue reach the fabric out of order";
      fabric_seq[beat.queue] := next_seq(fabric_seq[beat.queue]);
      freed := true;
      freed_tag := beat.tag;
    endif;
  endif;

  -- read data of last cycle's read joins the output queue
  if read_flight then
    output[output_count] := read_beat;
    output_count := output_count + 1;
    read_flight := false;
    undefine read_beat;
  endif;
  if read_now then
    t := order[0];
    read_flight := true;
    read_beat.tag := t;
    read_beat.queue := tag_table[t].queue;
    read_beat.seq := tag_table[t].seq;
    if read_pair_a then
      read_beat.beat := 0;
      a_read := true;
    else
      read_beat.beat := 1;
      a_read := false;
      pair_a[t] := false;
      pair_b[t] := false;
      for k: TagCount do
        if k + 1 < order_count then order[k] := order[k + 1]; endif;
      endfor;
      order_count := order_count - 1;
      undefine order[order_count];
    endif;
  endif;

  -- return path: beat 1 in Q+2 writes the head and loads deq_valid
  undefine next_deq;
  next_deq.valid := false;
  fill_freed := false;
  undefine fill_freed_tag;
  if beat1_reg.valid then
    t := beat1_reg.tag;
    if tag_table[t].use = TagData then
      q := tag_table[t].queue;
      head[q] := beat1_reg.frame.successor;
      assert !pair_b[t] "return overwrites a beat 1 not yet read";
      pair_b[t] := true;
      next_deq.valid := true;
      next_deq.queue := q;
    else
      fill_freed := true;
      fill_freed_tag := t;
    endif;
  endif;

  -- push register into the free cache
  if push_valid then
    free_index[push_index] := true;
    push_valid := false;
    undefine push_index;
  endif;

  -- return path: beat 0 in Q+1 checks the frame, writes pair A and loads
  -- the push register with the frame's own index
  undefine next_beat1;
  next_beat1.valid := false;
  if beat0_reg.valid then
    t := beat0_reg.tag;
    next_beat1 := beat0_reg;
    if tag_table[t].use = TagData then
      q := tag_table[t].queue;
      assert beat0_reg.frame.queue = q "read returned another queue's frame";
      assert beat0_reg.frame.seq = read_seq[q] "frames of a queue returned out of order";
      read_seq[q] := next_seq(read_seq[q]);
      tag_table[t].seq := beat0_reg.frame.seq;
      assert !pair_a[t] "return overwrites a beat 0 not yet read";
      pair_a[t] := true;
      push_valid := true;
      push_index := tag_table[t].address;
      undefine memory[tag_table[t].address];
      order[order_count] := t;
      order_count := order_count + 1;
    endif;
  endif;

  -- memory: beat 1 follows beat 0, and a new return may start
  undefine next_beat0;
  next_beat0.valid := false;
  if beat1_due then
    beat1_due := false;
    undefine beat1_tag;
  elsif start < TAGS then
    next_beat0.valid := true;
    next_beat0.tag := start;
    if tag_table[start].use = TagData then
      assert !isundefined(memory[tag_table[start].address].queue) "read of a frame that the memory does not hold";
      next_beat0.frame := memory[tag_table[start].address];
    else
      undefine next_beat0.frame;
    endif;
    tag_table[start].requested := false;
    beat1_due := true;
    beat1_tag := start;
  endif;

  -- inflight clears at the end of Q+5
  if clear2.valid then
    inflight[clear2.queue] := false;
  endif;

  -- grant updates of the single-cycle loop
  if grant then
    assert credit > 0 "credit spent below zero";
    credit := credit - 1;
    inflight[pick] := true;
    turn := 1 - pick;
  endif;
  if credit_reg then
    credit := credit + 1;
  endif;
  credit_reg := freed;

  -- tags freed in this cycle can be taken from the next
  if freed then
    free_tags[free_count] := freed_tag;
    free_count := free_count + 1;
    tag_table[freed_tag].use := TagFree;
    undefine tag_table[freed_tag].queue;
    undefine tag_table[freed_tag].address;
    undefine tag_table[freed_tag].seq;
  endif;
  if fill_freed then
    free_tags[free_count] := fill_freed_tag;
    free_count := free_count + 1;
    tag_table[fill_freed_tag].use := TagFree;
    undefine tag_table[fill_freed_tag].queue;
    undefine tag_table[fill_freed_tag].address;
  endif;

  -- partition: inputs registered, backlog two cycles after the pin
  seen := backlog;
  for p: Queue do
    if part_enq.valid & part_enq.queue = p then stored[p] := stored[p] + 1; endif;
    if part_deq.valid & part_deq.queue = p then
      assert stored[p] > 0 "dequeue done for a queue with no stored frame";
      stored[p] := stored[p] - 1;
      in_system[p] := in_system[p] - 1;
    endif;
    backlog[p] := stored[p] > 0;
  endfor;
  part_enq := enq_valid;
  part_deq := deq_valid;
  clear2 := clear1;
  clear1 := deq_valid;
  deq_valid := next_deq;

  -- write path: a frame whose beat 1 was taken in this cycle
  undefine enq_valid;
  enq_valid.valid := false;
  if enqueue < QUEUES then
    a := INDEXES;
    for i: Index do
      if a = INDEXES & free_index[i] then a := i; endif;
    endfor;
    free_index[a] := false;
    memory[tail[enqueue]].queue := enqueue;
    memory[tail[enqueue]].seq := write_seq[enqueue];
    memory[tail[enqueue]].successor := a;
    tail[enqueue] := a;
    write_seq[enqueue] := next_seq(write_seq[enqueue]);
    in_system[enqueue] := in_system[enqueue] + 1;
    enq_valid.valid := true;
    enq_valid.queue := enqueue;
  endif;

  -- restart the numbering of an idle queue, since only its order counts
  for p: Queue do
    if in_system[p] = 0 & enqueue != p
       & !(exists k: Tag do tag_table[k].use = TagData & tag_table[k].queue = p end) then
      write_seq[p] := 0;
      read_seq[p] := 0;
      fabric_seq[p] := 0;
    endif;
  endfor;

  grant_reg := next_grant;
  head_reg := next_head;
  port_reg := next_port;
  beat0_reg := next_beat0;
  beat1_reg := next_beat1;
  ready_reg := ready;
end;
end;

invariant "every index has exactly one owner"
  owners_exact();

invariant "every tag is free or in use, never both"
  tags_exact();

invariant "a credit is held by the block, a read or its pulse"
  credit + (credit_reg ? 1 : 0) + data_tags() = CREDITS;

liveness "every frame can leave for the fabric"
  order_count = 0 & output_count = 0 & !read_flight
  & forall q: Queue do in_system[q] = 0 end;
