Specification of embroider-voq
==============================

embroider-voq is a virtual-output-queue buffer for four 100GbE ports. It
takes 256-bit cells from four MAC ports, groups the cells of each queue into
128-byte frames, and keeps one linked list of frames in DRAM for each queue.
Each port has 32 queues, one for each of 16 destinations and 2 classes. The
block sends a queue's frames to the fabric only while the fabric has credit
for the queue's destination. Two instances serve the eight ports of the
line-card chip.

The block is built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V,
100 C) and has two levels. The port partition ``voq_port`` is hardened once
and placed four times, and the top ``voq`` holds the memory and fabric ports,
the queue state and the scheduler. About 113,000 cells and 39 SRAM macros are
planned. What you see at the ports and registers is given in *Interface of
embroider-voq*, and the order of events on the queue state, the spill and
fill of free frame indexes and the longest memory round trip are given in
*Queue protocol*.

Data flow
---------

A cell enters on ``mack_*`` on its MAC clock and is written into its
partition's two-clock FIFO. On the core side it is checked for parity,
admitted against its queue's threshold or dropped, and written into the
partial frame of its queue. The fourth cell of a queue completes a frame,
which leaves the partition as two 512-bit beats.

The top takes one frame at a time from the four partitions. It writes the
frame to DRAM at the queue's reserved tail index, with a freshly allocated
index as its successor, and that index becomes the new tail. The scheduler
picks a queue whose destination has credit, reads the frame at the queue's
head index, and makes the successor from the returned meta the new head. The
returned frame is sent to the fabric and its index is freed.

Each port delivers at most one cell per MAC cycle (2560 ps), which is 0.35
cells per core cycle. Four ports at that rate fill 0.35 frames per core
cycle, and the write port takes a frame every two core cycles, 0.5 frames per
cycle, which leaves room for flushed frames and spilled index frames. The
read side also moves 0.5 frames per cycle with 64 or more queues backlogged,
as long as the memory round trip stays within 112 cycles (*Queue protocol*,
section Round trip R_max). The controller is required to keep it within
100 cycles, which leaves a margin of 12.

The port partition
------------------

A cell passes through these units in order. You find the ports of
``voq_port`` in *Interface of embroider-voq*, section Partition ports.

``port_ingress``
   Registers ``mac_valid``, ``mac_queue`` and ``mac_data`` on ``mac_clk``,
   adds 32 byte-parity bits and writes the FIFO. A cell that finds the FIFO
   full is dropped and counted here.

``cell_fifo``
   Holds 64 cells in five ``fakeregfile_64x64`` macros. The read and write
   pointers cross in Gray code through two-flop synchronizers. A side in
   reset holds its pointer and accepts nothing. While either side's reset
   indication is active, the read side takes the crossed write pointer as its
   read pointer and so empties the FIFO. Both pointers are cleared only while
   both sides are in reset, because a pointer that the other side samples
   must not jump.

``port_admit``
   Reads one cell per core cycle, registers the read data, checks parity and
   class in the next stage, and decides tail drop in the admit stage after
   that. The fill count ``fill[q]``, the threshold ``threshold[q]``, the
   slot ``slot[q]`` (cells in the partial frame, 0 to 3) and the count of
   frames in DRAM ``stored[q]`` are flop arrays. The fill count is in cell
   slots. A cell adds one, a flushed frame adds the slots that it leaves
   unused, and a dequeued frame removes four whatever its cell count. The
   queue is addressed by a 5-bit index, its destination and its class bit.
   The read of ``fill[q]``, the
   compare, the update and the write-back happen in one cycle, so that
   back-to-back cells of one queue see each other, and a dequeue event of any
   queue is merged into the same cycle. This is the fill-count loop, one of
   the two loops that must stay single-cycle. The RTL keeps the fill count
   as a signed headroom, the threshold less the fill count, with a flag for
   a headroom above zero, so the accept decision reads one flag. ``FILL[q]``
   is read as the threshold less the headroom. The next queue's headroom,
   flag and slot are read a cycle ahead into flops, and a queue that stays
   in the stage takes the loop's own result. A dequeue event is registered
   at the east pins and once more beside the arrays, so it lowers the fill
   count from the third cycle after ``deq_valid`` is high at the pin. A
   threshold write reads the old threshold, then the headroom, and applies
   both changes in the third cycle after the request.

``frame_pack``
   Writes cell s (s < 3) of a queue into bank s at the queue's address. On the
   fourth cell it reads the three banks and sends the held fourth cell beside
   their read data, which is the bypass. The banks are three
   ``fakeram7_64x256``. The fourth
   cell is written straight into the upper half of the second beat while the
   banks are read. One completed frame can wait outside the banks. While it
   waits, cells that only write a bank are still admitted, and the read
   pipeline stops at the next cell that would complete another frame. The
   admit stage keeps its own copy of the beat register's busy state, in
   which a first beat taken in the last cycle still counts as waiting, so a
   frame starts at most every four cycles. A
   flush sweep
   visits every queue and reads out a partial frame that no cell has joined
   for ``FLUSH_CYCLES``, with its cell count. A flush takes a cycle with no
   cell and passes through ``port_admit`` like a cell, so it keeps its order
   with the cells of its queue.

The frame leaves on ``frm_*`` as two beats, and the top takes the second
beat in the cycle after the first. ``stored[q]`` rises on ``enq_valid``,
once the top has written the frame, and falls on ``deq_valid``.
``backlog[q]`` is high while ``stored[q]`` is not zero, and it changes in
the second cycle after ``enq_valid`` or ``deq_valid`` is high at the pin.
The top's dequeue pipeline counts on that delay, so it must not grow.

