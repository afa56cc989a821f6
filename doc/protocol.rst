Queue protocol
==============

The top keeps one linked list of frames in DRAM for each of the 128 queues
``{port, queue}``. Each queue owns two frame indexes in the queue-state
macros: its tail index T, which is reserved and is where its next frame will
be written, and its head index H, which is the oldest frame not yet read.
A queue is empty when H equals T. Every frame written carries its successor
in its meta, so reading the frame at H gives the next head.

Four units change this state. ``write_arbiter`` with ``tail_state`` appends
frames, ``free_cache`` supplies and takes back frame indexes, ``deq_sched``
picks the queue to read, and ``head_state`` with ``read_buffer`` reads the
frame, moves the head and sends the frame to the fabric. This document gives
the order of their events cycle by cycle, and the RTL follows it. Cycle
numbers are ``core_clk`` cycles, and an event "in cycle t" is sampled by its
flop at the end of cycle t. The ports and registers named here are
described in *Interface of embroider-voq*.

Ownership of a frame index
--------------------------

Every index below ``BUFFER_FRAMES`` has exactly one owner at any time, and
the models in *Model checking* check this in every state.

===========================  ==================================================
Owner                        Index held
===========================  ==================================================
fresh counter of a ring      not yet issued since the core reset
ring or index buffer         free, in ``free_cache``
allocation queue             popped for the next data frame
write path                   A of a frame between its grant and its tail write
queue                        its reserved tail T and every frame of its list
read in flight               the frame between its head read and its return
push queue                   returned, in the push register or waiting for a
                             ring
spill frame in DRAM          the 16 indexes that the frame holds, its own
                             location among them
===========================  ==================================================

Write path
----------

``write_arbiter`` takes one whole frame at a time from five sources in round
robin: partitions 0 to 3 and the spill queue of ``free_cache``. The pointer
moves past the source served. A partition is a candidate while it presents
beat 0 (``frm_valid`` high and ``frm_last`` low). The spill queue is a
candidate while it offers a frame, which needs a queued buffer whose ring has
no fill outstanding and no other spill frame between its grant and the
acceptance of its beat 1 (see Spill frames).

The source is picked in cycle G-1 and granted in cycle G. The pick leaves
out a partition that already has a frame in a slot, and it takes a partition
only while the allocation queue will still hold an index once the pop in
progress is done. A grant in cycle G needs all of these:

- the source picked in G-1 still presents beat 0 or still offers a spill
  frame,
- the initialization pass has ended,
- no grant was made in cycle G-1,
- one of the two frame slots is free,
- no tail-register read is holding the arbiter (see Register reads),
- for a spill frame, both slots are free and the hold register is empty.

A data frame granted in cycle G moves as follows. The tail macro is
addressed ``{port, queue}``. The beats go from the partition straight into
the write port register, or into the hold register beside it when the
port register is still busy, so the frame slots keep only the frame's
indexes, queue and cell count.

======  ===================================================  ======================
Cycle   Arbiter and tail macro                               Write port
======  ===================================================  ======================
G-1     pick the source
G       take A from the head of the allocation queue,
        load ``frm_queue`` into the slot
G+1     tail read of ``{port, queue}``, ``frm_ready`` set
        for G+2 if the port register will be free then
G+2     T arrives from the macro and is kept in the slot,    beat 0 with address T
        tail write of A, beat 0 is taken from the            and meta {T, A} into
        partition                                            the port register
G+3     beat 1 is taken from the partition                   beat 0 presented, beat
                                                             1 into the port
                                                             register if beat 0 is
                                                             taken, else into the
                                                             hold register
G+4                                                          beat 1 presented, if
                                                             beat 0 was taken in
                                                             G+3
W+1     ``enq_valid`` to the partition, with its queue       (W is the cycle in
                                                             which beat 1 is taken)
======  ===================================================  ======================

Beat 0 goes out at address T with meta successor A and own index T. Beat 1
carries port, queue, cell count and a clear free flag. Beat 0 is taken from
the partition in a cycle B0, G+2 at the earliest, only when the port register
will be free at the end of that cycle, that is when it is empty or holds a
beat 1, and the hold register is empty. The decision is made one cycle
ahead, because ``frm_ready`` comes from a flop. Beat 1 follows in cycle
B0+1, as the partition requires, and goes into the hold register while beat
0 still waits for ``mem_wr_ready``. A frame slot is freed when beat 1 has
been taken from the partition and can be granted from the next cycle, so
two slots keep the port busy with a grant every second cycle. While
``mem_wr_ready`` is low, beat 0 waits in the port register and beat 1 in
the hold register, no further beat is taken, both slots fill, and grants
stop. Beat 1 always follows beat 0 at the port in the next cycle, as the
interface requires, and the arbiter counts on the controller taking it
there when it decides a take one cycle ahead.

A spill frame is granted only when both slots are free and the hold
register is empty. Its beat 0 is copied from ``free_cache`` into the hold
register in G+1, the only cycle in which the buffer is shown, and moves into
the port register when that is free. Its beat 1 carries no data and is
loaded into the port register when beat 0 is taken.

