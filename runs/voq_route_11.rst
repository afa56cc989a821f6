voq route 11: faster trunks, an early ring macro and a post-route route that keeps its wires
==========================================================================================

This run took the top from its floorplan to the repaired layout with the
flow of commit cd57f84 on the RTL of route 10, with the partition's route 5
views (``make -o port-handoff top-eco THREADS=6``, 2 h 2 min from the
floorplan). The placement stage used commit 437c877, whose settings differ
from cd57f84 only in the post-route repair. The register stage beside each
partition was merged after the run had started, so this layout does not
contain it.

The placement is the same database as route 10's, so every difference below
comes from the clock tree stage on.

Clock tree
----------

The partitions' trunks are built of SLVT BUFx16f cells, and the padding of
the earlier trunks stops at 195 ps (record voq_cts_5). The ring macro is
driven by ``offset_early_ring``, aimed 100 ps before the top registers' mean.
The hold repairs may use the kit's RVT delay cells (HB1xp67 to HB4xp67)::

   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 201.5 ps
   u_port1/core_clk on its own trunk, 2 repeaters, 1 delay buffers, late arrival 185.3 ps
   u_port2/core_clk on its own trunk, 1 repeaters, 4 delay buffers, late arrival 194.5 ps
   u_port3/core_clk on its own trunk, 2 repeaters, 2 delay buffers, late arrival 186.8 ps
   core_clk registers at the top at 541.2 ps after 6 delay buffers, partitions' registers at 533.0 ps
   cfg_clk registers at 541.1 ps after 18 delay buffers, core_clk partners at 544.4 ps
   [INFO RSZ-0032] Inserted 1008 hold buffers.

On the repaired layout's extraction the trunks take 179.6 ps to port 0,
165.4 ps to port 1, 163.7 ps to port 2 and 163.6 ps to port 3, against
220.4 to 236.0 ps on route 10, so each is inside the plan's 200 ps. The
hold repair now uses HB4xp67 for all but one of its cells.

Post-route repair
-----------------

On route 10 the repair's estimate of the changed nets read -36.6 ps and the
extraction after its new route -78.0 ps. Comparing route 10's SPEF before
and after the repair, 3,379 of the 13,364 nets above 5 fF whose pins the
repair had left alone (25.3%) extracted with over 20% other capacitance or
over 30% other resistance, at unchanged totals (151.8 and 152.1 pF). The
whole new route had replaced the wires that the repair had timed. The
repair now gives every net a new guide but removes only the changed nets'
wires, and the router keeps the others::

   6_3_fill after the repair, changed nets estimated: setup -2.8 ps, total -0.003 ns, hold 15.0 ps, pins over limits 1, cells 87840
   nets to route again: 3809, wires removed: 2449
   wires removed for a whole route: 0
   [ERROR DRT-1231] Pin u_dequeue/u_head_state/write_data\[251\]$_DFF_P_/SI does not have access point
   after the ECO route of 12 passes, extracted: setup -36.1 ps, total -0.113 ns, hold 7.2 ps, pins over limits 1, cells 87840
   router markers: 0

The first route stopped in its third pass on a scan input without an
access point, and the stage routed again with that net's wire removed
(20,433, 1,225, 745, 18, 1, 1 and 0 markers after passes 0 to 6). The gap
between the estimate and the extraction fell from 41.4 to 33.3 ps, and the
failing endpoints from 1,298 to 5. The changed nets are also estimated
with the 1.19 capacitance factor now, which until this run was set on the
layers only and so never reached the placement estimate.

The worst path left is no longer the ring macro's. It runs inside the free
cache from ``g_buffer[1].u_buffer/count[4]``, on the late half of the
tree (593.7 ps), to ``alloc_stage_index[0][16]``, on a leaf of the other
half at 467.6 ps early::

   593.7  593.7   clock network delay (propagated)
   146.5 1080.2 v u_enqueue/u_free_cache/g_buffer[1].u_buffer/u_top/_505_/Y (AO221x2_ASAP7_75t_SL)
   467.6 1356.5   clock network delay (propagated)
    30.5 1362.0   clock reconvergence pessimism
   -36.1   slack (VIOLATED)