The top
-------

The top's units are summarized here. The events that each one applies to the
queue state, with their order and the bounds that they keep, are given in
*Queue protocol*. In the RTL, ``write_arbiter``, ``tail_state`` and
``free_cache`` are grouped in ``enqueue_path``, and ``deq_sched``,
``head_state`` and ``read_buffer`` in ``dequeue_path``, which passes freed
indexes and fill returns to the enqueue group.

``write_arbiter``
   Takes one whole frame at a time, in round robin, from the four partitions
   and the spill queue of ``free_cache``, picks the source a cycle ahead of
   its grant, and grants at most every second cycle. For each data frame it pops a free index A, reads the queue's tail
   index T, writes the frame at T with successor A, writes A back as the
   tail, and returns ``enq_valid`` to the partition once ``mem_wr_ready``
   has taken the second beat. The beats go from the partition straight into
   the write port register, and a beat that finds the port register busy
   waits in a hold register beside it. Two frame slots, which keep only a
   frame's indexes, queue and cell count, let the next frame be granted
   while one is sent. The tail is read and written in the two cycles after
   the grant, so back-to-back frames of one queue need no bypass.

``tail_state``
   Holds the tail index of each queue in one ``fakeram_256x64``, addressed by
   ``{port, queue}``. After a core reset an initialization pass of 256
   cycles writes each queue's first reserved index into its tail and head
   words before any frame is taken.

``free_cache``
   Holds free frame indexes in one ``fakeram7_2048x39`` as eight rings of
   256, one for each DRAM bank group. Each entry is a 32-bit index with a
   7-bit SECDED code. Allocation rotates over the bank groups and skips an
   empty ring, and an empty ring takes indexes that have not yet been used,
   up to ``BUFFER_FRAMES``. At the full rate the macro does one pop and one
   push every two cycles and has no cycle to spare. Four 512-bit index
   buffers are shared between spill and fill. Since a buffer holds indexes of
   one ring only, its flops keep bits 31:3 of each index and the ring bits
   are added on output. A buffer collects the pushes of a ring above its high
   mark and is written to DRAM as one frame of 16 indexes, and a buffer
   filled from such a frame serves the pops of a ring below its low mark.
   Buffers take pushes and pops directly and move other indexes through the
   macro only in its idle cycles. Each allocation is planned a cycle ahead,
   and each macro access is decided a cycle ahead and made from registered
   address and index. Each ring keeps its spilled frames on four lists, so up
   to three fills can be in flight. The buffers, the 32 list heads and the
   allocation and push queues are flop arrays written through one-hot
   selects, and the list heads and each buffer's top are read through one-hot
   selects as well, so each stored bit costs one AND-OR cell beside its flop
   (run record *Free-cache area at top synthesis*). The states, the macro
   schedule and the rates are given in *Queue protocol*, section Free-index
   cache.

``deq_sched``
   Holds a credit counter for each of the 16 destinations and an eligible
   bit ``backlog & ~inflight`` for each queue. In one cycle it picks a
   destination with credit and an eligible queue, decrements the credit,
   reserves a read tag and sets the queue's ``inflight``. The queue inside
   each destination (class by ``CLASS_WEIGHT``, port by round robin) is
   picked for all 16 destinations in parallel with the destination
   arbitration, so the grant only selects a pick that is already made. This
   is the credit-pick loop, the second loop that must stay single-cycle. A
   grant also needs a free tag, ``mem_rd_ready`` high in the cycle before,
   a free cycle of the head macro and no fill request waiting. Nothing waits between a grant and its
   request, which is presented exactly 3 cycles later. No grant is made
   while a free-index ring is near overflow, because returns cannot be
   stalled. The grant conditions are listed in *Queue protocol*, section
   Credit pick.

``head_state``
   Holds the head index of each queue in the second ``fakeram_256x64``. It
   reads the head for each grant and issues ``mem_rd_*`` with the reserved
   tag. When a frame returns, the successor from its meta is written as the
   new head, the frame's index is pushed to ``free_cache`` and ``deq_valid``
   goes to the partition. The return's head write has priority, and a grant
   waits for the free cycle. ``inflight[q]`` clears only after the head write
   and after the partition's ``backlog`` bit has taken the event, 6 cycles
   after beat 0 returns, so a queue has one read at a time and stays in
   order. A fill of ``free_cache`` uses a read tag and a request cycle that
   no grant uses, and its return goes to ``free_cache``.

``read_buffer``
   Holds returned beats by tag in four ``fakeram7_64x256``, beat 0 in pair A
   and beat 1 in pair B. Returns are written as they arrive. The fabric side
   reads the oldest complete frame one pair per cycle, in the pair that the
   return path is not writing, into an output queue of three beats, and
   sends it on ``fab_*`` in return order. A data tag is freed when beat 1
   of its frame is taken by the fabric.