The tail macro is read in G+1 and written in G+2, and the next grant is G+2
at the earliest, so its read is in G+3. Back-to-back frames of one queue
therefore need no bypass: the second frame reads the A that the first wrote
one cycle earlier. A spill frame uses no tail cycle and pops no index.

``enq_valid`` is returned only after beat 1 has been taken, so a read of a
frame can never overtake its write, and the controller returns the written
data for any read that follows an accepted write.

Free-index cache
----------------

Rings and allocation
~~~~~~~~~~~~~~~~~~~~

``free_cache`` keeps free indexes in eight rings, one for each bank group
(index bits 2:0). Ring r occupies words ``{r, slot}`` of the
``fakeram7_2048x39`` and has a read pointer, a write pointer and a count
(0 to 256). Each word is the 32-bit index with a 7-bit SECDED code. A
single-bit error is corrected and counted in ``ECC_CORRECTED``. A pop that
finds an uncorrectable word discards it, counts it in ``ECC_FAILED`` and
yields no index, so that index is lost to the buffer until the next core
reset.

Each ring also has a fresh counter, which starts at r and steps by 8. A ring
with no free index takes the counter's value as long as it is below
``BUFFER_FRAMES``.

The allocation queue holds four indexes ready for the write arbiter. The
pop of a grant in cycle G is taken in by ``free_cache`` in G+1, and the
queue shifts at the end of G+1, before the next grant. The
next allocation is planned one cycle ahead: in cycle t-1 the first ring in
rotation order that has an index is chosen, with its source. A ring supplies
an index from, in this order, a serving buffer of the ring, the macro, a
collecting buffer of the ring, and its fresh counter. One exception keeps a
ring from overflowing: a ring above its high mark that has no collecting
buffer is taken out of turn. In cycle t the plan is carried out if the
queue has room, counting the indexes on their way to it, and if its source
still holds an index: the ring's count is not zero, the buffer is serving
or collecting with no landing in flight, or the fresh counter is below
``BUFFER_FRAMES``. The rotation then moves past the ring, and the plan made
in cycle t already counts from there. A plan whose source has run dry is
dropped and costs one cycle. Whatever its source, the index joins the queue
at the end of cycle t+2 and can be popped from t+3.

A returned index passes the push register, which ``head_state`` loads in
the cycle after beat 0 arrives, and then enters the push queue (two
entries), unless its ring has a collecting buffer with room, which then
takes it directly.

Index buffers
~~~~~~~~~~~~~

Four index buffers of 512 bits, each holding up to 16 indexes of one ring,
are shared between spill and fill. A buffer moves at most one index a cycle,
whether by a direct push, a direct pop or a move through the macro. An index
that enters a buffer, by a direct push or by a read of the macro, lands at
the end of the second cycle after the decision, so up to two landings can be
in flight for one buffer. A buffer with a landing in flight gives no index.

============  =================  =============================================
State         Holds              Leaves when
============  =================  =============================================
free          nothing            a ring needs a spill buffer, or a fill starts
collecting    0 to 15 indexes    it holds 16 (to queued), or its ring falls to
                                 its low mark (to serving)
queued        16 indexes         the write arbiter has copied beat 0 (to free)
filling       nothing            the fill returns (to serving, with 16)
serving       1 to 16 indexes    it is empty (to free), or its ring rises to
                                 its high mark (to collecting)
============  =================  =============================================

A ring whose count exceeds the high mark and which has no collecting buffer
takes a free buffer, the ring that has waited longest first. A spill has
priority over a fill for a free buffer, and a fill starts only while fewer
than three buffers are filling or serving, so fills alone never take the
last buffer.

Macro schedule
~~~~~~~~~~~~~~

The macro does one access a cycle, chosen in this order:

1. a write of the oldest push-queue entry into its ring,
2. a read for the allocation queue,
3. a move for the lowest-numbered buffer that can move: a read from the
   ring into a collecting buffer while the ring's count is above the low
   mark, or a write from a serving buffer into the ring while the ring's
   count is below the high mark. The buffer of the plan being carried out
   does not move.

The access is decided in cycle t, when the ring's count and pointer move,
and is made in cycle t+1 from registered address and index. Read data is
out of the macro in t+2. Each ring's flags (count not zero, above and below
the low mark, below and above the high mark) are held in flops and follow
the count in the same cycle. The marks reach ``free_cache`` through a copy
register beside it, so a change of ``RING_MARKS`` reaches the flags two
cycles after the write.

Returns arrive at most once every two cycles, because each takes two
beats, and the write arbiter grants at most once every two cycles. At the
full rate the macro therefore does a push and a pop every two cycles and has
no cycle to spare. A push taken by a buffer and a pop served by a buffer
each leave their cycle to a move. Over any stretch the idle cycles number
at least the pushes minus the pops, because pushes and pops each come at
most every second cycle, so moves keep up with any surplus of returns.

A collecting buffer can always move while its ring is above the low mark,
and a serving buffer while its ring is below the high mark. No buffer is
therefore left holding part of a set of indexes while another ring waits
for one.