Ring macro offset
-----------------

Measured on the repaired layout's extraction at SS, with the macro's last
wire lengthened until its clock reaches the registers' mean (554.7 ps) for
the figures without the offset:

===============================================  ==============  ==============
figure                                           with            without
===============================================  ==============  ==============
macro clock, late (ps)                           429.6           554.7
read data into the index buffers, setup (ps)     +43.5           -81.6
paths into the macro, setup (ps)                 +42.5           +155.7
paths into the macro, hold at FF (ps)            +50.5           --
read data, hold at FF (ps)                       +156.4          --
===============================================  ==============  ==============

The offset measures 125.1 ps from the registers' mean, over the
specification's 120 ps, although the tree stage placed it 105.7 ps from
the mean then. The registers' mean rose by 13.5 ps from the tree stage's
estimate to the extraction while the macro's short branch did not. The read
path keeps 43.5 ps, so a smaller offset serves it.

Hold buffers
------------

The hold buffers by class on both repaired layouts, as the census target
script sorts them (``make targets LEVEL=voq``):

========================  ====================  ====================
class                     route 10              route 11
========================  ====================  ====================
scan shift                7,455, 4.50%          7,107, 6.07%
port inputs               7,476, 4.52%          2,591, 2.21%
partition pins            0                     0
SRAM pins                 226, 0.14%            159, 0.14%
offsets                   0                     0
other                     428, 0.26%            220, 0.19%
========================  ====================  ====================

The delay cells cut the port inputs by about two thirds (most were on
``mem_rsp_data`` and the MAC data), but each scan link that needs a few
picoseconds now takes an HB4xp67 of 0.102 um2, so the scan class grew in
area. Chains ordered along the tree's leaves would remove most of those
checks.

==================================  ==================  ==================
figure                              route 10            route 11
==================================  ==================  ==================
setup WNS at placement (ps)         -11.3               -11.3
partition pins, tree stage (ps)     249.0 to 251.4      185.3 to 201.5
partition pins, extracted (ps)      220.4 to 236.0      163.6 to 179.6
top registers, tree stage (ps)      596.7               541.2
setup WNS after the tree (ps)       -33.6               -1.2
setup TNS after the tree (ns)       -3.97               -0.003
hold WNS after the tree (ps)        +9.5                +13.9
hold buffers after the tree         13,652, 8.44%       9,266, 8.06%
global-route overflow               0                   0
setup WNS at global route (ps)      -42.9               -20.6
hold WNS at global route (ps)       +9.1                +1.7
setup WNS, final (ps)               -87.7               -90.4
setup TNS, final (ns)               -12.34              -3.59
hold WNS, final (ps)                -12.1               -14.5
setup WNS, repair estimate (ps)     -36.6               -2.8
setup WNS, repaired (ps)            -78.0               -36.1
setup TNS, repaired (ns)            -23.27              -0.11
failing setup endpoints, repaired   1,298               5
hold WNS at FF, repaired (ps)       -2.7                +7.2
pins over limits, repaired          12                  1
router markers, repaired            0                   0
core_clk insertion, repaired (ps)   643.4               599.7
cells, repaired                     93,431              87,840
hold buffers, repaired              15,585, 9.41%       10,077, 8.60%
==================================  ==================  ==================

The insertion figures are the stage reports', for the top's own sinks. The
hold at FF from ``mac1_data`` into ``u_port1`` reads +15.0 ps on the
repaired layout, against -2.7 ps in route 10's flow and -4.4 ps at its
sign-off.

Sign-off
--------

The whole sign-off run (``signoff run signoff/voq.toml --out
build/signoff_top -j 6``) passed lock, design, size, structure, equiv,
coverage, bench (20 of 20), grid, placement, gatesim (24 of 24), power, lvs
and crossings, and was then stopped by the kernel's out-of-memory killer
while the machine was shared, so it wrote no verdict. The timing group was
run again alone (``--only timing --out build/signoff_top_timing -j 3``)::

   OPEN  electrical   11 of 13 items passed, 343 s
         fail slew/func/SS: 1 pins over; worst u_enqueue/u_write_arbiter/_10863_/C 0.3225 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 344 s
         fail setup/func/SS: -0.036115 ns (at least 0), u_enqueue/u_free_cache/g_buffer[1].u_buffer/count[4]$_SDFFE_PP0P_/QN to u_enqueue/u_free_cache/alloc_stage_index[0][16]$_DFF_P_/D; 97 of 25424 endpoints miss, by 0.4016 ns in all
   PASS  corners      11 of 11 items passed, 344 s

