voq route 3: the top's first detailed route and GDS
===================================================

The tree of record voq_cts_3 was routed globally by the stage command of
``make top-route THREADS=5`` at commit 1a4b53d (480 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1520525        368900           24.26%             4 /  0 / 66
   M3             1799399        711681           39.55%             0 / 11 / 127
   M4             1413929        277134           19.60%             6 /  0 / 428
   M5             1495195        375380           25.11%             0 /  5 / 45
   M6              945420        114659           12.13%             4 /  0 / 36
   M7              957603         91901            9.60%             0 /  3 / 14
   Total          8132071       1939655           23.85%            14 / 19 / 716

That is 716 against 36,871 in global route 2. The congestion report's edges
add up to 325, above the stage's limit of 50, so the stage did not repair.
``runs/voq_congestion.png`` now shows this route: 144 gcells over capacity
around the corner, against 13,695. Two places are left:

- The 10 um square at the notch's corner (x 270 to 280 um, y 240 to 250
  um) on M2 to M5, where the write arbiter, the free cache's index buffers
  and its spill data stand densest.
- M4 over the free cache's macro, which blocks M4 wholly, where wires
  crossing from the spine to the south region took that layer.

Detailed route
--------------

A first detailed route with the stage's 64 rip-up passes, at eight
threads, took 9 minutes for its first route (pass 0, 50,420 violations) and
then fell slowly::

   pass        0       1       2      3      4      5      6      7      8      9
   violations  50,420  14,368  12,524 2,705  1,987  1,806  1,790  1,721  1,632  1,626

From the fifth pass on, each pass of about 3.3 minutes removed about 2%.
That run was stopped after pass 9, since the rest of its 64 passes would
have taken hours. The top's detailed route now stops after pass 8
(``route_passes`` in ``flow/voq/level.tcl``, commit 630a608). The same
global route was then routed to pass 8 by ``make top-final THREADS=6`` (the route took 65 minutes beside
two other routes, and the stage 71 minutes with fill, extraction and GDS).
It ends with 1,632 violations::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     65      0     29      0      6      0      8      0
   EOL                 42      0     38      0     21      0      5      0      2      0      2
   Metal Spacing       35      0     56      0     26      0      6      0      6      0      3
   Short              206     23    176      6    142      3     52      3     64      2     11
   eolKeepOut         174      0    143      0    188      0     51      0     33      0      3

Of those, 1,514 lie within 20 um of the notch's corner, 1,342 of them in the
10 um square at the corner, among the free cache's index buffers
(``g_buffer[k].u_buffer.u_store``), ``spill_data`` and the write arbiter.
Another 115 lie at (330, 220) um, where the band under the notch meets the
gap between the head state's macro and the read buffer's first column. The
cause is the placement's density at the corner, not the pins or the spine.
The next step is a density limit on the rows within about 15 um of the
corner during global placement, as the partition has beside its FIFO block.

Timing
------

From the stage's report on the extracted layout::

   setup at slow: worst -1403.8 ps, total -206.248 ns, failing endpoints 3292 (480 led by scan_en), worst from other starts -125.0 ps
   hold at fast: worst -69.2 ps, total -52.023 ns, failing endpoints 1904 (51 led by scan_en), worst from other starts -69.2 ps
   core_clk: insertion 709.8 ps late at slow (earliest sink 511.1 ps early), setup skew 208.9 ps

The stage times the flow's constraints, in which ``scan_en`` is free and
bounded by 4 ns, so its paths lead the setup figures. The worst path of the
top's own starts at ``u_read_buffer/fetch_last`` (-125 ps). Hold was not
repaired (``repair_hold 0``), and the worst hold paths run from
``mem_rsp_data`` into ``head_state`` (-69.2 ps). Sign-off's figures are in
the run of ``signoff run signoff/voq.toml`` on this layout.

=============================  ==================  ==================
figure                         global route 2      route 3
=============================  ==================  ==================
global-route overflow          36,871              716
detailed-route violations      not run             1,632
setup WNS at SS, own paths     -339.0              -125.0
hold WNS at FF (ps)            -120.8              -69.2
cells                          76,415              76,432
=============================  ==================  ==================

Sign-off
--------

``signoff run signoff/voq.toml -j 6 --record`` ran on this layout with the
files of commit 1a4b53d and the routed partition of record voq_port_route_5
(56 minutes). Its figures are the ``voq`` rows of ``runs/signoff.csv``::

   SIGNOFF FAIL voq (not signed off): 6 passed; failed: gatesim, equiv, placement, grid, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: size, rtl, structure, crossings, macros, routing, ir, drc, lvs, slack, electrical, levels

Every check under "failed" failed only because its pending row stood
while nothing under it failed, so gate-level runs, equivalence, placement,
grid, antennas, power, corners, parasitics, clocks, constraints and
exceptions pass on this layout, and their rows are removed. The open ones:

==============  ==========================================================
check           figure
==============  ==========================================================
slack           setup -133.6 ps at SS (``mem_wr_ready`` to the write
                arbiter), hold -102.0 ps at SS and -64.1 ps at FF
                (``mem_rsp_data`` into ``head_state``), hold unrepaired
electrical      2,149 pins over 320 ps slew, worst 2.54 ns in
                ``head_state``, since the repair at global route did not run
ir              6.91% on VDD and 6.17% on VSS against 2.0%
routing, drc    the router's 1,632 markers; 13 DRC rule groups
lvs             21 shorts from the same markers
crossings       641 crossings with no entry
rtl             ``axi_bresp`` and 4,515 register next states differ in the
                check's simulation, not yet explained
structure       ``fab_class[1]`` constant and four AXI4-Lite byte-offset
                inputs unread, now listed with their reasons
macros          the partition's hand-off LEF differs from the one the
                floorplan read
size, levels    as in ``signoff/pending``
==============  ==========================================================

Flat timing (``tests/flat_timing/run.py`` with this layout's hand-off
netlist and SPEF and the partition's of route 5, at commit a35f93e) reads
setup -180.7 ps from a register at SS (``u_router`` into ``u_port3``'s
threshold registers) and hold -54.4 ps at FF. Its functional mode also
times 96 scan-port paths, since this layout predates the scan ports'
gates, and its shift mode leaves 9 reset indications unconstrained. Inside
each partition copy the worst paths equal the partition's own (setup
-114.7 ps, hold +3.1 ps). ``make targets LEVEL=voq`` reads core_clk
insertion 709.8 ps and skew 138.2 ps across the hierarchy.
