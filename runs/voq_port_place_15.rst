voq_port placement 15: the reset bypass bound and bank 2's pin channel
=======================================================================

Commit c03bb67 gave every tie load its own tie cell and ran
``repair_design`` with slew and load margins at placement. This record
measures its effect on the partition, finds the cause of each miss, and
follows four trials to the committed placement and its global route. Each
run is ``make port-place THREADS=4`` or ``make port-route THREADS=4`` on
the floorplan named.

The reset bypass
----------------

The placement of commit c03bb67 read -166.4 ps of setup (TNS -232.3 ns),
against -61.9 ps on the placement of commit 746dbcf (record
voq_port_route_7). All of its 200 worst endpoints start at the raw reset::

   -166.4  (port) -> u_admit   core_rst_n -> u_admit/headroom[28][12]$_DFFE_PP_/D
   failing endpoints, (port) -> u_admit: 199
   failing endpoints, u_admit -> u_admit: 177

The flow's constraints leave ``test_mode`` free, so the raw reset also
reaches every flop through the bypass beside its synchronizer, under the
half-cycle bound (444.5 ps) that commit 7075cb3 set on the raw resets. The
specification (*Specification*, section Between the levels) gives the
partition 2000 ps for the bypass, half of the shift mode's cycle, and the
shift mode of sign-off times it so. The flow constraints now bound the
raw resets by 2000 ps into every register's data pins except the
synchronizers' asynchronous pins, which keep 444.5 ps (173.9 ps arrival,
282.6 ps of slack on this placement). The worst register path of commit
c03bb67 was -36.9 ps, and the same flow with the bound places at -16.3 ps.

Bank 2's pin channel
--------------------

With the bound, the first global route overflowed by 93, so the stage
skipped its repair and ended at -165.7 ps. The overflow lay in three
places:

=========================================  ========  ==========
place                                      overflow  direction
=========================================  ========  ==========
south mouth of bank 2's pin channel        32        vertical
bank 2's south-west corner                 41        both
FIFO macro 4's south-east corner           13        both
=========================================  ========  ==========

Counting the route guides on M3 and M5 that cross the channel's south
mouth gave 372 nets against about 387 tracks of the 9.6 um channel, of
which some gcells at both macro edges count only 0 to 4::

   223 u_pack/bank_data[]           bank 2's read data
    61 u_pack/g_bank[].u_bank/*     buffered bank pins
    52 u_admit/*                    through the channel
    19 u_pack/*, 11 op_data[]

Bank 2's read pins lie at its south end, and 142 of its 256 read bits load
flops in the corridor below banks 1 and 0. A scratch global route of the
same layout with 60 rip-up iterations in place of 10 took 12 minutes and
still left 44 at the mouth, so the mouth is short of tracks rather than of
router effort. Banks 1 and 0 now stand 1.8 um further east, which makes
bank 2's channel 11.4 um wide and the east strip 18.7 um. The crossing of
the east strip below the banks carried 661 nets in about 845 tracks before
the change. Bank 1's channel (241 and 318 nets at its two mouths) keeps
9.6 um.

Trials
------

=============================  ==========  ==========  ==========  ==========  ==========
figure                         c03bb67     T1          T2          T3          T4
=============================  ==========  ==========  ==========  ==========  ==========
reset bypass bound (ps)        444.5       2000        2000        2000        2000
bank 2's channel (um)          9.6         9.6         11.4        11.2        11.2
other change                   --          --          --          bank 2      bank 2's
                                                                   2.4 um up,  west edge
                                                                   FIFO block  on the
                                                                   3.2 um up   0.57 um grid
placed WNS (ps)                -166.4      -16.3       -9.0        -96.9       -61.7
placed TNS (ns)                -232.3      -0.26       -0.12       -2.67       -4.36
cells                          35,255      35,022      34,982      --          --
overflow, first route          not run     93          26          986         22
=============================  ==========  ==========  ==========  ==========  ==========

T2 is the committed floorplan. Its remaining overflow lies below the FIFO
block and under bank 2's south-west corner, and the guides there belong to
the admit stage: 533 nets cross the line x = 52.4 um below the FIFO block
in about 494 tracks, and 760 cross x = 76.6 um below bank 2 in about 721,
while 272 to 476 cross the rows above the FIFO block and bank 2. T3 gave the
south more rows, by standing bank 2 higher and lifting the FIFO block. The
placement filled them with more of the admit stage, 626 nets then crossed
x = 52.4 um, and the first route overflowed by 986 below bank 2. T4 moved
bank 2 by 0.19 um so that its west edge lies on the global router's gcell
grid, where a gcell cut by the edge counted one track. Its first route
overflowed by 22, but its placement read -61.7 ps, so it was not kept. The
placement of this partition moves by tens of picoseconds with such small
changes, so T2's -9.0 ps is that of this netlist at four threads.

Global route
------------

The stage's three routes of T2 overflow by 26, 20 and 22 (30 after the
first repair), and its repair ends at -64.3 ps on the fill-count loop,
where one buffer drives a detour of 37 fF::

   4   37.1   17.9   30.6  587.2 v u_admit/place5202/Y (BUFx10_ASAP7_75t_SL)
   2    2.0   43.0  245.4  832.6 v u_admit/_28366_/Y (OR5x1_ASAP7_75t_SL)

=============================  ================  ================
figure                         global route 7    T2
=============================  ================  ================
commit                         84c101e           40dfc29
placed WNS (ps)                -61.9             -9.0
overflow, first route          25                26
overflow, last route           23                22
setup WNS at SS (ps)           -112.7            -64.3
setup TNS at SS (ns)           -0.36             -1.88
hold WNS at FF (ps)            -1.1              -2.5
setup and hold after the tree  +2.6, +8.7        +0.5, +9.4
core_clk insertion, tree (ps)  388.4             371.2
hold buffers, share of area    6.70%             6.92%
cells                          40,777            41,637
utilization                    60.2%             60.5%
=============================  ================  ================

The floorplan check (``make check``) passes on T2. The partition's LEF
written from this global route is byte for byte that of the reference
layout's global route, so the die, the pins and the M6 supply pins are
unchanged.

Open
----

The first global route still overflows by 26, one more than route 7, at
the two corners where the admit stage's wires pass below the FIFO block
and bank 2. Giving that area more rows made it worse (T3). The repair at
global route leaves -64.3 ps on detours of the fill-count loop. The
project's target scripts (``make targets``) and sign-off were not run on
this layout.
