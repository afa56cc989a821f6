Interface of embroider-voq
==========================

embroider-voq buffers the cells of four 100GbE ports in DRAM and sends them
to the fabric as whole frames. A cell is 256 bits. Four cells of one queue
make a 128-byte frame, which is written to the memory controller as two
512-bit beats and read back the same way. Each port has
``QUEUES_PER_PORT`` queues, numbered by destination and class. The block
keeps one linked list of frames for each queue and sends a frame of a queue
only while the fabric has credit for its destination.

This document gives what you see at the ports and registers of both levels,
the rules that the neighbours must keep, and what each reset does. The
testbench is written from it.

Sizes
-----

=========================  ======  ==========================================
Name                       Value   Meaning
=========================  ======  ==========================================
``QUEUES_PER_PORT``        32      queues in each partition (16 destinations
                                   by 2 classes)
classes                    2       ``QUEUES_PER_PORT / 16``
FIFO depth                 64      cells between a MAC port and the core side
tags                       64      memory read tags
credit at reset            8       frames of credit held for each destination
R_max                      100     longest memory round trip, in core cycles,
                                   at which the read rate holds
=========================  ======  ==========================================

A queue is named by a 6-bit number ``{destination[3:0], class[1:0]}`` on
every port. With two classes, a queue number whose class is 2 or 3 is out
of range. A queue of the whole block is named by ``{port[1:0], queue[5:0]}``.

Clocks and resets
-----------------

=============================  ==========  ==================================
Port                           Period      Notes
=============================  ==========  ==================================
``core_clk``                   888.9 ps    top, memory and fabric ports, core
                                           side of each partition
``cfg_clk``                    1777.8 ps   ``core_clk`` divided by two, rising
                                           edges aligned; AXI4-Lite port
``mac_clk0`` to ``mac_clk3``   2560 ps     asynchronous to ``core_clk`` and to
                                           each other
=============================  ==========  ==================================

Every reset is active low and may be asserted at any time, with no relation
to any clock. Each is released inside the block through a synchronizer of
the domain that it resets, followed by two more stages, so that the domain
leaves reset on a clock edge and as a whole.

=================  ===========================================  =============
Reset              Clears                                       Minimum
                                                                length
=================  ===========================================  =============
``mac_rst_nk``     the MAC side of partition k: input register   8 ``mac_clkk``
                   and FIFO write side                           cycles
``core_rst_n``     the core side of every partition, the top's   32 ``core_clk``
                   queue state, free-frame cache, scheduler,     cycles and 8
                   read buffer, all registers and counters       cycles of each
                                                                 ``mac_clkk``
``cfg_rst_n``      the AXI4-Lite handshake only                  8 ``cfg_clk``
                                                                 cycles
=================  ===========================================  =============

A domain's logic is held in reset from the third rising edge of its clock
after its reset port falls, and runs again from the fifth rising edge after
the port rises. At the third edge the outputs still show the state before
the reset, and a transfer can complete there. Other inputs are ignored from
that edge on. Every clock must run during a reset. The resets may be
asserted alone or together, in any order, and each must be held low for its
minimum length.

A core reset empties the buffer. Every frame in DRAM is forgotten, every
register returns to its reset value, and the block starts an
initialization pass of 260 core cycles at most (``STATUS.init_done`` low).
During the pass no frame is taken from a partition, no read is issued,
and ``mem_rsp_*`` and ``fab_credit_*`` are ignored.

Behaviour of each port during a reset:

==========================  ==========================  =====================  ===================
Port                        ``mac_rst_nk`` low          ``core_rst_n`` low     ``cfg_rst_n`` low
==========================  ==========================  =====================  ===================
``mack_*``                  ignored                     ignored (cells         unaffected
                                                        dropped, not counted)
``mem_wr_valid``            unaffected                  low                    unaffected
``mem_rd_valid``            unaffected                  low                    unaffected
``mem_rsp_*``               unaffected                  ignored                unaffected
``fab_valid``               unaffected                  low                    unaffected
``fab_credit_*``            unaffected                  ignored                unaffected
AXI4-Lite                   unaffected                  every access answered  no ready, no
                                                        ``SLVERR``             response
==========================  ==========================  =====================  ===================