Hold passes at FF and SS in both modes (+7.2 ps and +20.6 ps). DRC, the IR
drop, the routing, the macros and the levels item were not judged on this
layout.

===============================  ==========  ===========
figure, sign-off                 route 10    route 11
===============================  ==========  ===========
setup WNS at SS (ps)             -78.0       -36.1
failing setup endpoints          1,616       97
setup TNS (ns)                   -28.85      -0.40
hold WNS at FF (ps)              -4.4        +7.2
pins over the slew limit         12          1
===============================  ==========  ===========

Targets
-------

``make targets LEVEL=voq``, run after main was merged into the branch,
passes census (8.60%), loops, channels and the offsets table, and fails
clock_tree and flat_timing on the same figures, and ir_split, which had no
sign-off IR result to read::

   FAIL  core_clk insertion 599.7 ps with offsets (at most 595)
   FAIL  core_clk base tree insertion 599.7 ps (at most 450)
   FAIL  core_clk skew 170.1 ps, offsets aside (at most 100)
   ok    cfg_clk insertion 568.5 ps with offsets (at most 595)

Route 10 read 643.4 ps of insertion and 152.5 ps of skew flat. The offsets
table found no offset, because the driver is named
``u_enqueue/u_free_cache/u_rings/offset_early_ring`` and the table looks
for the plain name, so the ring macro's 429.6 ps counts as base tree and
sets the earliest arrival of the skew. The flow now names the driver
without the module path. On a scratch copy of the layout with the driver
renamed, the table script found the offset and then stopped on the ring
macro's clock pin, which it looks up among the partition view's pins.
Commit 22c31bc lets the table find offsets by name at any depth and time an
SRAM's clock pin on the top's arrival alone. On this layout it then reads
the offset at 152.4 ps against its nearest leaf, with setup through the
macro -102.2 ps without it and +42.5 ps with it, and fails
(``runs/offsets.rst``).

``make flat-timing`` on this layout and the partition's route 5 reads
-172.8 ps of setup at SS on the register bus from ``u_router`` into
partition 3's ``threshold_value`` (-226.8 ps on route 10), hold met at FF
(+3.1 ps inside the partitions, +15.0 ps on cfg_clk, where route 10 read
-2.4 ps from ``u_router`` into ``u_axi``), 439.9 ps for the top's half of
the core reset to partition 3 (at most 444.5 ps, 423.6 ps on route 10), and
the same 9 unconstrained shift endpoints.

Open
----

- Setup at SS misses by 36.1 ps on the free cache's index-buffer counters
  into ``alloc_stage_index`` and ``macro_index``, launched on one half of the
  tree about 96 ps after the capture registers on the other half.
- The ring macro's offset measured 125.1 ps from the registers' mean, over
  120 ps. The flow now aims it at 80 ps.
- core_clk insertion is 4.7 ps over 595 ps flat, and the top's registers
  sit 8.2 ps after the partitions' registers at the tree stage.
- The scan shift class holds 6.07% of the cell area in hold buffers.
- The 9 shift-mode endpoints on reset indications that flat timing counts
  unconstrained are not changed. They are bounded by the raw resets'
  ``set_max_delay`` (u_axi's ``core_in_reset`` has 3,675.98 ps of slack at
  SS in shift), but the timer counts a path as constrained only from a
  clocked start. Case analysis on the raw resets in shift clears u_axi's
  endpoint, and also removes the paths that flat timing's reset-half check
  needs, and clocking the raw resets in shift gives removal misses of up to
  -64.7 ps at FF on the reset synchronizers. Eight of the nine lie inside
  the partitions.
- The register stage beside each partition is not in this layout.
