Release run 1: make signoff at commit 4b7e469
=============================================

This is the release run: ``make signoff THREADS=8`` in a clean clone of
commit 4b7e469, with an empty build folder, started at 11:27 UTC. The
commit holds the flow's mends of record candidate_1 and the free cache's
spill-offer change, so both levels build from synthesis. Release 1.0 is
this build.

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

====================  ===========  =========
stage                 candidate_1  release_1
====================  ===========  =========
partition synthesis   35 s         121 s
top synthesis         92 s         346 s
partition placement   110 s        382 s
partition tree        82 s         267 s
partition route       251 s        880 s
partition final       2,485 s      8,404 s
partition repair      1,307 s      4,513 s
top placement         1,133 s      3,103 s
top tree              876 s        2,814 s
top global route      587 s        2,388 s
top final             1,588 s      6,466 s
====================  ===========  =========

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

The run was cut again at 22:22 UTC, in the top's first repair round. It
went on from 23:40 UTC in a new clone of the same commit, on a new
machine, with the same build folder, by the same command; every finished
stage was kept, and the repair stage ran again from its start. The new
machine took 12,978 s for the two repair rounds. The first round's route
stopped twice on DRT-1231 (a pin without an access point, on scan-enable
pins of flops that it had not touched), on which the stage routes those
nets again, as it is written to; the third attempt ended clean::

   6_3_fill before the repair: setup -57.2 ps, total -3.254 ns, hold -0.4 ps, pins over limits 129, cells 87579
   setup repair stopped on a net's global route, continued by sizing and pin swaps: GRT-0703
   6_3_fill after the repair, changed nets estimated: setup -4.0 ps, total -0.005 ns, hold 15.0 ps, pins over limits 0, cells 88691
   after the ECO route of 12 passes, extracted: setup 7.8 ps, total 0.000 ns, hold 10.5 ps, pins over limits 0, cells 88691
   router markers: 0
   6_4_eco before the repair: setup 7.8 ps, total 0.000 ns, hold 10.5 ps, pins over limits 0, cells 88691
   6_4_eco after the repair, changed nets estimated: setup 10.2 ps, total 0.000 ns, hold 15.0 ps, pins over limits 0, cells 88756
   after the ECO route of 12 passes, extracted: setup 10.2 ps, total 0.000 ns, hold 14.2 ps, pins over limits 0, cells 88756
   router markers: 0
   cfg_clk: insertion 552.0 ps late at slow (earliest sink 463.1 ps early), setup skew 52.5 ps
   core_clk: insertion 592.4 ps late at slow (earliest sink 345.7 ps early), setup skew 255.2 ps
   cells 88756 (12167 um2), clock buffers 666, hold buffers 10312 (1052.3 um2, 8.65% of cell area), SLVT 23.0%, utilization 67.6%

The top's hand-off views took 211 s (SS), 188 s (FF) and 142 s (TT),
each corner in a session of its own. The partition's sign-off run of
this part of the run (23:40 to 01:07 UTC) ended ``SIGNOFF PASS
voq_port: 29 passed`` again, and its targets and scan shift repeated
the figures above.

The top's sign-off run (03:29 UTC onward, beside flat timing and the
top's scan shift) ended::

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN voq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The ir item is the tool item of ``signoff/pending``, tried again on this
run with the same one-node figures as route 14 and candidate_1::

   fail drop/VDD: 2.073 % (at most 2), 14.5 mV at u_port3 (123.864, 323.679)
   fail drop/VSS: 2.5694 % (at most 2), 18 mV at u_port0 (123.864, 45.897)

Setup +10.2 ps at SS (``spill_ring[1]`` to ``fill_req_addr[25]`` in the
free cache), hold +14.0 ps at FF (``mac3_data[43]`` into ``u_port3``),
clock slew 55.6 ps at TT, port skew 34.6 ps at SS, 69,380 cells at
synthesis (61,918 without buffers and ties), 88,756 placed and 181,894
over all levels, no router or DRC violation. Mutants catch 28 of 30 and
19 of 20 control mutants, lines 99.6% and branches 98.8%, and the
bench's figures are those of the partition's run. The top's level check
passes on the partition's passing run of this part of the run.