Spill frames
~~~~~~~~~~~~

Each ring keeps its spilled frames in four lists, used in turn, so that up
to three fills of one ring can be in flight, each on its own list. Ring r
has a frame count ``N[r]`` and a head index ``LIST[r][j]`` for each list j.
Spilled frame number i (counting from 1) is on list ``i mod 4``, and fills
take frames newest first.

A queued buffer is written as a spill frame at its slot-0 index X, which is
one of the 16 indexes that it holds.

=======  ==========  ==========================================================
Beat     Bits        Field
=======  ==========  ==========================================================
0        data        index slot s in bits ``32s+31:32s``, s = 0 to 15
0        meta 31:0   link: the head of list ``(N[r]+1) mod 4`` before this
                     frame (undefined when that list is empty)
0        meta 63:32  X
1        data        0
1        meta 2:0    ring r
1        meta 11     1 (a spill frame)
1        other       0
=======  ==========  ==========================================================

The link is taken at the spill frame's grant. When beat 1 is taken,
``N[r]`` rises by one and the list's head becomes X.

A fill of ring r starts while the ring's count is below its low mark,
``N[r]`` is not zero, list ``N[r] mod 4`` has no fill outstanding, a buffer
is free for it (see Index buffers), no spill frame of r is offered or between
its grant and the acceptance of its beat 1, and a read tag is free. It reads
``LIST[r][N[r] mod 4]`` and lowers ``N[r]`` at once. Its return is captured
by ``free_cache`` and never reaches the read buffer or the fabric. Beat 0's
16 indexes fill the buffer, X among them, in Q+2, after beat 0 has passed
the response register (Q+1) and a register of its own. The buffer keeps
bits 31:3 of each index and takes the ring bits from r, so the ring bits
of the frame are not read. In Q+3 the link
becomes the list's head, the list has no fill outstanding and the buffer
starts serving. ``SPILL_FRAMES`` counts spill frames written and ``FILL_FRAMES`` fill
returns.

The spill queue offers its frame to the write arbiter from flops. The
buffer, its link and X are chosen in the cycle before the offer, and only in
a cycle with no spill frame in the write path, so the offer never shows a
list head from before the last spill. The offer then stands unchanged, and no
fill of its ring starts, until the arbiter's grant is taken in by
``free_cache`` in the cycle after the grant (G+1). In that cycle the
buffer's data is copied into the write arbiter's hold register and the spill
frame counts as being in the write path. A fill request of the same ring,
chosen in the cycle that chose the offer, withdraws the offer in its first
cycle. The frame is offered again, with the list and link of the new count,
once no fill of the ring is requested or outstanding.

A spill frame of ring r is not granted while a fill of r is outstanding,
and a fill of r does not start while a spill frame of r is in the write
path. Otherwise a fill could read the list head that the spill has just
linked to, and both would later hand out the same 16 indexes.

Marks and rates
~~~~~~~~~~~~~~~

``RING_MARKS`` holds a low mark (32 at reset) and a high mark (192 at
reset) that apply to every ring. The low mark must be at least 1 and below
the high mark, and the high mark at most 224.

With input stopped and 100,000 frames in memory, the fabric drains a frame
every two cycles, and all eight rings pass their high marks together. Pops
are then zero, so the macro has an idle cycle for each push. Each collecting
buffer takes the pushes of its ring directly and moves further indexes in
idle cycles. A buffer fills in at most 32 cycles and is written within about
ten more, since the write port is free, and the freed buffer goes to the ring
that has waited longest. A ring without a buffer grows by at most one index
every two cycles for about 42 cycles, about 21 indexes, which fits in the 64
words above the reset high mark and in the 32 above the highest allowed.

The bench run ``test=spill`` shows this margin at the highest high mark.
After a core reset it sets ``BUFFER_FRAMES`` to 4096 and the marks to 32
and 224, writes to the last index, and then reads every frame at the full
rate with input stopped, so that all eight rings pass 224 together, and it
does this twice. The bench counts the indexes of each bank group that the
free cache holds, from the ports: returned and filled indexes in, spilled
and reused ones out. That count covers the ring, its buffers and the
indexes on their way, so it bounds the ring from above.

========================================  ==============  ==============
Figure (run ``test=spill``, seed 1)       First pass      Second pass
========================================  ==============  ==============
frames held at the last index             3,968 of 3,968  3,968 of 3,968
read rate while the rings spill           0.501           0.501
spill frames written while reading        138             138
spill frames read back while filling      0               138
most indexes of one bank group held       236             235
========================================  ==============  ==============

No index was lost, since the second pass again filled all 3,968 frames
after drawing on 138 spill frames, and none was named twice, since the
bench's ownership check of every frame index passed. The fullest bank group
held 236 indexes, 20 below the ring's 256 words and 14 below the overflow
guard, and the free cache's own assertion that no ring is written while
full held throughout. A copy of the free cache with rings of 128 words and
without its ring assertions fails this phase on the ownership check in its
second pass, where frames name indexes that spill frames still hold.

