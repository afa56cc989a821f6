Release run 1: make signoff at commit 4b7e469
=============================================

This is the release run: ``make signoff THREADS=8`` in a clean clone of
commit 4b7e469, with an empty build folder, started at 11:27 UTC. The
commit holds the flow's mends of record candidate_1 and the free cache's
spill-offer change, so both levels build from synthesis. The run had not
finished at this state, and release 1.0 is not marked on it.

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

The four-state runs of both levels passed at the start of the run.

State at this record
--------------------

At 14:16 UTC the partition had finished its final stage and begun its two
repair rounds. The top had finished synthesis and waits for the
partition's hand-off views. Nothing of either level had been signed off
in this run, and no stage had failed.
