Release run 1: make signoff at commit 4b7e469
=============================================

This is the release run: ``make signoff THREADS=8`` in a clean clone of
commit 4b7e469, with an empty build folder, started at 11:27 UTC. The
commit holds the flow's mends of record candidate_1 and the free cache's
spill-offer change, so both levels build from synthesis. The run had not
finished at this state, and release 1.0 is not marked on it.

The run was cut at 15:30 UTC in the partition's repair stage, and went
on from 16:39 UTC in the same clone and build folder by the same
command. Finished stages were kept, and the repair stage ran again from
its start. The partition's sign-off run ran beside the top's layout at
a lower scheduling priority (nice 5), which changes no result at a fixed
thread count.

Speed of the machine
--------------------

The machine that ran it took 3.2 to 3.5 times as long for every
partition stage as the one that built candidate_1, at the same thread
count and on the same inputs, single-threaded synthesis included:

==================  ===========  =========
stage               candidate_1  release_1
==================  ===========  =========
partition synthesis  35 s        121 s
top synthesis        92 s        346 s
partition placement  110 s       382 s
partition tree       82 s        267 s
partition route      251 s       880 s
partition final      2,485 s     8,404 s
partition repair     1,307 s     4,513 s
top placement        1,133 s     3,103 s
top tree             876 s       2,814 s
top global route     587 s       2,388 s
top final            1,588 s     6,466 s
==================  ===========  =========

At that rate the whole run takes about 15 hours, longer than one working
session. The build folder keeps every finished stage, and a stage is
redone only where its inputs' content changes, so the run goes on from
the last finished stage in the same folder at the same commit.

Partition
---------

The tree stage and the global route read the same counts as
candidate_1's (39,994 cells before the first repair round in both)::

   setup at slow: worst 9.5 ps, total 0.000 ns, failing endpoints 0 (0 led by scan_en), worst from other starts 9.5 ps
   hold at fast: worst 10.7 ps, total 0.000 ns, failing endpoints 0 (0 led by scan_en), worst from other starts 10.7 ps
   cells 39311 (5202 um2), clock buffers 310, hold buffers 4307 (314.0 um2, 6.04% of cell area), SLVT 13.6%, utilization 59.3%

   global route after repair:
   setup at slow: worst -17.4 ps, total -0.317 ns, failing endpoints 71 (0 led by scan_en), worst from other starts -17.4 ps
   hold at fast: worst -6.9 ps, total -0.021 ns, failing endpoints 8 (0 led by scan_en), worst from other starts -6.9 ps
   cells 39994 (5276 um2), clock buffers 310, hold buffers 4794 (349.5 um2, 6.62% of cell area), SLVT 13.6%, utilization 59.7%
   overflow after repair: 0

The final stage ended after its 32 passes with 15 router markers, as
candidate_1's did, which the repair rounds route again::

   setup at slow: worst -58.5 ps, total -3.429 ns, failing endpoints 262 (0 led by scan_en), worst from other starts -58.5 ps
   hold at fast: worst -8.5 ps, total -0.031 ns, failing endpoints 12 (0 led by scan_en), worst from other starts -8.5 ps
   cells 39994 (5276 um2), clock buffers 310, hold buffers 4794 (349.5 um2, 6.62% of cell area), SLVT 13.6%, utilization 59.7%

The two repair rounds then gave the same figures as candidate_1's, round
for round::

   6_3_fill before the repair: setup -58.5 ps, total -3.498 ns, hold -8.5 ps, pins over limits 13, cells 39994
   6_3_fill after the repair, changed nets estimated: setup -11.9 ps, total -0.092 ns, hold 5.4 ps, pins over limits 13, cells 40162
   after the ECO route of 64 passes, extracted: setup -0.2 ps, total -0.000 ns, hold 3.2 ps, pins over limits 13, cells 40162
   router markers: 0
   6_4_eco after the repair, changed nets estimated: setup 10.2 ps, total 0.000 ns, hold 5.6 ps, pins over limits 13, cells 40170
   after the ECO route of 64 passes, extracted: setup 9.9 ps, total 0.000 ns, hold 5.6 ps, pins over limits 13, cells 40170
   router markers: 0
   cells 40170 (5306 um2), clock buffers 310, hold buffers 4821 (351.5 um2, 6.62% of cell area), SLVT 14.0%, utilization 59.8%