When input restarts with the fabric stopped, the write side needs up to
0.35 indexes a cycle from rings that may hold few. Three fills of 16 indexes
in flight over a round trip of about 110 cycles give 0.44 indexes a cycle,
even if a single ring holds every spilled frame. Across several rings the
allocation rotation spreads the fills further.

Overflow guard
~~~~~~~~~~~~~~

Returns cannot be stalled, so ``deq_sched`` makes no grant while any ring r
has ``count[r] + P[r] >= 250``, where ``P[r]`` counts the data reads in
flight whose frame index lies in bank group r. ``P[r]`` rises in the cycle
after the head read gives the index and falls when the return's index is
loaded into the push register. The compare is registered, so the guard acts
one cycle late. The margin of six covers the two grants whose index is not
yet known, the grant made while the guard is a cycle late, the push register
and the push queue, and leaves one word spare. With the marks at their reset values the guard
acts only after a long stall of the write port, which keeps spill frames
from leaving, or when the reads in flight crowd into one bank group whose
ring is already above its high mark.

Dequeue pipeline
----------------

Credit pick
~~~~~~~~~~~

``deq_sched`` holds a credit counter ``credit[d]`` for each destination and
the bits ``inflight[q]`` and ``seen[q]`` for each queue, where ``seen`` is
the partitions' ``backlog`` pins registered at the top. A queue is eligible
when ``seen[q]`` is high and ``inflight[q]`` is low.

In every cycle, and for all 16 destinations in parallel, the block picks the
queue that destination d would serve:

- The class is the class in turn for d if it has an eligible queue, else the
  other class.
- The port is the first port with an eligible queue of that class, counting
  from the port after the last one granted for ``(d, class)``.

In the same cycle the destination arbitration picks the first destination,
counting from the one after the last granted, that has ``credit[d] > 0`` and
an eligible queue. The grant selects that destination's pick.

After reset the turn for d starts at class 0, and the destination and port
rotations at 0. A grant of the class in turn counts against its weight from
``CLASS_WEIGHT``, and once the count reaches the weight, the turn passes to
the other class and the count restarts. A weight of 0 counts as 1. A grant
of the other class, made because the class in turn had no eligible queue,
changes neither.

A grant in cycle G needs all of these:

===================  ==========================================================
Condition            Holds in cycle G when
===================  ==========================================================
running              the initialization pass has ended
credit and queue     some destination has credit and an eligible queue
tag                  a read tag is free
read path            ``mem_rd_ready`` was high in cycle G-1
head macro           no beat 0 arrived on ``mem_rsp_*`` in cycle G-1, since
                     its head write takes the macro in G+1
register             no head-register read is holding grants
guard                no ring is near overflow (see Overflow guard)
fill                 no fill request of ``free_cache`` is waiting
===================  ==========================================================

A grant decrements ``credit[d]``, sets ``inflight[q]`` and takes a tag in
cycle G, so the pick in cycle G+1 already sees the new credit and the new
``inflight``. The tag table entry (queue, data read) is written in G+1, which
is before any return can name the tag. A pulse on
``fab_credit_valid`` is registered at the port and added in the following
cycle, in the same update as any grant of its destination.

Read and return
~~~~~~~~~~~~~~~

A grant in cycle G and the return of its beat 0 in cycle Q move as
follows.

======  ======================================================================
Cycle   Event
======  ======================================================================
G       grant
G+1     head read of ``{port, queue}``
G+2     H into the ``mem_rd_*`` port register with the tag, ``P[r]`` of H's
        bank group rises
G+3     ``mem_rd_valid`` with address H
Q       beat 0 at the pins
Q+1     beat 0 in the response register, tag entry read, beat 0 written to
        pair A at the tag, H to the push register, the tag joins the order
        queue of the read buffer
Q+2     head write of the successor, beat 1 in the response register and
        written to pair B, ``deq_valid`` register loaded
Q+3     ``deq_valid``, ``deq_queue`` and ``deq_cells`` at the partition
Q+5     the partition's ``backlog`` bit reflects the dequeue
Q+6     ``seen[q]`` reflects it, ``inflight[q]`` is low, the queue can be
        granted again
======  ======================================================================

Nothing between the grant and ``mem_rd_valid`` waits, so every request
follows its grant by exactly 3 cycles, inside the bound of 7. The figure of
Q+5 assumes that the partition's ``backlog`` pin changes in the second cycle
after ``enq_valid`` or ``deq_valid`` is high at its pin. The partition must
keep that figure. A slower partition would let a queue be granted while
``seen`` still shows a frame that has been read, and its head read would
return the reserved tail index.

A fill issued in cycle F takes a tag and the request slot that a grant in F
would have used, and its request is presented in F+3 with address
``LIST[r][j]``. A fill is issued in the first cycle with the read path
condition and a free tag after its request appears, ahead of any grant, so
that the grant stays out of the free cache's list bookkeeping. Fills are
rare, and each holds back grants for one cycle at most. A fill does not use
the head macro.

Early stop
~~~~~~~~~~