``tests/flat_timing/run.py`` over both levels' hand-off views passes in
both modes, with each bad case failing as it must::

   SS func: setup WNS 5.3 ps, u_enqueue/u_write_arbiter/frm_ready[2]$_SDFF_PN0_/QN -> u_port2/u_pack/frm_data[363]$_DFFE_PP_/D, TNS 0.000 ns
   FF func: hold WNS 0.5 ps, mem_wr_ready -> u_enqueue/u_write_arbiter/hold_data[5]$_DFFE_PP_/D, TNS 0.000 ns
   SS func: setup inside u_port0 9.9 ps flat, 9.9 ps alone, +0.0 ps
   FF func: hold inside u_port0 5.6 ps flat, 5.6 ps alone, +0.0 ps

The worst path across a partition's edge reads +5.3 ps at SS and
+11.0 ps of hold at FF, and the shift mode passes (+2,087.8 ps at SS).
Flat hold is thin at +0.5 ps, on the input ``mem_wr_ready`` to the write
arbiter's hold register, against +14.2 ps in the flow's timing of the
top alone. ``tests/scan_shift/run.py voq`` passes: 24 chains with all
34,044 scan flops traced and shifted, and its bad case of two broken
chains fails as it must.

``tests/targets/run.py voq`` (from 06:09 UTC) reads, on the routed and
repaired top with the partition's hand-off views::

   ok    core_clk insertion 592.4 ps with offsets (at most 595)
   FAIL  core_clk base tree insertion 579.0 ps (at most 450)
   FAIL  core_clk skew 209.5 ps, offsets aside (at most 100)
   FAIL  cfg_clk base tree insertion 552.0 ps (at most 450)
   ok    cfg_clk skew 22.6 ps, offsets aside (at most 100)
   ok    mac_clk0 insertion 115.9 ps (at most 350)
   ok    mac_clk0 skew 10.7 ps (at most 80)
   ok    offset offset_early_ring at u_enqueue/u_free_cache/u_rings/u_macro/clk 109.1 ps early (at most 120)
   ok    credit-pick loop setup slack 83.3 ps at SS with extracted parasitics
   ok    hold buffers 10312, 1052.3 um2, 8.65% of cell area (under 10%)
   ok    SLVT 20407 of 88756 cells, 23.0% (at most 28%)
   ok    flat hold buffers 29596, 2458.1 um2, 7.36% of cell area (under 10%)

Census, offsets (the allocation stage's sinks at most 592.4 ps), loops
and channels pass. The clock tree fails on the listed misses of row
targets_voq, which follow from the partition's 309.7 ps base tree. Its
clocks across the hierarchy, ir_split and bad cases were still running
when this record was written, so they have no figure here.
``tests/targets/tables.py`` wrote ``runs/offsets.rst`` and
``runs/hold_buffers.rst`` from this run's tables.

Summary
-------

From a clean clone of commit 4b7e469, in one build folder over three
sittings: the partition signs off (29 checks), the top passes 29 checks
and is open on the IR tool item alone, flat timing and scan shift pass
at both levels, and the targets miss only the clock trees' depth and the
top's core_clk skew. Release 1.0 is this build.

==================  ====================  ====================
figure              partition             top
==================  ====================  ====================
verdict             SIGNOFF PASS          SIGNOFF OPEN (ir)
setup at SS         +9.9 ps               +10.2 ps
hold at FF          +5.6 ps               +14.0 ps
clock slew at TT    32.5 ps               55.6 ps
port skew at SS     21.2 ps               34.6 ps
placed cells        40,170                88,756
hold buffers        6.62%                 8.65%
SLVT                14.0%                 23.0%
==================  ====================  ====================
