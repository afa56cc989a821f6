Design review of embroider-voq
==============================

Before design work the plan was checked against the specification's targets by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Findings R1 to R11 come from that review, and S1 to
S6 from a later reading of the plan. Each of their fixes is in *Specification
of embroider-voq*, *Interface of embroider-voq* or *Queue protocol*.

A testbench run is named by its plusargs (``test=NAME``). Every run named
below passes on the RTL in the bench group of ``signoff run signoff/voq.toml``
(record *Bench on the RTL* in runs/). Layout findings name the run records
under runs/ that measured them, on the partition routed in record
voq_port_route_5 and the top routed and repaired in record voq_route_10.
Findings R9a and R12 were raised by those routed layouts. Their fixes are not
yet in a layout, so their covering runs still fail. Mutants that no legal
stimulus shows at the ports rest on the equivalence proofs of ``make
mutant-proofs`` (*Specification of embroider-voq*, section Mutant proofs).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One side of the cell FIFO is reset alone. Its Gray pointer jumps to
       zero, the other side samples a mix of old and new bits and replays
       cells delivered 64 cells earlier.
     - high
     - The side in reset holds its pointer. The read side takes the crossed
       write pointer while either reset indication is active, and both
       pointers clear only while both sides are in reset.
     - ``reset_mac`` sweeps the MAC reset over a MAC cycle in mid-traffic,
       ``reset_all`` overlaps it with a core reset
   * - R2
     - A lone core reset leaves credits at a value the fabric does not
       share, a half-sent frame with a neighbour, and a read returning after
       the reset into a freed tag and a fresh head word.
     - high
     - The controller's port logic and the fabric's credit logic reset with
       ``core_rst_n``. Credit counters restart at 8 on both sides, and
       ``mem_rsp_*`` and ``fab_credit_*`` are ignored until the
       initialization pass ends.
     - ``reset_core`` in mid-traffic with stale returns and credit pulses
       while the reset is low, checking eight credits after it
   * - R3
     - The free-cache macro is busy in every cycle at the full rate. With
       frees landing in four of eight rings, spills need about 1.2 macro
       accesses a cycle, so the rate falls to about 0.4 or an index is lost.
     - high
     - Spill and fill go through flop buffers that take pushes and pops
       directly and use the macro only in its idle cycles. Their frames use
       memory-port slots, which the throughput runs count.
     - ``spill``, with frees skewed to four bank groups, every index
       checked for ownership, and the buffer filled to its last index after
       collecting buffers were left part full at the low mark, and
       ``registers``, with the fresh counters run out at a ``BUFFER_FRAMES``
       of 256 and then raised one index at a time, so that each ring alone
       issues into an empty allocation queue, and ``spill`` again with ring
       1 alone past its high mark while three ports write, in which no
       three consecutive data frames may name successors in one bank group
   * - R4
     - With 96 queues backlogged and a 100-cycle round trip a grant waits
       about 64 cycles for a tag. A re-picked queue whose read beats the
       return's head write reads a stale head and a freed frame.
     - high
     - A grant needs a free tag and room in the read path. The return's head
       write has priority, and ``inflight`` clears only after the head write
       and the backlog update.
     - ``backlog`` (96, then all 128 queues at 32 a port), the grant bound
       and the tag's place in the free tag queue checked per read in every
       run, ``spill`` with fill tags freed beside data tags, and the Murphi
       pipeline model
   * - R5
     - The seven-cycle grant bound was counted only while ``mem_rd_ready``
       is high, so a long stall left granted reads waiting while the figure
       still read 7.
     - medium
     - The bound holds over every grant whatever ``mem_rd_ready`` does, and
       the grant checks room in the read path.
     - ``workload`` and ``backlog`` with read stops, the grant bound
       checked per read (longest 3 cycles)
   * - R6
     - With 64 queues and one read per queue, a queue's grant-to-grant loop
       is the round trip plus about ten cycles. At a 128-cycle round trip
       the read rate is about 0.47 frames a cycle.
     - medium
     - *Queue protocol* derives the loops and finds that the rate holds up to
       a round trip of 112 cycles. The interface requires 100 of the
       controller, and the read rate is measured there.
     - ``workload`` drains 64 queues at a 100-cycle round trip and reads
       0.50 frames a cycle
   * - R7
     - A ``TAIL`` or ``HEAD`` read waits for an idle macro cycle, which a
       full-rate drain never leaves. A ``cfg_rst_n`` with a read pending
       pairs a stale response with the next read, and a lone core reset
       leaves the slave waiting.
     - medium
     - After 16 cycles the read takes a cycle by holding back a frame or a
       grant. After ``cfg_rst_n`` the slave accepts nothing until the
       register bus is idle, and it answers ``SLVERR`` during a core reset.
     - ``registers``: TAIL and HEAD reads during a full-rate drain,
       ``cfg_rst_n`` with an access pending, and accesses during a core reset
   * - R8
     - An 18 um spine must carry about 1,290 wires above the notch's corner
       (port 3's core side and the write port) on about 840 usable vertical
       tracks.
     - high
     - The spine is about 40 um wide, and each partition's core-side pins
       face the corner.
     - the top's global routes and ``runs/voq_congestion.png``: with no
       macro in the spine and the notch pins outside its obstruction, the
       overflow fell from 36,871 to 716, and the router's markers lay at
       the corner itself (voq_route_3); with density limits at the corner
       its overflow is gone and one marker is left there, and the markers
       have moved to the band above the read buffer (voq_route_6); with
       that band at 30 um the global route leaves no edge over and the
       router no marker (voq_route_7), and route 8 routes with no marker
       after 8 passes, its global route over by 158 on one net that
       crosses partition 2 (voq_route_8); the repaired route 10 leaves no
       edge over at global route and no marker after its detailed route
       (voq_route_10)
   * - R9
     - A 475 ps base tree plus a 120 ps offset reaches 625 ps late at SS,
       over the 595 ps limit. Port 0's far bank is about 430 um of clock
       route from the pin.
     - high
     - Insertion is measured late at SS with derates, the base tree is held
       to 450 ps, and the banks sit at the partition's east end near the
       clock entry.
     - ``make targets`` (``clock_tree``, ``offsets``, ``flat_timing``):
       the routed partition gives 398 ps of core_clk insertion
       (voq_port_route_5), and the routed top 781.9 ps flat at the read
       buffer's macro pins (voq_route_6), 644.0 ps (voq_route_7),
       672.3 ps (voq_route_8) and 643.4 ps (voq_route_10), over the limit;
       neither routed layout carries a scheduled offset, which
       ``runs/offsets.rst`` lists with each sink's arrival against 595 ps
   * - R10
     - Picking the destination and then the queue inside it is about 26 gate
       levels, about 1,077 ps at SS, and an offset cannot help a loop on the
       same flops.
     - medium
     - The queue picks of all 16 destinations run in parallel with the
       destination arbitration, and the grant only selects.
     - ``make targets`` (``loops``) and the placement records: the
       credit-pick loop reads -2 ps and -122 ps in two top placements of the
       same logic (voq_place_7, voq_place_10), and +69.6 ps and +49.1 ps
       at SS on the routed tops' extracted parasitics (voq_route_3,
       voq_route_6), +57.6 ps on route 7 (voq_route_7), +101.3 ps on
       route 8 (voq_route_8) and +108.4 ps on route 10 (voq_route_10)
   * - R11
     - The kit's SRAM models OR a write into the old word or lack the right
       pins. A tail word rewritten from 5 to 10 reads back 15, so the second
       frame of every queue fails.
     - high
     - Each wrapper's macro has a model written by the project with the
       kit's pin names.
     - every bench run on the RTL with the models named under
       ``[[macro]]``, and the gate-level runs of the routed top's recorded
       sign-off run (voq_route_10)
   * - R9a
     - On the routed top with its routed partitions, core_clk reaches
       643.4 ps of insertion and 152.5 ps of skew flat, and cfg_clk
       644.7 ps. The partition's own tree takes 370 to 400 ps, so the top's
       trunk and its own registers, balanced to the partitions' latest
       registers, leave no room under 595 ps.
     - high
     - The base tree is split: at most 200 ps from the core_clk port to
       each partition's clock pin and at most 250 ps from that pin to the
       partition's registers and SRAM pins, with the top's own registers
       balanced to the partitions'. A late offset is applied only where the
       sink's derated arrival stays within 595 ps.
     - ``make targets`` (``clock_tree`` at each level, ``flat_timing``
       across both) on the final layouts; it fails on route 10
       (voq_route_10)
   * - R12
     - The register bus from the top's router into the farthest partition
       reads -226.8 ps flat at SS while each level passes alone, because
       the top spends more than the 600 ps that the partition's constraints
       leave outside its ``cfg_req_*`` pins. The trial on a global route
       read -280.1 ps into partition 3's request register.
     - high
     - A register stage beside each partition, so that the top meets its
       part of the split budget where it is spent.
     - ``make flat-timing`` at SS and FF in both modes; it fails on route
       10 (voq_route_10) and on the trial (voq_flat_1)
   * - S1
     - With in-phase traffic on the four ports, all frames fall due at once
       and the write port serves each partition one frame every 8 cycles. At
       64 queues a port the FIFO overflows by about 50 cells.
     - high
     - ``QUEUES_PER_PORT`` is 32, where the burst peaks at about 57 of 64
       cells. Cells that only write a bank go ahead while a frame waits.
     - ``in_phase``, every port in phase to every queue in turn with no
       cell dropped
   * - S2
     - One spill buffer cannot serve eight rings. During a drain all rings
       pass their high marks together and indexes are lost, and one fill per
       round trip supplies indexes for 0.15 frames a cycle against the 0.35
       that four ports write.
     - high
     - Four index buffers are shared between spill and fill, indexes move
       through the macro in its idle cycles, and each ring keeps four lists
       so that three fills can be in flight (*Queue protocol*, section
       Free-index cache).
     - ``spill`` and the Murphi message model
   * - S3
     - A reset asserted just before a clock edge lets part of a FIFO pointer
       hold and part advance, so the read side later forwards stale cells.
     - high
     - Two plain flops follow each reset synchronizer, the domain resets
       only from their output, and the minimum reset lengths cover them.
     - ``reset_mac`` and ``reset_all`` sweep the assertion over the clock
       cycle. A simulation cannot show a partial hold, so the cover is the
       structure: only the synchronizers have an asynchronous pin
   * - S4
     - Initial credits announced by pulses during the initialization pass
       are ignored, so the block hangs with no credit.
     - high
     - Credit counters load 8 at reset, and the fabric does not announce
       credit at reset.
     - ``reset_core`` checks eight credits per destination after reset, and
       every run starts traffic from reset with no credit pulse
   * - S5
     - The seven-cycle grant bound and the full read rate cannot both hold
       while ``mem_rd_ready`` stalls a plain valid/ready port.
     - medium
     - ``mem_rd_ready`` is an early stop. The controller takes every request
       presented, and at most 8 follow its fall.
     - ``workload`` and ``backlog`` with read stops of up to 60 cycles,
       grant bound 3 cycles against the limit of 7
   * - S6
     - A threshold that counts cells lets flushed one-cell frames hold four
       times the memory that it intends, and the buffer runs out.
     - high
     - The fill count is in slots. A flush adds its unused slots, and a
       dequeue removes four.
     - ``flush`` and ``tail_drop``, compared with the reference model
