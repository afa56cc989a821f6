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
push queue                   returned, waiting for a ring
spill frame in DRAM          the 16 indexes that the frame holds, its own
                             location among them
===========================  ==================================================

Write path
----------

``write_arbiter`` takes one whole frame at a time from five sources in round
robin: partitions 0 to 3 and the spill queue of ``free_cache``. The pointer
moves past the source served. A partition is a candidate while it presents
beat 0 (``frm_valid`` high and ``frm_last`` low). The spill queue is a
candidate while it holds a buffer whose ring has no fill outstanding and no
other spill frame is between its grant and the acceptance of its beat 1.

A grant in cycle G needs all of these:

- the initialization pass has ended,
- no grant was made in cycle G-1,
- one of the two frame slots is free,
- no tail-register read is holding the arbiter (see Register reads),
- for a data frame, an index in the allocation queue.

A data frame granted in cycle G moves as follows. The tail macro is
addressed ``{port, queue}``.

======  ===================================================  ======================
Cycle   Arbiter and tail macro                               Write port
======  ===================================================  ======================
G       pick the source, pop A from the allocation queue,
        load ``frm_queue`` into the slot, set ``frm_ready``
        of that partition for the next two cycles
G+1     beat 0 is taken into the slot, tail read of
        ``{port, queue}``
G+2     beat 1 is taken into the slot, T is captured from    beat 0 with its meta
        the macro, tail write of A                           loaded into the port
                                                             register
G+3                                                          beat 0 presented
G+4                                                          beat 1 presented, if
                                                             beat 0 was taken in
                                                             G+3
W+1     ``enq_valid`` to the partition, with its queue       (W is the cycle in
                                                             which beat 1 is taken)
======  ===================================================  ======================

Beat 0 goes out at address T with meta successor A and own index T. Beat 1
carries port, queue, cell count and a clear free flag. A frame slot is freed
in the cycle in which its beat 1 moves into the port register and can be
granted from the next cycle, so two slots keep the port busy with a grant
every second cycle. While ``mem_wr_ready`` is low, beat 0 waits in the port
register, both slots fill, and grants stop. Beat 1 always follows beat 0 in
the next cycle, as the interface requires.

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

The allocation queue holds two indexes ready for the write arbiter. While
it has room, counting a macro read in flight, the next index is taken from
the first ring in rotation order that has one, and the rotation moves past
it. A ring supplies an index from, in this order, a serving buffer of the
ring, the macro, a collecting buffer of the ring, and its fresh counter.
One exception keeps a ring from overflowing: a ring above its high mark
that has no collecting buffer is taken out of turn.

A returned index enters the push queue (two entries), unless its ring has a
collecting buffer with room, which then takes it directly.

Index buffers
~~~~~~~~~~~~~

Four index buffers of 512 bits, each holding up to 16 indexes of one ring,
are shared between spill and fill. A buffer moves at most one index a cycle,
whether by a direct push, a direct pop or a move through the macro.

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
   count is below the high mark.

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
is free for it (see Index buffers), no spill frame of r is between its grant
and the acceptance of its beat 1, and a read tag is free. It reads
``LIST[r][N[r] mod 4]`` and lowers ``N[r]`` at once. Its return is captured
by ``free_cache`` and never reaches the read buffer or the fabric. Beat 0's
16 indexes fill the buffer, X among them, and the link becomes the list's
head. ``SPILL_FRAMES`` counts spill frames written and ``FILL_FRAMES`` fill
returns.

A spill frame of ring r is not granted while a fill of r is outstanding,
and a fill of r does not start while a spill frame of r is in the write
path. Otherwise a fill could read the list head that the spill has just
linked to, and both would later hand out the same 16 indexes.

Marks and rates
~~~~~~~~~~~~~~~

``RING_MARKS`` holds a low mark (32 at reset) and a high mark (192 at
reset) that apply to every ring. The low mark must be below the high mark,
and the high mark at most 224.

With input stopped and 100,000 frames in memory, the fabric drains a frame
every two cycles, and all eight rings pass their high marks together. Pops
are then zero, so the macro has an idle cycle for each push. Each collecting
buffer takes the pushes of its ring directly and moves further indexes in
idle cycles. A buffer fills in at most 32 cycles and is written within about
ten more, since the write port is free, and the freed buffer goes to the ring
that has waited longest. A ring without a buffer grows by at most one index
every two cycles for about 42 cycles, about 21 indexes, which fits in the 64
words above the reset high mark and in the 32 above the highest allowed.

When input restarts with the fabric stopped, the write side needs up to
0.35 indexes a cycle from rings that may hold few. Three fills of 16 indexes
in flight over a round trip of about 110 cycles give 0.44 indexes a cycle,
even if a single ring holds every spilled frame. Across several rings the
allocation rotation spreads the fills further.

Overflow guard
~~~~~~~~~~~~~~

Returns cannot be stalled, so ``deq_sched`` makes no grant while any ring r
has ``count[r] + P[r] >= 252``, where ``P[r]`` counts the data reads in
flight whose frame index lies in bank group r. ``P[r]`` rises in the cycle
after the head read gives the index and falls when the return's index is
pushed. The margin of four covers the two grants whose index is not yet
known and the push queue. With the marks at their reset values the guard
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

The turn for d starts at class 0 after reset. A grant of the class in turn
counts against its weight from ``CLASS_WEIGHT``, and once the count reaches
the weight, the turn passes to the other class and the count restarts. A
weight of 0 counts as 1. A grant of the other class, made because the class
in turn had no eligible queue, changes neither.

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
===================  ==========================================================

A grant decrements ``credit[d]``, sets ``inflight[q]``, takes a tag and
writes the tag table entry (queue, data read) in cycle G, so the pick in
cycle G+1 already sees the new credit and the new ``inflight``. A pulse on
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
        pair A at the tag, H to the push queue, the tag joins the order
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
``LIST[r][j]``. A fill is issued only in a cycle without a grant, with the
read path condition and a free tag. It does not use the head macro.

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
return arrives. A tag freed in cycle F can be taken in F+1. A beat returned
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
  or a beat 0 on ``mem_rsp_*``. A fill never takes a grant's cycle.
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

Model checking
--------------

Two Murphi models in ``model/murphi`` check this protocol, and ``make
model`` builds and runs both with Rumur. The message model covers enqueue,
enqueue done, pick, read, return, dequeue done, spill and fill between the
partition, the write path, the free cache, the memory, the scheduler and the
fabric, and stops with an error on any message that its receiver does not
expect in its state. The pipeline model steps the dequeue pipeline cycle by
cycle with its tables, and with only the stalls and bypasses given above.
Both check that every index and tag has exactly one owner, that a read
returns the frame written, that each queue stays in order, that no credit
goes negative, that every request follows its grant within 7 cycles, and
that the protocol cannot deadlock.