A lone ``mac_rst_nk`` drops the cells that port k has not yet written
into its FIFO. Cells already in the FIFO go on to the queues. A lone
``core_rst_n`` discards the FIFO's contents, and the MAC side drops every
cell, uncounted, until at most three MAC cycles after the core side runs
again, or, where a MAC reset of the port overlapped the core reset, four
after the later side runs again. The FIFO never repeats or invents a cell
across any reset.

After ``cfg_rst_n`` rises, the AXI4-Lite port accepts nothing until any
register access that was under way has ended inside the block, which takes
at most 40 core cycles. A response is never given for an access made before
the reset.

MAC input ports
---------------

There are four, k = 0 to 3, each on ``mac_clkk``.

==================  =====  ===================================================
Port                Width  Meaning
==================  =====  ===================================================
``mack_valid``      1      a cell is present in this cycle
``mack_queue``      6      its queue, ``{destination, class}``
``mack_data``       256    the cell
==================  =====  ===================================================

There is no ready. A port takes one cell in every cycle of ``mac_clkk`` in
which ``mack_valid`` is high, and the cell is then either accepted into its
queue or dropped and counted under one cause:

==================  ==========================================================
Cause               Condition
==================  ==========================================================
FIFO full           the port's 64-cell FIFO has no room
parity              a byte-parity error between the MAC register and the
                    queue logic (a fault inside the block)
class               the queue number's class is out of range
threshold           the queue's fill count has reached its threshold
==================  ==========================================================

Cells of one queue leave the block in the order in which they were
accepted. Cells of different queues, or of different ports, have no order.

Fill count and tail drop
~~~~~~~~~~~~~~~~~~~~~~~~

Each queue has a fill count in cell slots. An accepted cell adds one. A
frame that leaves the partition with fewer than four cells (a flush) adds
the slots that it leaves unused, so a frame always costs four slots. A
dequeued frame removes four. A cell is dropped for its threshold when the
fill count, including every earlier cell of that queue, is at or above
``THRESHOLD[q]``. Back-to-back cells of one queue see each other: with a
threshold of 2 and an empty queue, the first two of three consecutive cells
are accepted and the third is dropped.

Frames and flush
~~~~~~~~~~~~~~~~

The fourth cell of a queue completes a frame, which is written to DRAM at
once. A partial frame that no cell has joined for ``FLUSH_CYCLES`` core
cycles is written with the cells that it has, so no cell waits forever.
The block finds such a frame within 33 core cycles while it is the only one
in its partition, and flushes it in the next cycle without a cell and
without a waiting frame. A cell and a flush of the same queue keep their
order: a cell that arrives after the flush starts a new frame.

Memory controller ports
-----------------------

All on ``core_clk``. A frame address is a 32-bit frame index whose low
three bits are its DRAM bank group. Frame indexes are allocated in turn over
the eight bank groups wherever the free indexes allow, each becoming a
frame's successor. Because a frame is written at its queue's reserved tail,
consecutive writes need not rotate.

Write port
~~~~~~~~~~

==================  =====  =========  =========================================
Port                Width  Direction  Meaning
==================  =====  =========  =========================================
``mem_wr_valid``    1      out        a beat is present
``mem_wr_ready``    1      in         the controller takes the beat
``mem_wr_addr``     32     out        frame index, the same on both beats
``mem_wr_last``     1      out        high on beat 1
``mem_wr_data``     512    out        beat 0: cells 0 and 1; beat 1: cells 2
                                      and 3 (cell 0 in bits 255:0)
``mem_wr_meta``     64     out        sideband stored with the beat
==================  =====  =========  =========================================

A beat is transferred in a cycle with both ``mem_wr_valid`` and
``mem_wr_ready`` high. The block holds a beat until it is taken. Beat 1
follows beat 0 of the same frame, and the controller must take beat 1 in
the cycle after beat 0.

Meta of a data frame:

=======  ========  ===========================================================
Beat     Bits      Field
=======  ========  ===========================================================
0        31:0      successor: the frame index that the queue's next frame
                   will be written to
0        63:32     the frame's own index
1        1:0       port
1        7:2       queue
1        10:8      cell count, 1 to 4
1        11        0 (a data frame)
1        63:12     0
=======  ========  ===========================================================

A frame with bit 11 of beat 1 set holds free frame indexes spilled by the
block. Its format is the block's own, and it is read back only by the
block. Cells beyond a frame's count carry no data, and their bits are
undefined.