``axi_lite_slave`` and the register bus
   The slave runs on ``cfg_clk`` and turns each access into one request on a
   register bus on ``core_clk``. The bus reaches the top's registers and the
   ``cfg_req_*`` ports of the four partitions. A read of a ``TAIL`` or
   ``HEAD`` word waits for an idle cycle of its macro and, after 16 cycles,
   takes one by holding back the next frame or the grants, which gives it a
   cycle within 3 more. The behaviour of the port under each reset is given
   in *Interface of embroider-voq*, section Clocks and resets.

   Each partition's request and response pass a register stage of the top
   (``reg_stage``, instances ``u_port_stage0`` to ``u_port_stage3``) that is
   placed beside the partition's ``cfg_req_*`` pins. The router stands up to
   about 300 um from partition 3, which is more wire than the 600 ps left
   outside those pins can carry, and flat timing of the routed top missed
   setup by 226.8 ps at SS on that path (record voq_route_10). A stage
   loads its address, data and write flag only with its own partition's
   request, so the four copies keep inputs of their own and synthesis does
   not merge them. The router waits for each response, so the stages add
   latency and nothing else.

   Inside a partition, a read of ``THRESHOLD[q]`` or ``FILL[q]`` selects
   the queue's threshold and headroom in ``port_admit`` beside the arrays,
   and ``port_regs`` takes them in the next cycle. The select over every
   queue and the wire back to ``port_regs`` each get a cycle, because in
   one cycle they missed setup by 115 ps at SS on the routed partition
   (record voq_port_route_5). The select itself is split at a register:
   the low three index bits pick one queue of each group of eight into
   four group registers, and in the next cycle the registered index picks
   the group on the way back to ``port_regs``. The whole select into one
   register missed setup by 62.3 ps at SS (record voq_port_route_11). The
   values and their cycle are the same as with one register after the
   whole select. The fill-count loop gains no load from this.

Memories
--------

The block has 39 macros. Rates below are averages in core cycles with every
port at one cell per MAC cycle and both memory ports at 0.5 frames per cycle.

==================  ======  ===============  =============================  ===========================  =======================
Macro               Count   Unit             Contents                       Word                         Accesses per core cycle
==================  ======  ===============  =============================  ===========================  =======================
fakeregfile_64x64   20      ``cell_fifo``,   64 cells from the MAC side     macros 0 to 3: 64 data bits  0.35 writes (one per
                            five per                                        each. Macro 4: queue number  MAC cycle) and 0.35
                            partition                                       and 32 parity bits           reads
fakeram7_64x256     12      ``frame_pack``,  cell s of each partial frame   one cell, at the queue's     0.09 writes and 0.09
                            three per        in bank s                      address                      reads per bank
                            partition
fakeram7_64x256     4       ``read_buffer``  returned frames by tag, beat   one cell, at the tag         0.5 writes and 0.5
                                             0 in pair A, beat 1 in pair B                               reads per macro
fakeram_256x64      1       ``tail_state``   tail index of each queue       frame index at               0.5 reads and 0.5
                                                                            ``{port, queue}``            writes
fakeram_256x64      1       ``head_state``   head index of each queue       frame index at               0.5 reads and 0.5
                                                                            ``{port, queue}``            writes
fakeram7_2048x39    1       ``free_cache``   eight rings of 256 free        32-bit index and 7-bit       0.5 pops and 0.5
                                             indexes                        SECDED code                  pushes
==================  ======  ===============  =============================  ===========================  =======================

The queue-state macros, the free-cache macro and the read buffer are busy in
every cycle at the full rate. If you add an access to one of them, it must
take its cycle from traffic, as the register reads of ``TAIL`` and ``HEAD``
do. This is also why spill and fill are planned around the free-cache macro.

The kit's simulation models of these macros cannot be used. Some OR a write
into the old word, the two-clock macro's model has single-port pins, and the
64x256 has none. Each wrapper's macro therefore has a model written by the
project with the kit's pin names, in which a write replaces the word and a
read returns the old word in the cycle that writes it.

Clocks
------

============  =========================================  ===============  ===================
Clock         Tree                                       Insertion delay  Skew
============  =========================================  ===============  ===================
``core_clk``  pin on the notch's south edge beside its   595 ps across    100 ps across both
              inner corner, a balanced trunk down the    both levels      levels, 80 ps in a
              spine to each partition's east-edge clock                   partition
              pin and into the top's units
``cfg_clk``   pin beside ``core_clk``, matched to the    as those         within the
              top's ``core_clk`` registers that it       registers        ``core_clk`` budget
              exchanges data with
``mac_clkk``  west-edge pin at partition k's middle,     350 ps           80 ps
              one buffer in the top's west strip, then
              the partition's tree
============  =========================================  ===============  ===================

Insertion delay is measured late at the slow corner with derates, from the
block's clock pin to each register or macro clock pin. The base tree of
``core_clk`` is held to 450 ps measured that way, split as at most 200 ps
from the port to each partition's clock pin and at most 250 ps from that
pin to the partition's registers and SRAM pins. The top's own registers
are balanced to the partitions' registers. A scheduled offset of at
most 120 ps adds 126 ps with the 5% late derate, which brings a sink to 576
ps, within the 595 ps limit. A late offset is applied only where the sink's
derated arrival stays within 595 ps. Skew limits leave scheduled offsets
aside.

``cfg_clk`` is ``core_clk`` divided by two in the chip's clock generator,
with rising edges aligned. The two clocks are timed together, so a path
between them is a single core-clock cycle and needs no exception. For that
to hold, the ``cfg_clk`` tree must reach the ``axi_lite_slave`` registers at
the same time as the ``core_clk`` tree reaches the register-bus registers on
the other side. The MAC clocks are asynchronous to the core and to each
other.

Crossings
~~~~~~~~~

Every signal that passes between clocks, or from a raw reset into a clock
domain, is in the table below. The last column gives the scheme under which
the sign-off configuration of its level lists it.