The hand-off views took 56 s (SS), 44 s (FF) and 57 s (TT), each corner
in a session of its own. The partition's sign-off run (17:57 to 19:18
UTC, 4,813 s) ended::

   SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +9.9 ps at SS, hold +5.6 ps at FF, 40,170 placed cells and
the bench's figures of commit 4b7e469 (1 cell per MAC cycle, 0.5 and
0.5003 frames per cycle, 3 cycles from grant to read). The lock check
passes here, where candidate_1's run read it as not applicable.

``tests/targets/run.py voq_port`` in the same run: census (hold buffers
6.62%, SLVT 14.0%), offsets and loops (fill-count loop +14.3 ps at SS,
extracted) pass, and the clock tree fails on the listed miss alone: the
base ``core_clk`` tree 309.7 ps against 250 ps, with insertion 390.4 ps
with offsets, skew 57.0 ps, and ``mac_clk`` 97.3 ps and 7.7 ps passing,
the figures of candidate_1. ``tests/scan_shift/run.py voq_port`` passes
(four chains of 1,758, 1,758, 1,759 and 284 flops traced and shifted).
The four-state runs of both levels passed at the start of each part of
the run.

Top
---

Placement: 76,967 cells at 66.7% utilization, 26.0% SLVT, setup -4.2 ps
in the functional mode (placement parasitics). The tree stage::

   core_clk insertion in the view build/voq_port/handoff/voq_port_slow.lib: 339.7 ps
   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 201.3 ps
   u_port1/core_clk on its own trunk, 2 repeaters, 1 delay buffers, late arrival 185.1 ps
   u_port2/core_clk on its own trunk, 1 repeaters, 4 delay buffers, late arrival 194.3 ps
   u_port3/core_clk on its own trunk, 2 repeaters, 2 delay buffers, late arrival 186.6 ps
   core_clk registers at the top at 520.7 ps after 5 delay buffers, partitions' registers at 526.5 ps
   cfg_clk registers at 534.8 ps after 16 delay buffers, core_clk partners at 533.5 ps
   setup at slow: worst -0.4 ps, total -0.001 ns, failing endpoints 3 (0 led by scan_en), worst from other starts -0.4 ps
   hold at fast: worst 14.2 ps, total 0.000 ns, failing endpoints 0 (0 led by scan_en), worst from other starts 14.2 ps
   cells 87268 (11967 um2), clock buffers 666, hold buffers 9566 (976.2 um2, 8.16% of cell area), SLVT 23.1%, utilization 67.5%

The ring macro's early offset is aimed at 80 ps, and eleven chains of
one or two cells carry the allocation stage's late offsets, 20.7 to
41.9 ps at this stage. Global route left no edge over after either
repair::

   setup at slow: worst -36.9 ps, total -0.600 ns, failing endpoints 137 (0 led by scan_en), worst from other starts -36.9 ps
   hold at fast: worst 7.7 ps, total 0.000 ns, failing endpoints 0 (0 led by scan_en), worst from other starts 7.7 ps
   cells 87579 (12013 um2), clock buffers 666, hold buffers 9686 (988.5 um2, 8.23% of cell area), SLVT 23.2%, utilization 67.5%

The final stage's router ended clean in 9 passes (45,758, 11,134, 8,894,
489, 36, 10, 9, 9 and 0 markers), and extraction read::

   setup at slow: worst -57.2 ps, total -3.267 ns, failing endpoints 273 (0 led by scan_en), worst from other starts -57.2 ps
   hold at fast: worst 1.9 ps, total 0.000 ns, failing endpoints 0 (0 led by scan_en), worst from other starts 1.9 ps
   cells 87579 (12013 um2), clock buffers 666, hold buffers 9686 (988.5 um2, 8.23% of cell area), SLVT 23.2%, utilization 67.5%

State at this record
--------------------

At 22:22 UTC the top had finished its final stage and begun its repair
rounds, which this state cut. They, the top's hand-off views, sign-off
run, targets, flat timing and scan shift follow in the same run.
Release 1.0 waits on them.