A grant or fill needs ``mem_rd_ready`` high in the cycle before. If
``mem_rd_ready`` falls in cycle L, the requests that follow come from
grants and fills made in L at the latest, so they are presented by L+3.
That is at most 4 requests from L on, inside the 8 that the controller
must take.

Read buffer
~~~~~~~~~~~

Pair A (two ``fakeram7_64x256``) holds beat 0 and pair B beat 1 of each
frame, at the tag's address. A return writes beat 0 to pair A in Q+1 and
beat 1 to pair B in Q+2. The order queue lists the tags in return order.

The fabric side reads the oldest frame in the order queue, pair A first and
then pair B, one read a cycle, and never in the pair that the return path is
writing in that cycle. It may read pair A from Q+2. Back-to-back returns
write A and B in alternate cycles, so the two sides interleave without loss
after at most one cycle of waiting. Read data arrives a cycle after the read
and goes to an output queue of three beats, the ``fab_*`` port register and
two behind it. A read is made only while fewer than three beats are held or
in flight, so a stall of ``fab_ready`` loses nothing and a steady stream
loses no cycle. With ``fab_ready`` high, beat 0 of a frame is on ``fab_*``
in Q+4 and beat 1 in Q+5. ``fab_dest``, ``fab_class``, ``fab_port`` and
``fab_cells`` come from the tag table and the cell count of beat 1.

Tags
~~~~

Free tags wait in a queue, 0 to 63 in order after reset, and are taken at
the head. A data tag is freed in the cycle in which beat 1 of its frame is
taken on the fabric port, and a fill tag in the cycle after beat 1 of its
return arrives. A data tag freed in the cycle of a fill tag joins the queue
ahead of it. A tag freed in cycle F can be taken in F+1. A beat returned
on a tag that has no read outstanding is ignored.

Earliest grant as seen from the ports
-------------------------------------

A testbench sees no grant, but it can rebuild each one from the ports with
these rules, counting cycles at the block's pins:

- A frame counts for its queue from cycle W+4, where W is the cycle in which
  its beat 1 was taken on ``mem_wr_*``.
- A credit returned on ``fab_credit_valid`` in cycle C can be spent by a
  grant in C+2. Each destination holds 8 after the initialization pass.
- A queue is eligible in cycle t if it has more counted frames than grants
  before t, and its last grant's beat 0 returned in Q with Q+6 at most t.
- A tag freed in F is free from F+1, as given under Tags. A fill's tag is
  taken 3 cycles before its request, and a fill's request can be told from
  its address, which is the location of a spill frame written earlier.
- No grant is made in a cycle that follows a cycle with ``mem_rd_ready`` low
  or a beat 0 on ``mem_rsp_*``. No grant is made in a fill's cycle.
- Among the eligible queues the arbitration of Credit pick decides.

Each request then appears exactly 3 cycles after its grant. These rules
leave out the overflow guard and held grants for register reads, which the
ports do not show, so runs that measure ``grant_to_read_max_cycles`` must
make no read of ``HEAD[i]`` and keep every ``mem_wr_ready`` stall shorter
than 64 cycles.

Round trip R_max
----------------

The read rate of 0.5 frames a cycle needs a grant every second cycle. Two
loops limit it, measured from a grant to the cycle in which the same queue
or the same tag can be granted again, with the memory round trip R counted
from ``mem_rd_valid`` to beat 0.

===========  ==========================================================  ========
Loop         Cycles                                                      Length
===========  ==========================================================  ========
queue        3 to the request, R, 6 from beat 0 to eligible              R + 9
tag          3 to the request, R, 5 to beat 1 on the fabric, 1 to free,  R + 10
             1 that the fabric side may wait for its pair
===========  ==========================================================  ========

With exactly 64 queues backlogged, each queue has one frame in flight, so
the rate holds while 64 / (R + 9) is at least 0.5, or R up to 119 cycles.
Fills can hold up to three tags, which leaves 61 for data, and the rate
holds while 61 / (R + 10) is at least 0.5, or R up to 112 cycles. The safe
figure is therefore R_max = 112, above the 100 that *Interface of
embroider-voq* requires of the controller, so the interface figure keeps a
margin of 12 cycles. The head macro is not a limit, since returns leave at
least every second cycle free for a grant.

Register reads
--------------

A read of ``TAIL[i]`` takes the tail macro in a cycle that no data frame
uses (not G+1 or G+2 of a grant). A read of ``HEAD[i]`` takes the head macro
in a cycle without a grant's head read or a return's head write. After
waiting 16 cycles, a ``TAIL`` read holds back the next frame grant and a
``HEAD`` read holds back grants until it has its cycle, which comes within
3 cycles. The value read is the word as it stands in that cycle.

Initialization and core reset
-----------------------------

A core reset clears every credit to 8, every ``inflight`` bit, the tag
table and tag queue, the rings, buffers, lists and fresh counters. The
initialization pass then visits the 256 words ``{port, queue}`` in order,
one a cycle. A word of a queue whose class is in range gets the next fresh
index in rotation, which gives the 128 queues the indexes 0 to 127 in word
order, written to both its tail and its head word. A word of an out-of-range
queue gets 0. The pass ends 256 cycles after the core side leaves reset, and
``STATUS.init_done`` rises.

