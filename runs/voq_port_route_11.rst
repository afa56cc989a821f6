voq_port route 11: the SLVT clock tree on the converging placement
===================================================================

This run routed the partition with the clock tree of record voq_port_cts_3
(SLVT BUFx12 with leaf clusters of at most 40 um, offsets held to 325 ps of
arrival) on the placement of record voq_port_route_10, which keeps the
rows below FIFO macro 4's pin-channel mouth at 30% and cuts the FIFO
block's added M5 straps to the block's height. The flow is that of commit
bf3af65, whose partition scripts equal those of main from commit 66f8e31 on.
The run is ``make port-route``, ``make port-eco`` and ``make port-handoff``
at three threads, started from the clock-tree stage of route 10's placement
database.

Global route
------------

Route 10's whole run, with the older tree, left 9 edges over after the
stage's repairs and started its detailed route on them. With the new tree
the same placement leaves none::

   overflow after global route: 0
   overflow after repair: 0
   overflow after the second repair: 0
   setup at slow: worst -30.3 ps, total -0.853 ns, failing endpoints 103
   hold at fast: worst -0.8 ps, total -0.001 ns, failing endpoints 1
   core_clk: insertion 418.7 ps late at slow (earliest sink 264.7 ps early), setup skew 155.2 ps
   cells 39939 (5246 um2), clock buffers 228, hold buffers 4560 (332.4 um2, 6.34% of cell area)

Detailed route
--------------

The final stage's router fell steadily and reached one marker in pass 18::

   pass    0       1      3      5    8    10   11   13   18 to 51
   count   27,086  9,471  2,034  459  121  21   9    2    1

The last marker is an M4 short between an admit-stage net and bank 2's
obstruction at (108.3, 59.3) um, which 33 passes kept. The stage took
57 minutes at three threads on a loaded machine. The post-route repair's
route, which routes the changed nets again on new guides, ended with none
after 16 passes (12,622, 2,522, 698, 255, 82, 51, 4 and 0 markers after
passes 0, 1, 3, 5, 9, 11, 13 and 16).

Timing
------

The extracted layout read -86.0 ps at SS on 860 endpoints, on the
decode of ``enq_number`` into the per-queue frame counts ``stored[q]``,
where one BUFx10 drives 65 loads across the admit stage. The post-route
repair took that to -62.3 ps on 282 endpoints, now on the register read::

   6_3_fill before the repair: setup -86.0 ps, total -28.864 ns, hold -3.0 ps, pins over limits 106
   6_3_fill after the repair, changed nets estimated: setup -15.9 ps, total -0.247 ns, hold 5.1 ps, pins over limits 0
   after the ECO route of 64 passes, extracted: setup -62.3 ps, total -2.986 ns, hold 5.2 ps, pins over limits 0, cells 40165
   router markers: 0

The worst path runs from ``u_regs/request_addr[2]`` through the select
over every queue into ``u_admit/register_headroom[0]``, the register that
commit 5403394 added for the read. The select is still one cycle of about
800 ps of logic and wire, and its capture clock comes 41.6 ps before the
launch clock::

   313.9  313.9   clock network delay (propagated)
   135.1  714.5 v u_admit/place4848/Y (BUFx12f_ASAP7_75t_SL)
   163.5  878.0 v u_admit/_25389_/Y (OA211x2_ASAP7_75t_R)
   272.3 1161.2   clock network delay (propagated)
   -62.3   slack (VIOLATED)

The read has no rate to keep, so the next change is a second register
level in the select (16 queues a group, then the group) rather than more
repair.

=====================================  ==============  ==============
figure                                 route 10        route 11
=====================================  ==============  ==============
overflow after the stage's repairs     9               0
setup WNS at global route (ps)         -20.6           -30.3
hold WNS at FF, global route (ps)      -11.0           -0.8
core_clk insertion, global route (ps)  481.2           418.7
clock buffers                          600             228
markers in the final stage             5 (pass 54)     1 (pass 51)
setup WNS, repaired, extracted (ps)    --              -62.3
setup TNS, repaired (ns)               --              -2.99
hold WNS at FF, repaired (ps)          --              +5.2
pins over limits, repaired             --              0
router markers, repaired               --              0
hold buffers, repaired                 --              4,573, 6.30%
cells, repaired                        --              40,165
=====================================  ==============  ==============

The insertion figures are the stage reports', with the scheduled offsets.
The route 10 column is its whole run's (record voq_port_route_10), which
was stopped in its detailed route after pass 54.

Sign-off
--------

``signoff run signoff/voq_port.toml -j 4`` on this layout, after ``make
port-handoff``, gives these results up to the time of record::

   PASS  equiv        6 of 6 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row voq_port:electrical: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.06231 ns (at least 0), u_regs/request_addr[2]$_DFF_P_/QN to u_admit/register_headroom[0]$_DFF_P_/D; 256 of 12082 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 88.397 ps (at most 60), u_admit/read_entry[66]$_DFFE_PN_/CLK; 13 of 5483 pins over
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row voq_port:routing: remove the row

Lock, design, size, structure, LVS, equivalence, placement, grid,
parasitics, corners, crossings, bench, coverage, macros, power, exceptions,
constraints and the RTL match pass. Slew, routing and port skew pass, so
the pending rows of routing and electrical are removed, and the two FAIL
lines above come only from those rows. Hold passes at SS and FF. The clock
slew misses at TT on 13 clock pins of the admit stage's read entries.

``make targets LEVEL=voq_port`` on this layout passes census (6.30% hold
buffers, 13.9% SLVT) and the clock tree script (skew 53.3 ps offsets aside,
base tree 352.5 ps, insertion 416.5 ps with offsets, mac_clk 114.5 ps and
24.4 ps), and fails the offsets script on 20 sinks that arrive 595.3 to
616.5 ps late with the top's 200 ps added, and the fill-count loop at
-27.0 ps.

The IR check passes with the FIFO block's added straps, which no earlier
sign-off run had judged, and DRC passes on its windows::

   VDD.log:Percentage drop  : 0.96 %
   VSS.log:Percentage drop  : 0.78 %
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row voq_port:ir: remove the row
   PASS  drc          3 of 3 items passed

The drop was 1.07% on VDD and 1.39% on VSS on route 5, so the pending row
of IR drop is removed too.

Gate-level runs (24 of 24) and mutants (28 of 30 and 20 of 20) pass too.
The run ends::

   FAIL  record       14 of 20 items passed
   SIGNOFF FAIL voq_port (not signed off): 23 passed; failed: routing, ir, electrical, record; open: slack, clocks

Routing, IR and electrical fail only on their stale pending rows, which
are removed, and the record check on ``runs/signoff.csv``, whose partition
rows held route 5's figures and now hold this run's.

Not run
-------

The run was not made with ``--record``. The top has not been built on this
layout.