Read port
~~~~~~~~~

==================  =====  =========  =========================================
Port                Width  Direction  Meaning
==================  =====  =========  =========================================
``mem_rd_valid``    1      out        a read request is present
``mem_rd_ready``    1      in         stop request, see below
``mem_rd_addr``     32     out        frame index
``mem_rd_tag``      6      out        tag, returned with the data
``mem_rsp_valid``   1      in         a returned beat is present
``mem_rsp_tag``     6      in         its tag
``mem_rsp_last``    1      in         high on beat 1
``mem_rsp_data``    512    in         the beat as written
``mem_rsp_meta``    64     in         the beat's meta as written
==================  =====  =========  =========================================

Every cycle with ``mem_rd_valid`` high is one request, and the controller
must take it whatever ``mem_rd_ready`` is. The controller lowers
``mem_rd_ready`` to ask the block to stop. The block then presents at most
8 more requests, counted from the first cycle in which ``mem_rd_ready`` is
low, and none after that until ``mem_rd_ready`` is high again. The
controller therefore needs room for 8 requests beyond the point at which it
lowers ``mem_rd_ready``. This is what lets the block bound the time from a
credit grant to its request (see below) while the controller stalls.

A tag is not reused until both beats of its return have arrived. The
controller must return the two beats of a tag in consecutive cycles,
beat 0 first, may return tags in any order, and never stalls a return.

Requirements on the memory controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- It takes beat 1 of a write in the cycle after beat 0.
- It takes every read request presented, and keeps room for 8 requests
  after it lowers ``mem_rd_ready``.
- A read that follows an accepted write to the same frame index returns
  the data and meta of that write.
- It returns each tag's two beats back to back, beat 0 first.
- Its port logic resets with ``core_rst_n``, so that no read issued before
  a core reset returns after it. A core reset can cut a write between its
  beats, and the controller then discards the frame.
- It returns every read within R_max = 100 core cycles, counted to beat 0,
  for the read rate to hold. The count of a read starts at its request, or
  two cycles after the previous read's if that is later. A slower
  controller only lowers the rate.

Fabric port
-----------

All on ``core_clk``.

======================  =====  =========  ====================================
Port                    Width  Direction  Meaning
======================  =====  =========  ====================================
``fab_valid``           1      out        a beat is present
``fab_ready``           1      in         the fabric takes the beat
``fab_last``            1      out        high on beat 1
``fab_data``            512    out        beat 0: cells 0 and 1; beat 1:
                                          cells 2 and 3
``fab_dest``            4      out        destination of the frame
``fab_class``           2      out        class
``fab_port``            2      out        input port
``fab_cells``           3      out        cell count, 1 to 4
``fab_credit_valid``    1      in         one frame of credit returned
``fab_credit_dest``     4      in         for this destination
======================  =====  =========  ====================================

A frame is always two beats, with ``fab_dest``, ``fab_class``,
``fab_port`` and ``fab_cells`` the same on both. A beat is transferred in a
cycle with ``fab_valid`` and ``fab_ready`` both high, and the block holds
it until then. Once beat 0 has been taken, beat 1 is presented in the next
cycle.

Each destination has a credit counter that holds 8 after a core reset. A
frame is sent only against a credit of its destination, which is spent when
the frame's read is granted. The fabric returns one credit for each frame
that it has taken and no longer holds, by a one-cycle pulse of
``fab_credit_valid``. It never announces credit at reset: both sides start
at 8 for every destination. Software can raise a destination's counter by
writing ``CREDIT[d]``.

Frames of one queue leave in order. Frames of different queues leave in
the order in which their data returned from memory.

Grant to read request
~~~~~~~~~~~~~~~~~~~~~

A grant spends a credit and starts the read of one frame. Its request is
presented on ``mem_rd_valid`` at most 7 core cycles after the grant, in
every case, because the block stops granting once ``mem_rd_ready`` is low
and a grant also needs a free tag.

Requirements on the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~

- It assumes 8 credits for each destination after a core reset, and its
  credit logic resets with ``core_rst_n``.
- It returns exactly one credit for each frame taken, and never more than
  the block holds back.

AXI4-Lite port
--------------

On ``cfg_clk``. 16-bit byte addresses, 32-bit data, no ``PROT``.