During the pass no frame is taken from a partition, no read is issued, and
``mem_rsp_*`` and ``fab_credit_*`` are ignored. The controller and the
fabric reset with the block, so no return or credit from before the reset
is owed. If one arrives anyway after the pass, a beat on a tag with no read
outstanding is ignored, and a credit is counted like any other.

Cell FIFO across a reset
------------------------

The cell FIFO of each partition moves its pointers between ``mac_clk`` and
``core_clk`` in Gray code through two-flop synchronizers, so a pointer that
steps by one is seen either before or after its step. Two changes around a
reset are not single steps, and this section shows that neither loses nor
repeats a cell. The bench cannot show it, because its synchronizers never
resolve a changing bit to a mix of old and new.

While the core side is in reset, and for two cycles after a MAC reset seen
while it was in reset, the read side drains. In every draining cycle the
read pointer takes the crossed write pointer, and the block flag that stops
the write side is set from the same drain one cycle later, in the same
edge in which the read pointer first jumps.

The first jump. When the core side enters reset, the read pointer moves in
one edge from its old value to the crossed write pointer, up to 64 steps.
The block flag rises in that edge. Both cross to ``mac_clk`` through their
own synchronizers, sampled by the same edges, so the write side can see a
read pointer with some bits old and some new for one MAC cycle, with the
block flag not yet seen. From the next MAC cycle the block flag stops every
write. In that one cycle a cell is either written or counted as a FIFO-full
drop. A written cell is never read, because the read pointer keeps taking
the crossed write pointer for at least 32 core cycles, and that pointer
passes the cell within three core cycles of its write. A full drop toggles
a flag that the core side counts only outside its reset, and it is seen
inside it. Either way the cell arrived after the core reset was asserted,
and the interface drops such cells without counting them. No cell from
before the reset is read after it, since the final read pointer equals the
write pointer.

The clear. The write pointer returns to 0 only while the write side has
been in reset for five MAC cycles and sees the block flag, so only while
the read side drains and no write can happen. The read side can sample a
mix of old and new bits in one core cycle, and it takes that value as its
read pointer. The drain lasts one cycle past the crossed MAC reset, so the
read pointer then takes the resolved value 0. A MAC reset that comes late
in a core reset clears nothing outside the drain either. The block flag
falls at the write side at most three MAC cycles after the core side leaves
reset, so a clear needs a MAC reset that began at least two MAC cycles
before that. Such a reset reaches the read side two core cycles after it
begins, while the core side is still in reset, and the read side then
drains until the MAC reset ends.

After each reset. Every pointer that the other side samples has stopped
moving for longer than two cycles of the sampling clock before that side
acts on it again. The write side resumes only when the block flag falls,
one core cycle after the drain ends and two or three MAC cycles later at
the write side. Apart from the two changes above, each pointer moves by at
most one step a cycle of the sampling clock, since a MAC cycle is longer
than a core cycle and the read side reads at most one cell a cycle.

The bench runs ``reset_core``, ``reset_mac`` and ``reset_all`` cover the
timing of these cases with every port offering a cell in every MAC cycle.
``reset_core`` asserts the core reset at eight points of a MAC cycle, which
places the first jump in each core cycle of a write pointer's crossing, and
``reset_mac`` does the same for each MAC reset. ``reset_all`` overlaps
MAC and core resets, with MAC resets ending from 10.75 to 0.5 MAC cycles
before the core reset ends. The scoreboard fails on a cell that comes out
twice or out of order, was never offered, was offered during a reset, or
was offered before a core reset and comes out after it, and the counters
check that every accepted cell comes out.


Model checking
--------------

Two Murphi models in ``model/murphi`` check this protocol at the smallest
sizes at which its requests collide. The message model steps the units
through the messages that they exchange, one message at a time, and the
pipeline model steps the dequeue pipeline one ``core_clk`` cycle at a time.
You run both with ``make model``, which is not part of CI. It needs Rumur
(the Debian package ``rumur``), compiles each generated verifier with
``cc -O2 -mcx16``, gives each model 300 s, and fails when a model reports
an error or a deadlock, is not finished in time, or its summary can't be
read. ``THREADS`` sets the threads of each verifier. The verifiers and
their logs are written to ``build/model``, and a failing log ends with the
trace.

Both models check these properties in every state:

- every frame index has exactly one owner, as in the table of Ownership of
  a frame index, and every tag is either free or in use,
- a read returns the frame written at its index, and the frames of each
  queue reach the fabric in the order in which they were written,
- every credit is held by the scheduler, by a read or by the fabric,
- the block never deadlocks: from every state that can be reached, some
  sequence of steps sends every frame to the fabric.

The last property is a Rumur liveness property. The pipeline model always
has a next cycle, so Rumur's own deadlock check, which is also on, can
only catch a stuck message model.

Results
~~~~~~~

These figures come from ``make model THREADS=2`` with Rumur 2025.02.02 on
the project's build machine, which runs each verifier with its state set
unpacked and sized for the pipeline model.