===============================  ==============  ==============  ====================================  ================
Signal                           From            To              Structure                             Listed as
===============================  ==============  ==============  ====================================  ================
*Top*
``core_rst_n``                   port            ``core_clk``    ``u_core_reset``, two flops cleared   reset
                                                                 by the raw reset, then two plain
                                                                 flops
``cfg_rst_n``                    port            ``cfg_clk``     ``u_axi.u_cfg_reset``, the same       reset
``u_axi.reg_req_*``              ``cfg_clk``     ``core_clk``    flops held from the request toggle    related clocks
                                                                 to the response, timed in one cycle
``u_router.reg_rsp_*``           ``core_clk``    ``cfg_clk``     flops held beside the response        related clocks
                                                                 toggle, timed in one cycle
``u_core_reset.hold2``           ``core_clk``    ``cfg_clk``     one flop (``u_axi.core_in_reset``),   related clocks
                                                                 timed in one cycle
``u_port*.frm_queue[1]``         partition       ``core_clk``    tie cell in the partition             static
*Partition*
``core_rst_n``, ``mac_rst_n``    port            own domain      ``u_core_reset``, ``u_mac_reset``     reset
FIFO write pointer               ``mac_clk``     ``core_clk``    Gray code, two-flop synchronizer      synchroniser
FIFO read pointer                ``core_clk``    ``mac_clk``     Gray code, two-flop synchronizer      synchroniser
FIFO drain (``block``)           ``core_clk``    ``mac_clk``     two-flop synchronizer                 synchroniser
MAC reset indication             ``mac_clk``     ``core_clk``    two-flop synchronizer                 synchroniser
full-drop toggle                 ``mac_clk``     ``core_clk``    two-flop synchronizer, each level     synchroniser
                                                                 held one MAC cycle (2.56 ns)
FIFO words                       ``mac_clk``     ``core_clk``    inside the two-clock macros, read     not judged
                                                                 only below the crossed write pointer
===============================  ==============  ==============  ====================================  ================

``cfg_clk`` and ``core_clk`` are declared related at the top, so their paths
are left to the timer. The partition's views carry no check on its reset
pins, so the top sees no crossing on ``mac_rst_nk`` or on a partition's copy
of ``core_rst_n``, and the partition's configuration lists those
synchronizers. The check reads structure only. Gray coding, the toggle's
pulse width and the stability of the register fields are not judged by it.

The FIFO pointers move one Gray step at a time except around a reset. When
a drain starts, the read pointer jumps to the crossed write pointer, and a
clear of the write side sets the write pointer to 0. The other side is then
draining or blocked. The drain indication crosses through a synchronizer
of its own, however, so for one MAC cycle the write side can judge ``full``
from a read pointer that mixes bits of its old and new values before it
sees the block. A cell written or dropped in that cycle is one that the
core reset discards anyway.

Scheduled offsets
~~~~~~~~~~~~~~~~~

The SRAM paths are closed with scheduled offsets once the RTL has been cut
until placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, is within about 5% of the period. The candidates are the
clock pins of the queue-state macros, which sit in read-modify-write paths,
and of the partition's banks, which sit in the bypass path. An offset cannot
help a loop whose launch and capture are the same flops, so the two
single-cycle loops are closed by their logic alone.

Each offset is at most 120 ps and is made by delay cells on its clock branch
after the tree is built. An offset costs hold margin at the fast corner,
which is repaired with hold buffers within the 10% area budget of each
level. Registers at ports keep their mean clock arrival, so no offset is put
on them. Every offset is listed in one table with its clock pin, the path
that it serves, its size and the setup slack that it bought, and that table
goes with the hand-off.

Resets
------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``mac_rst_nk`` is released through
a reset synchronizer on the clock of the domain that it resets, followed by
two plain flops. The domain is reset only from the second plain flop. The
synchronizer alone releases on a clock edge but asserts at once. An
assertion that comes shortly before an edge then reaches some flops of a
register before the edge and others after it, so part of the register holds
and part advances. A FIFO pointer caught this way later lets the read side
forward stale cells. Behind the two plain flops the domain enters and leaves
reset on one clock edge, and the reset net is timed by recovery and removal
checks like any data path. In test mode each reset port resets its domain
directly.

The plain stages delay the assertion by two cycles of the domain's clock.
The minimum reset lengths in *Interface of embroider-voq*, section Clocks and
resets, cover these stages, the crossing of each reset indication to the
other side of the FIFO, and the pipelines and handshakes that the reset must
clear.

Floorplan
---------

The die is a rectangle W by H with a notch in the northeast corner, about
W/3 by H/3, where the memory controller sits. The notch is blocked on every
layer and left out of the grid. The memory ports face its two inner edges.

The four partitions stand in a column along the west edge, port 0
southmost, each about 90 um high. A strip about 15 um wide west of them
holds the top's MAC input buffers. The spine, between the partitions and
the notch, holds the logic of ``write_arbiter``, ``tail_state`` and
``free_cache`` at the notch's southwest corner, where the four frame buses converge and the write
port leaves. Each partition's core-side pins sit on the part of its east
edge nearest that corner. South of the notch, ``read_buffer`` is placed
under the notch's south edge where read data enters, with ``head_state`` and
``deq_sched`` beside it, the fabric port along the east edge and the
AXI4-Lite logic along the south edge.