===============  =====  =========  ==================================
Port             Width  Direction
===============  =====  =========  ==================================
``axi_awvalid``  1      in
``axi_awready``  1      out
``axi_awaddr``   16     in
``axi_wvalid``   1      in
``axi_wready``   1      out
``axi_wdata``    32     in
``axi_wstrb``    4      in         bytes with a clear strobe are kept
``axi_bvalid``   1      out
``axi_bready``   1      in
``axi_bresp``    2      out
``axi_arvalid``  1      in
``axi_arready``  1      out
``axi_araddr``   16     in
``axi_rvalid``   1      out
``axi_rready``   1      in
``axi_rdata``    32     out
``axi_rresp``    2      out
===============  =====  =========  ==================================

The port takes one access at a time. Address and data of a write may come
in either order or together. A read and a write (address or data) presented
in the cycle before the port takes one are taken in turn, the one not taken
last going first (the write after a ``cfg_rst_n``). The low two address
bits are ignored. A response is ``OKAY`` (0), ``SLVERR`` (2) during a core
reset, or ``DECERR`` (3) for an address that is in no range below. A write
to a read-only register is ignored and answered ``OKAY``.

Registers
---------

Addresses are byte addresses of 32-bit words, so their two low bits are
ignored. Counters are 32 bits, count up from 0 at a core reset, wrap, and
are read-only. Bits outside the fields of a RW register read 0 and ignore
writes.

Top registers, 0x0000 to 0x0FFF:

===========  ========================  ====  ===========  =========================================
Address      Name                      Type  Reset        Meaning
===========  ========================  ====  ===========  =========================================
0x000        ``ID``                    RO    0x564F5101   identifies the block
0x004        ``STATUS``                RO    0            bit 0 ``init_done``
0x008        ``BUFFER_FRAMES``         RW    0x00010000   frame indexes below this value are used;
                                                          a write affects indexes not yet issued
0x00C        ``CLASS_WEIGHT``          RW    0x00000031   bits 3:0 weight of class 0, 7:4 class 1
0x010        ``RING_MARKS``            RW    0x0000C020   bits 7:0 low mark, 15:8 high mark of each
                                                          free-index ring, 1 <= low < high <= 224
0x020        ``FRAMES_WRITTEN``        RO    0            data frames written
0x024        ``FRAMES_READ``           RO    0            data frames sent to the fabric
0x028        ``SPILL_FRAMES``          RO    0            frames of free indexes written
0x02C        ``FILL_FRAMES``           RO    0            frames of free indexes read back
0x030        ``ECC_CORRECTED``         RO    0            single-bit errors corrected in the
                                                          free-index memory
0x034        ``ECC_FAILED``            RO    0            uncorrectable errors; the index is
                                                          discarded
0x040-0x07C  ``CREDIT[d]``             RW    8            credit of destination d, 8 bits; a write
                                                          sets it
0x400-0x7FC  ``TAIL[i]``               RO    \-           tail frame index of queue i = {port,
                                                          queue}
0x800-0xBFC  ``HEAD[i]``               RO    \-           head frame index of queue i
===========  ========================  ====  ===========  =========================================

A queue is empty when its ``HEAD`` equals its ``TAIL``. The tail index is
reserved: it is where the queue's next frame will be written. A read of
``TAIL`` or ``HEAD`` waits for an idle cycle of the queue-state memory and
takes one within 16 core cycles by holding back one frame or one grant.
The response comes within 20 core cycles of the request inside the block.
During the initialization pass a read returns the word's first reserved
index.

Partition k, 0x1000 + 0x1000 x k, k = 0 to 3:

===========  ========================  ====  ===========  =========================================
Address      Name                      Type  Reset        Meaning
===========  ========================  ====  ===========  =========================================
0x000        ``FLUSH_CYCLES``          RW    1024         idle core cycles before a partial frame
                                                          is flushed, 16 bits, at least 64
0x004        ``CELLS_ACCEPTED``        RO    0
0x008        ``DROP_FIFO_FULL``        RO    0
0x00C        ``DROP_PARITY``           RO    0
0x010        ``DROP_CLASS``            RO    0
0x014        ``DROP_THRESHOLD``        RO    0
0x018        ``FRAMES_OUT``            RO    0            frames sent to the top
0x01C        ``FLUSHES``               RO    0            frames sent with fewer than four cells
0x200-0x2FC  ``THRESHOLD[q]``          RW    1024         tail-drop threshold of queue q, in cell
                                                          slots, 18 bits