====================  ================================================  ==========  =======  ======
Model                 Sizes                                             States      Time     Result
====================  ================================================  ==========  =======  ======
``queue_messages``    2 queues (2 frames and 1 frame), 6 indexes in     6,720,485   146 s    pass
                      2 rings of 3 words, low mark 1, high mark 2,
                      2 buffers of 2 indexes, 2 lists a ring, 2 tags,
                      1 credit
``dequeue_pipeline``  2 queues of one destination (2 frames and 1       5,054,832   261 s    pass
                      frame), 4 indexes, 2 tags, 2 credits, 3-beat
                      output queue, 1 fill at a time
====================  ================================================  ==========  =======  ======

The copy of the pipeline model with an input that holds back any grant and
with fill requests at any time reached the same 5,054,832 states, firing
41,896,128 rules against 30,655,488, and passed in 458 s with two threads.
It runs past the limit of ``make model``, so it is not part of it. The
pipeline model before the tag table, the fill request and the push
register took their cycles reached 3,073,248 states, and the waiting fill
request accounts for the difference.

Neither model found a fault in the protocol as written, so no
counterexample became a bench test.

Message model
~~~~~~~~~~~~~

The model holds one partition, the write path with its tail words, the free
cache, the memory, the scheduler with its head words, and the read buffer
with the fabric. Each message is a step of its own, and a receiver that
gets a message that its state does not expect stops the run with an error.

=================  ===============  ============================================
Message            Receiver         Error when it arrives
=================  ===============  ============================================
enqueue            write path       never, since the write path takes a frame
                                    only while it is idle and holds an index
enqueue done       partition        the partition sent no frame of that queue
pick and read      head words,      the queue is empty, or the memory has not
                   memory           taken the frame at the head
return             head words       the frame is of another queue or out of
                                    order, or the queue has no read in flight
dequeue done       partition        the queue has no stored frame
spill              memory           the frame's location holds a live frame
fill               free cache       the buffer is not filling, or the frame is
                                    not a spill frame of the ring at its own
                                    slot-0 index
=================  ===============  ============================================

A ring that passes its high mark binds a buffer, the buffer collects, is
written as a spill frame, and is read back by a fill once the ring runs
low, while data frames of both queues are written and read through the
same indexes. The allocation rotation, the out-of-turn rule, the order in
which a ring draws on its sources, the buffer states, the four-list rule
(scaled to two lists) and both rules that keep a spill and a fill of one
ring apart are written as given above, though the last two are not reached
at these sizes (see What the models leave out).

Pipeline model
~~~~~~~~~~~~~~

Every rule of the model is one cycle. Its inputs are what the neighbors
do in that cycle: a frame of a queue finishing its write (at most every
second cycle), ``mem_rd_ready``, the memory starting a return on a
requested tag, ``fab_ready``, and the free cache raising a fill request.
The model holds
the credit counter and its returned-credit register, the ``inflight`` and
``seen`` bits, the tag queue and the tag table, which a grant or fill
writes in the cycle after it, the waiting fill request, the three request
stages from grant to ``mem_rd_valid``, the two response registers, the
push register, the head words, ``deq_valid`` and the partition's
``stored`` and ``backlog`` with their delays, both read-buffer pairs, the
order queue and the three-beat output queue. A grant needs exactly the
conditions of Credit pick other than the guard and the register hold, a
waiting fill request goes first, and the return path and the fabric side
take their cycles from the Read and return table.

Besides the properties above, the model stops with an error when:

- a grant and a fill are made in one cycle,
- a grant's head read falls in the cycle of a return's head write,
- a head read finds its queue empty,
- a request reaches ``mem_rd_valid`` later than 7 cycles after its grant,
- more than 4 requests are presented from the cycle in which
  ``mem_rd_ready`` falls, which is the figure of Early stop,
- a return writes a pair of the read buffer that the fabric side has not
  yet read,
- beat 1 on the fabric port is not of the frame of the beat 0 before it.

Decisions made in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following choices were made while writing the models.

- The tail read and tail write happen at the grant, and the memory takes
  the frame in a later step. Enqueue done (``enq_valid``) is sent only
  when the memory has taken the frame, so that no read of a frame can
  arrive before its write.
- The pick and the head read are one step in the message model, because no
  other event can write that queue's head word in between. For the same
  reason its overflow guard is ``count[r] + P[r]`` against the ring size
  with no margin, since no index is unknown at a pick and a returned index
  goes to its ring at once.
- ``inflight[q]`` clears only after the partition has taken the dequeue
  done. In the message model the partition's ``backlog`` and the
  scheduler's ``seen`` are one bit, and the delay between them is checked
  in the pipeline model, where ``inflight[q]`` falls in Q+6 and ``seen``
  shows the dequeue from Q+6.
- The queue tails start in ring 1, so that ring 0 holds enough free
  indexes to pass its high mark. The initialization pass gives the tails
  in rotation instead, which changes no rule.
- A fill starts while fewer than one buffer of two is filling or serving,
  which is the rule "fills alone never take the last buffer" at two
  buffers.
