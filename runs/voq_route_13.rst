voq route 13: late offsets on the allocation stage
===================================================

This run routed the top with the register stage beside each partition on
the placement of record voq_route_12 (commit 43afad9), from its clock-tree
stage on. The tree stage adds two changes: a register far from its leaf
buffer is hung on a nearer leaf (27 core_clk registers moved), and the free
cache's allocation-stage registers get scheduled late offsets
(``flow/voq/offsets.tcl``), since on route 11 they captured the index
buffers' counts from a branch of the tree 67 ps before the counts' and set
the top's worst path at -36.1 ps. The ring macro's early offset is aimed at
80 ps.

The tree, route, final stage and the first repair round used the views of
the partition's route 11. The second repair round and the GDS use the
partition of record voq_port_route_12, whose whole run is on the same GDS.
The flow is that of commit 485d88a, and the stages ran at six threads.

Tree
----

The trunks and the top's registers were balanced to the partition view's
368.0 ps of insertion::

   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 201.0 ps
   u_port3/core_clk on its own trunk, 2 repeaters, 2 delay buffers, late arrival 186.3 ps
   core_clk registers at the top at 556.6 ps after 7 delay buffers, partitions' registers at 554.5 ps
   offset_alloc0: 22 registers on clknet_leaf_355_core_clk, 1 cells, 50.9 ps after 555.0 ps
   offset_alloc4: 6 registers on clknet_leaf_73_core_clk, 1 cells, 32.2 ps after 557.6 ps

Ten chains of one LVT BUFx2 each carry the 64 registers' offsets, from
24.1 to 50.9 ps at the tree stage. The paths that these registers launch
had 518 ps of setup on route 12, and those into them 44 ps of hold.

Route and repair
----------------

Global route left no edge over after its repairs, at -5.9 ps on 14
endpoints, from -25.8 ps on route 12. The final stage's router ended clean
in 11 passes (45,275, 11,101, 525, 37, 5, 1 and 0 markers after passes 0,
1, 3, 4, 5, 8 and 11). Extracted, the layout read -59.8 ps on the
allocation stage again, because the AND3 and OA211 gates of the count
select drove long wires at slews of 150 to 200 ps. The repair ran in two
rounds::

   6_3_fill before the repair: setup -176.1 ps (a scan_en path of the flow's constraints; -59.8 ps from other starts), hold -4.5 ps, pins over limits 412
   after the ECO route of 12 passes, extracted: setup -49.2 ps (scan_en; -14.1 ps from other starts), hold 8.7 ps, pins over limits 0
   6_4_eco before the repair: setup -14.1 ps, total -0.019 ns, hold 6.3 ps, pins over limits 0
   after the ECO route of 12 passes, extracted: setup 10.3 ps, total 0.000 ns, hold 11.9 ps, pins over limits 0, cells 89361
   router markers: 0

The second round read the partition of route 12's views, which moved the
flow's scan_en path into partition 3 off the list. The repair's GDS step
first stopped because the copied partition build had no placed views,
which ``flow/gds.sh`` read for the partition's abstract. The script now
reads the routed hand-off abstract, and the GDS was streamed with it.

Sign-off timing
---------------

``signoff run signoff/voq.toml --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,routing``
at commit e5543bc::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed     (only: nothing fails under the pending row voq:electrical)
   FAIL  slack        42 of 43 items passed     (only: nothing fails under the pending row voq:slack)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.123 ps (at most 60), u_enqueue/u_free_cache/alloc_stage_index[0][31]$_DFF_P_/CLK; 7 of 11812 pins over

Setup at SS and hold at FF pass (+4.6 ps and +11.9 ps), no pin is over
the slew limit, and the routing rules pass. The 7
clock pins at 60.1 ps are offset_alloc0's registers, so the chains are now
built of SLVT BUFx2 (commit after this record's run).

Whole sign-off run
------------------

``signoff run signoff/voq.toml --record`` at commit e5543bc, with the
partition's run of record voq_port_route_12 under ``build/signoff``, passes
23 checks, DRC, LVS, routing, equivalence, bench, coverage, mutants,
gate-level runs, crossings and power among them, and ends::

   FAIL  macros    fail lef/voq_port: 12 differences from the LEF that the layout was made with
   FAIL  electrical   (only: nothing fails under the pending row voq:electrical)
   FAIL  slack        (only: nothing fails under the pending row voq:slack)
   FAIL  clocks    fail slew/func/TT: 60.123 ps (at most 60), 7 of 11812 pins over
   OPEN  ir        fail drop/VDD: 2.0529 % (at most 2), 14.4 mV at u_port3; fail drop/VSS: 2.5446 % at u_port0
   OPEN  levels    fail voq_port: build/signoff/voq_port/report.json says FAIL
   SIGNOFF FAIL voq (not signed off): 23 passed; failed: macros, slack, clocks, electrical; open: ir, levels

The slack and electrical rows of ``signoff/pending`` are removed, since
nothing fails under them. The macros check compares the partition abstract
that the layout carries, route 11's, with route 12's hand-off LEF: the
whole-block obstructions on M1 to M6 and the implant layers end 0.28 um
lower in route 12's, so the top keeps more clear than it needs. The IR
check still draws each partition's power into one node, as on routes 6 to
10, and stays a tool item. On the check's node voltages the top's own
cells drop 0.74% on VDD and 0.77% on VSS (``tests/targets/ir_split.tcl``).
The run's figures are in ``runs/signoff.csv``.

Targets and flat timing
-----------------------

=====================================  ==============  ==============  ========
Figure                                 Route 11        Route 13        Limit
=====================================  ==============  ==============  ========
top setup, flow, after the repair      -36.1 ps        +10.3 ps        0
flat setup at SS                       -172.8 ps       -6.8 ps         0
flat hold at FF                        met             +0.1 ps         0
shift endpoints unconstrained, flat    9               0               0
core_clk insertion with offsets        599.7 ps        595.1 ps        595 ps
core_clk base tree                     599.7 ps        589.9 ps        450 ps
core_clk skew, offsets aside           187.9 ps        196.5 ps        100 ps
ring macro's early offset              152.4 ps        104.3 ps        120 ps
credit-pick loop                       +108.4 ps       +88.3 ps        0
hold buffers, top / partition / flat   8.60% / 6.30%   8.71% / 7.16%   10%
                                                       / 7.73%
=====================================  ==============  ==============  ========

``make flat-timing`` reads -6.8 ps at SS on
``u_dequeue/u_head_state/deq_index[0]`` into partition 3's
``u_regs/deq_number[0]``, and -5.0 ps inside each partition alone on
``enq_number`` into ``stored``; the register bus passes behind the stage
beside each partition. The offsets script fails on one sink of
offset_alloc4 at 595.1 ps. The insertion and skew figures stay over because
the top's registers are balanced to the partition's registers at about
555 ps, which the partition's 352 ps base tree sets.