The top's macros stand south of the notch, none of them in the spine. The
free cache's macro stands upright on the south edge, 6 um east of the
spine, with its pins to the west, and the tail state's macro stands 6 um
above it. The head state's and read buffer's macros start 30 um under the
notch's south edge. That band of rows holds the read port's registers and
the wires that come down from its pins, and the response's bits that run
west along it to the free cache's index buffers and the head state. Global
placement keeps the cell density at 30% around the notch's inner corner and
in the gap between the head state's macro and the read buffer, and at 40% in
the band over that gap and the read buffer's first column, where the wires
turn into the macros' pins. With a band of 20 um and no limit in it, the
global route of record voq_route_6 left 415 edges over on the horizontal
layers at the read buffer's first pin edge; with 30 um and the limit, that
of record voq_route_7 left none, and a band of 40 um on the same run left
4,230 over at the partitions' east edges. Every pin on the notch's edges lies
just outside the notch's obstruction, with one end on the edge, so that the
gcell holding it keeps its tracks.

The fabric pins stand on the east edge just below the read buffer's macros,
four M4 tracks apart, and the write port's pins line the notch's west edge.
The registers of both ports are held beside their pins during global
placement, so that the placer draws their logic toward the port. The read
port's registers are placed freely in the band. The resets and the test
pins stand on the south edge under the spine, and the AXI4-Lite pins east
of the free cache.

Partition size
~~~~~~~~~~~~~~

The partition was first sized at 54% utilization, counted as cells and
macros over the core area. The plan's 24,000 cells of about 0.16 um2 would
take 3,840 um2, and the macros take 5,840 um2 (three banks of 33.3 by 46.8
um and five FIFO macros of 8.4 by 28.0 um). The synthesized partition came
to 30,088 cells at 32 queues a port, and its cells and macros take 10,110
um2 at the floorplan. At 54% that gives a core of 213.41 by 87.75 um, which
is 325 rows of 0.27 um.

This outline is fixed at RTL freeze. The die is 215.57 by 89.91 um (19,382
um2, against the limit of 19,400 um2), and the floorplan script takes it as
fixed dimensions, so that a later RTL change fits inside it and the top's
column and the partition's pins stay in place.

The FIFO macros sit as a group near the west pins. The three banks sit at
the east end of the south edge, near the clock entry and the frame pins,
which keeps their clock route short. Each macro's pin edge faces the logic
with a channel for its pins. The banks are placed MY, so their read pins
face east toward the beat register at the east pins. Bank 0 is eastmost and
bank 2 westmost, because banks 0 and 1 feed the first beat straight from
their read pins, while bank 2 only loads the second-beat register. A strip
of about 20 um is left between the last bank's channel and the east edge,
so that the core-side pins beside the banks have their buffers and entry
flops at the pins and bank 0's read data has room to reach the beat flops.
The banks stand 9.6 um apart and 21.6 um above the south edge, so that the
read and write data that pass a neighbouring bank run in the rows below
the banks instead of across them. Cells along the banks' long edges are
held to 30% density, because the rows there carry the data of every bank. ``frm_ready`` stands in the middle of the beat pins,
because it feeds every beat flop. Macros are placed R0 or MY only, because
their pins are on M4 along one vertical edge. The partition routes signals
on M1 to M5 and brings its supply pins out on M6.

Top size
~~~~~~~~

The width is set by the strip, a partition and the spine beside a notch of a
third of the width. With 15, 215.6 and 40 um, W - W/3 is about 272 um, so W
is 407.81 um. The height is set by the partition column. Four partitions of
89.91 um and three channels of 2.7 um take 367.7 um, and with the margins H
is 370.17 um. The box is 150,958 um2, the notch 16,771 um2 and the partitions
77,528 um2, so the top region is about 56,700 um2.

The top synthesizes to 68,836 cells, 61,199 without buffers and ties as
sign-off counts them, against the 17,000 first planned. It keeps the four
free-index buffers, the spill list heads and the 512-bit frame beats of the
read buffer and head state in flops, because the design may use no more
SRAMs. Its cells take 12,072 um2 on the routed layout of route 10, so the
top region is set by the notch, not by the top's logic.

The outline is fixed at RTL freeze at 407.81 by 370.17 um, against the limit
of 151,000 um2 for the L's bounding box, and the floorplan script takes it as
fixed dimensions.

The spine is about 40 um wide because of its routing. Above the notch's
corner it carries port 3's core-side signals (about 680 wires) beside the
write port (about 610 wires), 1,290 wires in all. The vertical layers M3, M5
and M7 give about 840 usable tracks in 18 um and about 1,870 in 40 um, so
the wires take about 70% of them. Below the corner the spine carries the
frame buses of ports 0 to 2 (about 530 wires each) up to the write arbiter,
so it is kept free of macros along its whole height.

The top routes signals up to M7.

Timing budgets
--------------

The periods, uncertainties and port delays are those of the specification,
held in the locked limits of each level.

The SRAM macros have typical views only, so they carry a 10% derate. Their
218 ps from clock to read data becomes 240 ps, and their 50 ps of setup
becomes 55 ps. The ``core_clk`` period of 888.9 ps less 25 ps of setup
uncertainty leaves about 864 ps for a path.

==================================  =========  ================================
Path                                Budget     Arithmetic
==================================  =========  ================================
flop to flop on ``core_clk``        864 ps     888.9 ps less 25 ps
macro read data to a flop           624 ps     864 ps less 240 ps
flop to a macro input               809 ps     864 ps less 55 ps
macro to logic to macro             569 ps     864 ps less 240 ps and 55 ps
memory ports, inside the block      554 ps     864 ps less 310 ps outside
fabric port, inside the block       464 ps     864 ps less 400 ps outside
AXI4-Lite port, inside the block    853 ps     1777.8 ps of ``cfg_clk`` less
                                               25 ps and 900 ps outside