- A ring is kept as a set and a buffer's indexes in sorted order, because
  the order of free indexes changes no outcome. The sequence numbers of a
  queue restart when the queue is empty, because only their order is
  checked.
- The fabric returns a credit with the frame (message model) or in the
  cycle in which it takes beat 1 (pipeline model). A later return would
  only delay grants, and it is left out to save states.
- In the pipeline model an input that cannot change the next state (for
  example ``fab_ready`` with nothing to send) takes one value only, which
  halves the rules fired.
- The overflow guard and a waiting ``HEAD`` read only hold back a grant in
  the cycle in which they are seen, because the ring counts and the
  register bus behind them are not modelled. A copy of the pipeline model
  with a free input that holds back any grant reaches exactly the states of
  the model without it (see Results), so ``make model`` leaves that input
  out.
- The free cache raises a fill request only while no fill is waiting or in
  flight, a tag is free and ``mem_rd_ready`` was high, and the scheduler
  sees it from the next cycle. A copy that raises requests at any time
  reaches the same states with more rules fired.
- A tag taken at a grant or fill is held by the first request stage until
  the tag table is written in G+1, and the tag and credit checks count it
  there.
- The push register owns a returned index from Q+1, while the head word
  still names that index until the head write in Q+2. For that cycle the
  ownership check walks the queue from the successor that the return
  carries, which is the index that the head write will store. The free
  cache takes the index from the push register in the next cycle, and a
  frame's write may name it from then on, much sooner than the allocation
  queue allows, which only adds orders of events.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models leave out the core reset and the initialization pass, register
reads of ``TAIL`` and ``HEAD`` and the grants that they hold back, writes
of ``CREDIT[d]``, ``RING_MARKS`` and ``BUFFER_FRAMES``, ECC errors in the
free-index macro, and more than one partition and destination.

The message model also leaves out:

- the second frame slot of the write path, so only one frame is between a
  grant and the memory,
- the push queue and the macro schedule, so a returned index reaches its
  ring or collecting buffer at once,
- more than one data read in flight, since it holds one credit (the
  pipeline model has two reads in flight),
- a second fill in flight and the third and fourth list of a ring,
- ring overflow, because at these sizes a ring can hold every index of its
  bank group, so the overflow guard is only shown not to deadlock,
- the two rules that keep a spill and a fill of one ring apart, because a
  ring of three indexes never holds two spill frames, so a copy without
  either rule still passes.

The spill and fill rules need a ring that holds two spill frames. With 8
indexes and buffers of one index, a copy in which a spill frame is granted
while a fill of its ring is outstanding stops on the ownership check after
4,983,538 states (227 s, one thread). The model itself at that size did not
finish within 600 s, so it is not part of ``make model``, and the second
rule was not tried at that size.

The pipeline model also leaves out the free cache behind the fill
requests and the push register (the push queue, the rings and their
counts), the counts ``P[r]`` of reads in flight that the overflow guard
adds to them, the pick among destinations and classes (two queues of one
destination take turns), and the write path before a frame's beat 1 is
taken, with its tail read and tail write.

The message model steps messages and has no cycles, so it checks the
order of events of the pipelined units but not their timing. The cycles of
the free cache (the allocation queue, the push queue and the macro
schedule), of the write arbiter (its pick a cycle ahead, the tail read and
write and the two frame slots) and the overflow guard at 250 are covered by
the testbench alone.

Seen to fail
~~~~~~~~~~~~

Each check was seen to fail once on a copy of a model with one rule
changed. These copies are not kept in the repository.

=========  ==========================================  ===================================
Model      Rule changed in the copy                    Check that stopped the run
=========  ==========================================  ===================================
message    the fresh counter is not stepped            an index with two owners
message    enqueue done is sent at the grant           read of a frame that the memory has
                                                       not taken
message    dequeue done is sent twice for one return   dequeue done for a queue with no
                                                       stored frame
message    the read buffer holds a frame until a       deadlock
           second one returns
pipeline   the write path keeps the index that it      an index with two owners
           takes
pipeline   a grant leaves its tag in the tag queue     a tag both free and in use
pipeline   a grant does not set ``inflight``           read of a frame that the memory does
                                                       not hold
pipeline   a data tag is freed when beat 0 leaves      frames of a queue out of order at
                                                       the fabric
pipeline   a returned credit is added twice            the credit count
pipeline   ``backlog`` changes one cycle later         head read of an empty queue
pipeline   a grant ignores the beat 0 of the cycle     head read in the cycle of a head
           before                                      write
pipeline   a grant ignores ``mem_rd_ready``            more than 4 requests after
                                                       ``mem_rd_ready`` falls
pipeline   a request waits in the port register        request later than 7 cycles after
           while ``mem_rd_ready`` is low               its grant
pipeline   the memory drops a request presented        no way to empty the queues
           while ``mem_rd_ready`` is low
pipeline   a grant ignores a waiting fill request      a grant and a fill in one cycle
pipeline   a return's head write is lost               the ownership check, on a queue
                                                       list that runs into a freed frame
=========  ==========================================  ===================================
