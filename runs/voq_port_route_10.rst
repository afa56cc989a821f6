voq_port route 10: FIFO macro 4's channel mouth and the straps beside the pin channels
=====================================================================================

The placement of record voq_port_route_9 (commit fb52070) reached global
route with 36 edges over, and its detailed route stood at 13 markers from
pass 43 on, at several minutes a pass, without ending. This record finds
where those markers and edges lie, follows four trials from the power
grid stage, and gives the whole run of the partition that followed. Every run
is at six threads.

Where the markers lie
---------------------

The global route of commit fb52070 was routed in a scratch session with
``detailed_route -droute_end_iter 36 -output_drc``. Its counts equal those
of route 9 pass for pass, and after pass 35 it left 14 markers::

   [INFO DRT-0199]   Number of violations = 14.
   Viol/Layer          M2     M3     V3     M4
   CutSpcTbl            0      0      1      0
   EOL                  0      0      0      2
   Metal Spacing        0      0      0      3
   Short                4      3      0      4

Thirteen of them lie on FIFO macro 4's pin edge (x = 53.0 to 53.5 um), and
ten of those within 1.8 um of its south-east corner, for example::

   violation type: Short
       srcs: net:u_admit/_01629_ net:u_admit/_07112_
       bbox = (52.8790, 15.6060) - (53.1590, 15.6240) on Layer M2

The macro's read-data pins (``rdata_out[0]`` at y = 15.98 um) start 0.1 um
above its south edge, so the read data leave the channel's south mouth at
the corner. The same mouth carries the admit stage's wires between the
rows below the FIFO block and the rows above macro 4, where placement puts
about 1,800 admit cells: the global route crosses the channel at y = 30 um
with 187 nets, 131 of them ``u_admit``, against 66 in the channel of
macro 0. Of the 36 edges over at global route, 21 lay below the same mouth
(x = 47 to 53 um, y < 17 um), 12 at the south mouth of bank 2's pin channel
and 3 on edges of zero capacity at the macros' corners.

Four M5 strap pairs stand in macro 4's 6 um channel, two of them the
FIFO block's added straps (1.8 um pitch). Those run the whole core height,
although only their part over the block connects below M5, so below the
block they only take M5 tracks. Between the banks no row or pin lies under
a strap either, and two pairs stand in bank 2's 11.4 um channel.

Trials
------

Each trial is ``make port-route THREADS=6`` from the power grid stage on the
synthesized netlist of commit fb52070.

=======================================  ========  ========  ========  ========  ========
figure                                   route 9   A         B         C         D
=======================================  ========  ========  ========  ========  ========
added straps cut to the FIFO block       no        yes       yes       yes       yes
rows below macro 4's mouth at 30%        no        yes       yes       yes       yes
rows below bank 2's mouth at 40%         no        no        yes       no        no
straps out of the banks' channels        no        no        no        yes       yes
bank 2's channel (um)                    11.4      11.4      11.4      11.4      12.6
overflow, first global route             48        44        179       39        15
overflow, last global route              36        49        --        33        23
  below macro 4's mouth                  21        0         --        0         1
  bank 2's mouth                         12        38        --        21        3
  below bank 2                           0         8         --        6         16
setup WNS at SS, global route (ps)       -25.5     -33.5     -117.4    -34.3     -109.3
setup TNS at SS, global route (ns)       -0.49     -1.91     -17.28    -1.70     -1.11
hold WNS at FF, global route (ps)        -9.6      -57.9     -55.6     -2.0      -21.5
cells                                    41,371    40,830    --        40,935    --
utilization                              60.3%     60.0%     --        60.1%     --
=======================================  ========  ========  ========  ========  ========