MAC inputs, inside the block        1340 ps    2560 ps less 70 ps and 1150 ps
                                               outside
==================================  =========  ================================

The two loops are planned as follows.

============================  ================================================
Path                          Plan
============================  ================================================
fill-count loop               one cycle of flops and logic in ``port_admit``,
                              about 20 gate levels (770 to 800 ps at SS),
                              placed as a cluster
credit-pick loop              one cycle in ``deq_sched``, the per-destination
                              queue picks in parallel with the destination
                              arbitration, placed as a cluster beside
                              ``head_state``
queue-state update            macro to logic to macro, two cycles per frame
bank read and bypass          bank read data and the held fourth cell meet
                              in the beat register
frame beats to the top        launched from a flop at the partition's pin,
                              caught by the write port register or the hold
                              register beside it after up to about 280 um of
                              wire, through a one-hot select by ``frm_ready``
memory and fabric ports       a flop at each port, placed at the pins
============================  ================================================

Picking the destination first and the queue inside it second would take
about 26 gate levels, about 1,077 ps at SS, which is why the queue picks are
made in parallel.

The partition's core-side ports are registered inside it except
``frm_ready``, which selects the next beat. The budgets of those ports are
held in the partition's constraints and its sign-off configuration.

Between the levels
~~~~~~~~~~~~~~~~~~

The top times each partition by Liberty views of the placed partition, one
for each corner, written in a session of that corner alone from the
partition's implementation constraints without their driving cell. One view
serves both modes, so it keeps the scan and test-mode paths that only the
shift mode uses, and two kinds of path across the boundary need a rule of
their own.

A raw reset (``core_rst_n``, ``mac_rst_nk``) is bounded to one core cycle
from the block's pin to the synchronizers, and in test mode through the
bypass beside them. The cycle is split at the partition's reset pin:

=======================================  ===========  ===========
Part of the path                         Functional   Shift
=======================================  ===========  ===========
block pin to the partition's reset pin   444.5 ps     2000 ps
partition's reset pin to its endpoints   444.5 ps     2000 ps
=======================================  ===========  ===========

The views carry no check on the reset pins, because a check there would add
the test-mode bypass (about 700 ps) to the top's half. The partition's
constraints bound its half from its pin. The top's constraints bound the
whole cycle from the block's pin and name the partition's pins for the
top's half, but a timer that reads the partition as a view or as a module
takes no endpoint there and drops that bound, so the flat timing script
measures the top's half instead: the arrival of each raw reset at the first
cell inside each partition, against half the core period of the mode.
The placement stage gives each partition's ``core_rst_n`` pin a chain of
repeaters of its own (``reset_u_portK_pin`` beside the pin and
``reset_u_portK_repeater_N`` every 60 um or less back to the port buffer),
since on record voq_route_6, without them, the reset reached partition 3
after 501.2 ps. In the functional mode the partition's
own path is the synchronizer's (175 ps with the pin's driver), and in the
shift mode the bypass to every flop (778 ps), both measured on the
partition placed at commit 80febf3. The top's longest half, to partition
3, is 401 ps (run record voq_place_13).

The tester drives ``scan_in`` and reads ``scan_out`` only while it shifts,
with ``test_mode`` at 1. At the top every scan port passes through an AND
gate with ``test_mode`` beside its pin (``scan_in_gate_N``,
``scan_out_gate_N``, fed by the net ``scan_gate_enable`` from the buffer
``scan_gate_enable_buffer``), with a port buffer of its own between the pin
and the gate (``scan_in_port_buffer_N``, ``scan_out_port_buffer_N``), which
the placement stage puts in after it stitches the chains. With ``test_mode``
held at 0 in the functional mode, every ``scan_out`` reads 0 and the first
scan input of every chain sees 0, so the timer finds no path on these ports
and the functional constraints need no exception for them. Without the
gates the ports would be timed in that mode, because the kit's SI checks and
the partition's views keep their arcs whatever ``scan_en`` is. The shift
mode times the ports through the gates at 250 MHz with 300 ps outside the
block.

The views leave out every path inside a partition and fix its clock
arrivals, so both levels are also timed flat (``make flat-timing``). That
run links both levels' final netlists, reads each level's SPEF, the
partition's into every copy, and reads the top's sign-off constraints of
both modes on the built tree. Inside each copy it adds what the partition's
own constraints set there: the 10% derate of the two-clock macros and the
one-cycle bound on the synchronizers' first stages. It judges setup at SS
and hold at FF, and compares the paths inside each copy with the partition
timed alone, because hold inside a block can read a few picoseconds worse
flat. The guide *Flat timing* beside the script lists what fails it.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels,
because the drop across the top and the drop inside a partition add. Each
partition is allowed 1.0% from its supply pins, and the top 2.0% from its
sources to the partition pins. The sources are the chip's bumps on M9.

The top carries power on M8 and M9 and drops it to the partitions' M6 pins
through M7. M8 and M9 hold no signals, so each carries straps of 1.7 um, a
pair every 5.4 um, the widest that the design rules allow (2 um) at the
spacing that they ask of wide metal (1 um). M7 keeps a pair of 0.544 um
straps every 10.8 um, because the top's signals also route on it. The bumps
of each rail stand 43.2 um apart in both directions, with the VSS rows half
a pitch above the VDD rows and none over the notch. Each bump is a 16 um pad
that meets the M9 straps of its own net under it, so sign-off feeds each
such strap at three points along the pad. Macro power is taken as the specification gives it:

=====================  =====  ============  ===========  ===============
Macro                  Power  Per           Per top      Block
                              partition
=====================  =====  ============  ===========  ===============
fakeregfile_64x64      0.6    5             \-           12.0 mW
                       mW
fakeram7_64x256        1.5    3             4            24.0 mW
                       mW
fakeram_256x64         1.5    \-            2            3.0 mW
                       mW
fakeram7_2048x39       2.0    \-            1            2.0 mW
                       mW
=====================  =====  ============  ===========  ===============

The macros take 7.5 mW in each partition and 11.0 mW in the top, 41.0 mW in
all. Cell power comes from the workload run's activity.

Queues per port
---------------

``QUEUES_PER_PORT`` is 32, which gives 16 destinations by 2 classes. At
the first synthesis the partition came to 53,017 cells with 64 queues and
30,088 with 32, and 32 is the allowed size nearest the planned 24,000 cells
(run record *Partition size against queues per port*). The
6-bit queue number of the interface is kept, so classes 2 and 3 are out of
range and their cells are dropped and counted.

The choice is set by in-phase traffic, in which every port sends to each of
its queues in turn. All four ports then complete their frames at the same
time, one frame per MAC cycle each, while the write port serves each
partition one frame every 8 core cycles (2.78 MAC cycles). A partition with Q
queues takes 2.78 Q MAC cycles to send one such burst of Q frames. Cells keep
arriving behind the last waiting fourth cell during that time, so the FIFO
peaks at about 1.78 Q cells. With 64 queues that is 114 cells, about 50 more
than the FIFO holds. With 32 queues it is about 57 of 64 cells. Cells that
only write a bank are read past a waiting frame, so the FIFO drains at the
core rate once the burst has left.

Other sizes follow from 32 queues. Only half of each bank's 64 words and of
the 256 words of each queue-state macro are used, and 128 of the scheduler's
256 queue positions can become eligible.

Verification
------------

The specification and a Python reference model come before the RTL. A
self-checking testbench of the top, written from the specification by an
engineer other than the RTL's author, drives the four MAC ports, models the
memory controller with random return order and latency, models the fabric
with credits, and runs the AXI4-Lite port. Each run checks every cell and
frame against the reference model and checks on every grant that its read
request comes within 7 cycles.

=============  ================================================================
Run            What it drives and checks
=============  ================================================================
workload       sustained traffic on all ports with random latency, printing
               the figure lines below and giving the activity for power
in_phase       every port sending to each of its queues in turn, 16 rounds
               without a pause, so that 128 frames fall due together every
               fourth round, and every cell must be accepted
tail_drop      the reference model's threshold case, then the write port
               stalled until every FIFO drops cells, with each drop counter
               against the cells offered
flush          the reference model's flush case, a second cell 196 core
               cycles after the first with ``FLUSH_CYCLES`` at 200 (it must
               join the frame), and partial frames flushed while cells keep
               coming to the other class
spill          frees skewed to four bank groups, then every ring past its
               high mark at once, with marks of 8 and 24, the read rate held
               at 0.5 and no ring gaining more than 103 indexes above its
               high mark, then every index taken again so that all four
               spill lists are read back, and after a core reset ring 1
               alone past its high mark while three ports write, with no
               three consecutive data frames naming successors in one bank
               group
backlog        the credit pick checked grant by grant over port sets and
               class weights, then 96 and 128 queues backlogged with read
               stops and fabric back-pressure
registers      reset values, strobes, decode errors, a read and a write
               waiting together, ``BUFFER_FRAMES`` at 256 until the fresh
               indexes run out (exactly 128 frames held, the write port idle
               and every FIFO dropping cells), then raised one index at a
               time to 264 (exactly one more frame at each step, naming the
               new index of one ring alone), a distinct threshold in every
               queue, ``TAIL`` and ``HEAD`` reads at the full rate,
               ``cfg_rst_n`` with an access pending, and every register back
               at its reset value after a core reset in mid-traffic
spill_fill     marks of 2 and 6, then of 8 and 24 after a core reset, each
               over 30 rounds of bursts on all ports with read latency of 10
               to 120 cycles and the fabric holding its credits in about a
               third of them, with no spill frame of a ring written while a
               fill of that ring is outstanding, every spill link the head of
               the list that its frame joins, and every fill read at its
               list's head
random         random settings and traffic in two trials, with a core reset
               between them
reset_core     core reset alone at its minimum length in mid-traffic, swept
               over a MAC cycle, with stale returns and credits
reset_mac      each MAC reset alone at its minimum length, swept over a MAC
               cycle
reset_all      all resets together from a random start, ``cfg_rst_n`` alone,
               and MAC resets that fall from 10.75 to 0.5 MAC cycles before
               the end of a core reset
=============  ================================================================

Every run also checks the ownership of every frame index and each ring's
spill lists as the ports show them, and that no
frame is written at, or names as its successor, an index at or above
``BUFFER_FRAMES``. The flush
checks allow 400 core cycles beyond ``FLUSH_CYCLES`` for the sweep and the
write port.

The credit-pick check holds each destination's credit at one, so that
every queue with a frame left is eligible at each grant of its destination.
The testbench then rebuilds the class turn, the weight count and the port
pointers from the reads that it sees and compares every grant with the
rules of *Queue protocol*, section Credit pick.

The workload run prints these figure lines, which the locked limits hold.
The testbench rebuilds each grant from the ports by the rules of *Queue
protocol*, section Earliest grant as seen from the ports, and a run that
measures the grant bound keeps to the conditions given there.