0x300-0x3FC  ``FILL[q]``               RO    0            fill count of queue q, in cell slots
===========  ========================  ====  ===========  =========================================

Here q is the 6-bit queue number. Entries of queues whose class is out of
range read 0 and ignore writes. The response to a partition register access
comes 7 core cycles after the request inside the block. A write with a
partial strobe is done as a read and a full write, and takes 14.
A register access and traffic that meet on one queue take effect in the
order in which the block sees them, which software cannot control: a
threshold written while cells of its queue arrive applies from some cell
on. Counters may miss no event and count none twice.

``FRAMES_WRITTEN`` and ``SPILL_FRAMES`` count when ``mem_wr_*`` takes
beat 1, ``FRAMES_READ`` when ``fab_*`` does, ``FILL_FRAMES`` when a fill's
beat 0 returns, ``FRAMES_OUT`` and ``FLUSHES`` when the top takes beat 1,
and the cell counters when the cell is judged, a FIFO-full drop two or
three core edges after the ``mac_clkk`` edge that drops it. A read shows the
events up to N core cycles after the ``cfg_clk`` edge that takes its
address, with N = -1 for ``FILL_FRAMES``, 0 for ``FRAMES_WRITTEN`` and
``SPILL_FRAMES``, 1 for ``FRAMES_READ`` and 2 for the partition counters.

Test ports
----------

====================  =====  =================================================
Port                  Width  Meaning
====================  =====  =================================================
``scan_en``           1      shift enable
``test_mode``         1      1 in test; each reset port then resets its
                             domain directly, past its synchronizer
``scan_in``           24     chains 4k to 4k+3 run through partition k,
                             chains 16 to 23 through the top
``scan_out``          24     0 while ``test_mode`` is 0
====================  =====  =================================================

Both are 0 in functional operation.

Partition ports
---------------

The partition ``voq_port`` has these ports. Its core-side ports are all
timed on ``core_clk`` and registered inside the partition, except
``frm_ready``, which selects the next beat.

=====================  =====  =========  ======================================
Port                   Width  Direction  Meaning
=====================  =====  =========  ======================================
``core_clk``           1      in
``mac_clk``            1      in
``core_rst_n``         1      in         raw, synchronized inside
``mac_rst_n``          1      in         raw, synchronized inside
``mac_valid``          1      in         as ``mack_valid``
``mac_queue``          6      in
``mac_data``           256    in
``frm_valid``          1      out        a frame beat is present
``frm_ready``          1      in         the top takes the beat
``frm_last``           1      out        high on beat 1
``frm_queue``          6      out        queue of the frame
``frm_cells``          3      out        cell count, 1 to 4
``frm_data``           512    out        beat 0: cells 0 and 1; beat 1: cells
                                         2 and 3
``enq_valid``          1      in         a frame of ``enq_queue`` is now in
                                         DRAM
``enq_queue``          6      in
``deq_valid``          1      in         a frame of ``deq_queue`` has been
                                         read from DRAM
``deq_queue``          6      in
``deq_cells``          3      in         its cell count
``backlog``            64     out        bit q: queue q has a frame in DRAM
``cfg_req_valid``      1      in         one-cycle register request
``cfg_req_write``      1      in
``cfg_req_addr``       10     in         word address inside the partition
``cfg_req_wdata``      32     in
``cfg_rsp_valid``      1      out        one-cycle response, 4 cycles after
                                         the request
``cfg_rsp_rdata``      32     out        read data, 0 for a write
``scan_en``            1      in
``test_mode``          1      in
``scan_in``            4      in         chains 0 to 2 on ``core_clk``, 3 on
                                         ``mac_clk``
``scan_out``           4      out        0 until scan insertion
=====================  =====  =========  ======================================

A frame is two beats, transferred in cycles with ``frm_valid`` and
``frm_ready`` both high, with ``frm_queue`` and ``frm_cells`` the same on
both. The top takes beat 1 in the cycle after beat 0. A new register
request comes only after the response to the last one. ``backlog[q]`` is
set while the partition's count of the queue's frames in DRAM, raised by
``enq_valid`` and lowered by ``deq_valid``, is not zero. The index q is
the 6-bit queue number, and the bits of out-of-range queues are 0.