Trial A takes the mouth's overflow from 21 to none, while bank 2's mouth
rises to 38, which the placement of the rows below the banks moves from
run to run. Its hold at FF is set on FIFO macro 4's write pins after the
stage's last whole route, and the post-route repair takes such misses. B
shows that thinning the rows under bank 2's mouth sends more wires through
it (141 edges over there), so the cells there are the ones that use the
channel. C takes the straps out of the banks' channels, which gives the
mouth's edges their full capacity (23 where a pair stood at 18), and
leaves 21 over there. D widens bank 2's channel by 1.2 um, which clears
that mouth but moves the overflow to the rows below bank 2 and reads
-109.3 ps on a repaired net that the last route laid round them. C is the
committed flow (``flow/voq_port/pdn.tcl``, ``flow/voq_port/place_mouths.tcl``).
The power grid stage stops when a strap to be cut in a bank channel has a
via below M5, and it did stop on a bad case whose channels reached 3 um
into the banks, at a via to bank 1's supply pins.

Trial A's global route was routed in a scratch session to pass 11:

=====  ==========  ==========
pass   route 9     A
=====  ==========  ==========
0      28,490      27,383
1      9,654       9,103
2      8,748       7,535
5      956         542
10     257         115
11     184         80
=====  ==========  ==========

One of its 80 markers lies at macro 4's south-east corner. The rest lie
in columns below FIFO macro 2 (x = 39 um), below bank 2's west end and
below bank 0's west end, where route 9 cleared them in later passes.

Whole run
---------

The whole run is ``make port-final``, ``make port-eco`` and ``make
port-handoff`` at commit 56488c9, which carries the partition's registered
register-read select, then the sign-off run and ``make targets
LEVEL=voq_port``. The partition's clock tree is that of commit fb52070.
The first global route leaves no edge over, and the stage's repairs add 9::

   overflow after global route: 0
   overflow after repair_design: 0
   overflow after repair: 9
   overflow after the second repair: 9

Seven of the 9 lie on zero-capacity edges at macro 4's north-east corner,
on the wires from FIFO macro 2's ``wmask_in`` tie cells, which placement
puts east of macro 4 (x = 59 to 61 um) because no row lies in macro 2's
channel, so each wire goes round macro 4. Of the 388 tie loads, 106 reach
a macro pin 10 to 24 um away round a macro. The other 2 lie at bank 2's
mouth.

Placement reads +7.9 ps, and the stage ends at global route on -20.6 ps
(TNS -0.15 ns, 20 endpoints) and hold -11.0 ps at FF, with 41,344 cells at
60.4% and core_clk insertion 481.2 ps late at SS.

The detailed route started from this global route at 20:08 and reached
pass 45 in about 63 minutes on a machine that other runs loaded to about
12 of its 15 cores:

=====  ==========  ==========
pass   route 9     route 10
=====  ==========  ==========
0      28,490      28,078
1      9,654       9,798
3      2,426       2,109
5      956         617
10     257         97
14     98          27
20     46          16
28     19          10
35     14          7
43     13          6
45     13          6
52     --          6
54     --          5
=====  ==========  ==========

The router took up to 11.6 GB, more than the 8 to 10 GB of earlier routes.
From pass 43 to pass 52 it held 6 markers, and pass 53, over its stubborn
tiles, took 32 minutes and left 5::

   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M2     M3     M4
   Metal Spacing        0      0      1
   Short                2      1      2

The same flow with the partition's new clock tree (record voq_port_cts_3)
was run at three threads from commit 56488c9 with that tree. Its global
route leaves no edge over after every repair, at -30.3 ps of setup and
-0.8 ps of hold at FF, and its detailed route fell to 459 markers after
pass 5, 21 after pass 10 and 1 from pass 18 on, which it still held after
pass 51.

Open
----

When this record was written the router was in pass 55 of its 64, a
pass over its stubborn tiles, so the layout had no routed database yet,
and the post-route repair (``make port-eco``), the hand-off views, the
sign-off run and ``make targets`` had not run. Where the last 5 markers
lie is not known until the router ends. The global route still ends with
9 edges over after the stage's repairs, 7 of them on FIFO macro 2's tie
wires round macro 4, which a placement of those tie cells in rows that
their pins reach without a detour would take out. The partition's
placed abstract from this run has the same outline and 961 pins, with the
same geometry, as the main build's hand-off LEF. Hold at global route
(-11.0 ps at FF) waits for the post-route repair, which has not run on any
layout of this record.