======================================  ===========================================  =============
Figure line                             Meaning                                      Bound
======================================  ===========================================  =============
``FIGURE port_cells_per_mac_cycle``     the lowest port's accepted cells over MAC    at least 1.0
                                        cycles, each port offering a cell in every
                                        MAC cycle below threshold
``FIGURE mem_write_frames_per_cycle``   frames written over core cycles while the    at least 0.5
                                        partitions hold a backlog
``FIGURE mem_read_frames_per_cycle``    frames read over core cycles with 64 queues  at least 0.5
                                        backlogged and the round trip at R_max
``FIGURE grant_to_read_max_cycles``     the longest time from a grant to its         at most 7
                                        ``mem_rd_valid``, over every grant, with
                                        ``mem_rd_ready`` stalls in the run
======================================  ===========================================  =============

Protocol models
~~~~~~~~~~~~~~~

Two small Murphi models check the queue protocol before its RTL, at the
smallest sizes at which requests collide. The message model covers enqueue,
enqueue done, pick, read, return, dequeue done, spill and fill, and treats a
message that a state does not expect as an error. The pipeline model steps
the dequeue pipeline cycle by cycle with its tables and only the stalls and
bypasses stated here. Both check ownership of frame indexes, data, order and
deadlock. ``make model`` runs them outside CI. What they found, and what they
leave out, is given in *Queue protocol*, section Model checking.

Mutant proofs
~~~~~~~~~~~~~

A mutant that survives the bench gets a better test if a legal stimulus can
show it at the ports. Otherwise it is settled by a proof. ``make
mutant-proofs`` builds the unit twice, as written and as changed by the
mutant's patch in ``tests/mutants/``, drives both copies from the same
inputs from a reset in the first cycle, and has ABC (``dprove``) show that
every output agrees in every cycle. The inputs are free except for the
rules that the unit's neighbours keep, which the harness builds in and
which are listed below. Each proof is run a second time on a patch that
does change the outputs, and there it must find the difference. An
undecided proof, a time-out or a tool error fails the target.

==========================  ==============  ==================================================
Mutant                      Unit            Rules that the proof relies on
==========================  ==============  ==================================================
hold register's last flag   write_arbiter   The controller takes beat 1 in the cycle after
set outside a spill copy                    beat 0, and the free cache offers no spill frame
                                            from a spill grant until that frame's beat 1 is
                                            taken. A spill beat then waits in the hold
                                            register for one cycle only.
SECDED syndrome test        secded_decode   The word is one that the encoder wrote, with at
``syndrome - 1'b0``                         most one data or parity bit flipped. Only a
                                            check bit in error tells the two apart, and only
                                            a fault inside the macro makes one.
class bound of a dequeue    port_regs       A dequeue never names a class out of range,
raised to 3                                 since the top reads only frames that it wrote.
slot of queue 24 updated    port_admit      Every reset of the partition's core side lasts
in a reset's first cycle                    two cycles or more, and the second clears the
                                            slot again.
tail read that also         tail_state      Every tail read is followed by the tail write of
writes the word                             the same word in the next cycle, never meets a
                                            write, and comes after the initialization pass.
                                            The tail index is compared in the cycle after a
                                            read, the only one in which the write arbiter
                                            takes it. Words 0 and 1 stand for all 256.
ring macro enable stuck     free_cache      Both copies write the same words and the mutant
at 1                                        reads the original's address whenever the
                                            original reads, which the proof also shows. The
                                            macro is modelled without words: a read returns
                                            a free word, the same in both copies. The proof
                                            has one reset, in its first cycle.
==========================  ==============  ==================================================

The ring macro's enable is proved by induction instead of ``dprove``. ABC
first shows that every net of the same name in both copies agrees for 12
cycles from a start of zeros, and Yosys then proves that nets that agree
for 3 cycles agree in the 4th. The write pin of the original is proved high
only while its enable is high, which holds since the free cache resets its
ring-macro write register with the enable. The proof needs that reset and
fails on the RTL without it.

In the run of ``make mutant-proofs`` at commit 3e6a743 all six proofs pass
in 14 minutes, the ring macro's enable in 347 s with all 29,852 matched
nets proven, and each rejects its bad patch. Most of the rest of the time
goes to the tail word's bad patch, which differs only after the 256-cycle
initialization pass, so the target runs outside CI.

Project scripts
~~~~~~~~~~~~~~~

The sign-off command checks the testbench, equivalence, crossings, timing,
layout, power and IR drop. The project's own scripts cover the rest:

- a scan shift simulation through every chain of both levels,
- a short four-state simulation in Icarus, in which no control output is
  unknown after reset,
- flat timing across the hierarchy, from both levels' final netlists and
  parasitics,
- the clock figures that the command does not measure: insertion delay and
  skew at each level and flat, the size of each scheduled offset and the
  offsets table,
- the hold-buffer area at each level and the SLVT share of cells,
- the floorplan and scan targets (utilization, channel widths, keep-outs,
  pin sides, macro orientation, scan chains and routing layers),
- both loops still single-cycle in the final netlist.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at commit 6cc6569. From there the bench
reaches 100% of lines and 99.3% of branches in the partition and 99.6% and
98.7% in the top, and CI measures both on every run. A later change to a
file under ``rtl/`` must name its reason: a timing or size report, a finding
of the design review, or a failing test. The reason goes into the commit
message and into the run record that shows the change's effect.
