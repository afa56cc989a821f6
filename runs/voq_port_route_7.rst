voq_port route 7: the admit stage out of the FIFO block's west rows
===================================================================

The global route of record voq_port_route_6 overflowed by 362 south of the
FIFO block. This record finds the cause, follows four placements to a
global route that the stage can repair, and gives its detailed route. Each
trial is ``make port-route THREADS=4`` from the floorplan. The committed
floorplan is that of commit 746dbcf and the route stage that of commit
84c101e.

Cause
-----

``make port-route THREADS=4`` at commit 873e6e1 gave route 6 again to the
edge (362 of overflow, setup -177.2 ps, hold -115.7 ps). Of the 359
overflow that the congestion report lists, 214 lie on edges of zero
capacity inside FIFO macros 0, 2 and 4, and the rest on horizontal edges
of the rows below the block (x = 20 to 60 um, y = 0 to 16 um). The nets on
the zero-capacity edges run from a macro's pin channel straight through
the next macro, for example::

   read_entry[143]  rdata_out[15] of FIFO macro 2 at (38.8, 17.4) um
                    to u_admit/_26873_ at (84.9, 17.4) um, through macro 4
   u_fifo.g_word[0].u_regfile/net8033  hold8037 at (9.9, 28.8) um
                    to wdata_in[55] of macro 0 at (24.4, 28.6) um, through macro 0

The router takes that path because the rows below the block are full. Their
traffic belongs to the admit stage, not to the FIFO. Counting the route
guides on M2 and M4 that cross a vertical line below the block:

=================  ============  ===========  ============  =========
line               nets in all   ``u_admit``  FIFO writes   FIFO reads
=================  ============  ===========  ============  =========
x = 20 um          556           370          99            60
x = 35 um          503           424          51            5
x = 50 um          599           581          0             10
=================  ============  ===========  ============  =========

The placement put 2,247 cells of ``u_admit`` in the 9 um of rows west of
the block, 2,068 in the rows below it and 1,684 above it, of about 21,100.
The wirelength model of global placement does not see the macros, so the
admit stage filled every row that was free. Each net from the west rows to
the rest of the stage has to go round the block, which is 37 um wide and
58 um high and open to horizontal wires only in a 2.2 um gap between its
two rows. The partition's earlier placement (record voq_port_route_4) held
the same share of ``u_admit`` in those rows (1,997 west, 2,102 below) and
routed with 4 of overflow, so the layout was near its limit before.

Placement also has little room to move cells. Global placement reports
8,979 um2 of free rows for 5,302 um2 of cells, 59% against its target
density of 0.60, so its routability step can inflate cells by only 1.3 to
1.5%. The rows cut beside the macros take 3,480 um2 of the core, about
680 um2 of them behind the westmost FIFO column and bank 2, where no pin
channel needs them.

Trials
------

=========================  ===========  ===========  ===========  ===========  ===========
figure                     route 6      T1           T2           T3           T4
=========================  ===========  ===========  ===========  ===========  ===========
west rows at 30%           no           yes          yes          yes          yes
rows below, above at 30%   no           yes          no           no           no
gap behind FIFO, bank 2    6, 6 um      6, 6 um      6, 6 um      1.08, 1.08   1.08, 3.0
free rows in placement     8,979        --           8,438        8,677        8,584
``u_admit`` west cells     2,247        17           184          --           155
overflow, first route      362          3,034        711          56           25
setup, first route (ps)    -177.2       -434.1       -322.9       -112.4       -106.8
=========================  ===========  ===========  ===========  ===========  ===========

T1 pushed the admit stage east of the block, and the route overflowed
by 3,034 round the banks instead, where the same stage then filled the
rows below and above them. T2 thinned only the west rows. The block's own
rows then routed, and the overflow moved to the rows between macro 4 and
bank 2 and below bank 2 (x = 60 to 100 um), where 848 nets crossed the
line x = 80 um below the banks against 607 in route 6. T3 gave back the rows
behind the westmost FIFO column and bank 2, and the overflow fell to 56.
What was left lay at bank 2's south-west corner, where the admit stage's
wires turn up the bank's west edge, and at the south mouth of bank 2's pin
channel, where its read data leave. T4 keeps 3 um behind bank 2 and is the
committed floorplan (``flow/voq_port/floorplan.tcl``). Its placement reads
-61.9 ps of setup before repair against -34 ps at commit 80febf3.

Repair at global route
----------------------

With T3 and T4 the stage's repair stopped on its first incremental
route::

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route raises this even with ``-allow_congestion`` when the
rerouted nets cannot be fitted, which route 4 never met with its 4 edges.
The stage now routes every net again after each repair
(``flow/route.tcl``). On T4 its three routes overflowed by 25, 22 and 23,
and the second repair estimated +0.4 ps. The last whole route then laid
some of the repaired nets round the congested corners, and the stage ends
at -112.7 ps on 42 endpoints. The worst path is the fill-count loop,
from ``u_admit/dequeue_selected[24]`` to ``u_admit/headroom_now[2]``,
where one gate drives 28.7 fF of detour::

   1   28.7  465.4  176.7  921.6 ^ u_admit/_31260_/Y (AO21x1_ASAP7_75t_R)
   1    0.7   35.2  204.8 1126.4 ^ u_admit/_31271_/Y (OA211x2_ASAP7_75t_R)

The other failing endpoints are seven more ``headroom_now`` registers of
the loop (-28 to -11 ps) and three stored counts in ``u_regs`` (-11 ps).

=============================  ================  ================  ================
figure                         global route 4    global route 6    global route 7
=============================  ================  ================  ================
commit                         f4ca6f0           cd7dcb4           84c101e
overflow, first route          4                 362               25
overflow, last route           2                 not repaired      23
setup WNS at SS (ps)           -10.0             -177.2            -112.7
setup TNS at SS (ns)           -0.024            -52.0             -0.36
hold WNS at FF (ps)            +5.1              -115.7            -1.1
core_clk insertion, GR (ps)    406.1             468.0             473.0
scheduled offsets              none              64                60
hold buffers, share of area    8.4%              6.84%             6.70%
cells                          41,726            40,934            40,777
utilization                    60.4%             60.0%             60.2%
=============================  ================  ================  ================

After its tree (T4 before routing) the partition read setup +2.6 ps and
hold +8.7 ps, with core_clk insertion 388.4 ps and 4,815 hold buffers.

Targets at global route
-----------------------

``make targets LEVEL=voq_port`` on this global route, with placement
parasitics and the platform's clock wire figure as in record
voq_port_route_6, passes every script, and each bad case fails on its own
fault:

=====================================  ================  ================
figure                                 global route 6    global route 7
=====================================  ================  ================
core_clk skew, offsets aside           75.6 ps           70.5 ps
core_clk base tree insertion           370.1 ps          368.3 ps
core_clk insertion with offsets        452.1 ps          416.4 ps
mac_clk insertion, skew                142.7, 29.0 ps    156.5, 39.2 ps
fill-count loop setup slack            +9.8 ps           +30.7 ps
scheduled offsets                      64                60
hold buffers                           6.84%             6.70%
SLVT share                             12.4%             13.3%
=====================================  ================  ================

The loop reads +30.7 ps here and -112.7 ps in the stage's own report,
because the target script estimates wires from placement and so does not
see the detour of the last global route.

Detailed route
--------------

``make port-final THREADS=4`` at commit 84c101e started from this global
route. Pin access and the first pass took about 20 minutes, and the first
pass left 29,503 violations, against 27,392 in record voq_port_route_5 and
32,809 in route 6::

   [INFO DRT-0199]   Number of violations = 210.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Short                0     50      1      4      0     11      0
   eolKeepOut           0     51      0      9      0     28      0

=====  ==========  ==========  ==========
pass   route 5     route 6     route 7
=====  ==========  ==========  ==========
0      27,392      32,809      29,503
1      9,350       --          11,335
3      2,678       --          3,595
8      475         --          1,006
9      --          1,695       882
10     284         --          625
12     237         --          412
13     --          --          379
15     46          --          279
17     --          --          210
18     --          --          175
=====  ==========  ==========  ==========

The count fell by a fifth to a quarter a pass up to pass 11, by a tenth
to a quarter after it, and passes 12 to 15 took 6 to 8 minutes each at
four threads, so the route stood at 210 after 18 passes and 107 minutes.
The route was stopped in pass 19, at 175 violations after pass 18 and
about 120 minutes, when the session that ran it ended, so this layout has
no routed database, extraction, GDS, ECO or sign-off run. Its global route
is kept as ``6_2_global_route.odb`` in the build folder, from which the
detailed route can start again.

Open
----

The global route still overflows by 23 at bank 2's south-west corner and
at the south mouth of its pin channel. The repair at global route ends on
detours of its last whole route (-112.7 ps), which only a repair on the
extracted layout (``make port-eco``) can take out. Placed setup is
-61.9 ps, outside the plan's 44 ps.
