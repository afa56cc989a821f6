voq_port detailed route 2: the committed floorplan with the router's default passes
===================================================================================

The global route of record voq_port_route_4 (2 of overflow, setup -10 ps,
hold +5 ps) was taken through ``make port-final THREADS=6`` at commit
f4ca6f0, with the router's default limit of 64 passes. Pin access and the
first pass took about 6 minutes, and the first pass left 27,392 violations,
against 45,407 after the first pass of the trial layout (record
voq_port_route_3)::

   [INFO DRT-0199]   Number of violations = 27392.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   3987    154    933     25   1006      3     11
   eolKeepOut           0   7503      0   1760      0   1432      0     12

The count then fell by about a quarter a pass, to 46 after pass 15 and to
5 after pass 32, where it stood for 13 passes::

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M2     M3     M4
   Metal Spacing        0      0      1
   Short                2      2      0

=====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========
0      27,392      8      475         21     18
1      9,350       10     284         29     6
2      9,293       12     237         32     5
3      2,678       14     87          45     1
4      1,528       15     46          56     1
=====  ==========  =====  ==========  =====  ==========

Pass 46, which rips up larger regions, ran for about 10 minutes and left
one marker, which the last eleven passes kept. The router then stopped,
and the stage filled the rows, extracted the parasitics and streamed the
GDS. The stage took 85 minutes, and the router up to 9.7 GB. The marker
is a spacing on M4 between a read-data wire of bank 1's pin channel and
the obstruction of bank 0, whose back edge forms the channel's far side::

   violation type: Metal Spacing
       srcs: inst:u_pack/g_bank\[0\].u_bank/u_macro net:u_pack/bank_data\[386\]
       bbox = (161.2670, 41.4240) - (161.3180, 41.4480) on Layer M4

The 9.6 um channel leaves the router no room to move that wire off the
macro's edge, so the marker is a cost of the narrower spacing that global
route 4 chose.

=============================  ==================  ====================
figure                         global route 4      detailed route 2
=============================  ==================  ====================
parasitics                     global route        extracted (OpenRCX)
setup WNS at SS (ps)           -10.0               -114.7
setup TNS at SS (ns)           -0.024              -17.4
failing setup endpoints        6                   660
hold WNS at FF (ps)            +5.1                -1.6
core_clk insertion (ps)        406.1               398.4
core_clk setup skew (ps)       136.1               131.4
mac_clk insertion (ps)         131.4               128.3
router violations              not routed          1
=============================  ==================  ====================

The worst path is the register read of a threshold from
``u_regs/request_addr[0]`` through the 64-way select in ``u_admit``. One
buffer drives 108 loads and 98 fF, and the stage after it takes 297 ps,
most of it wire::

   108   98.3   76.8  130.5  724.5 v u_admit/place4739/Y (BUFx10_ASAP7_75t_L)
     1    2.1   40.7  297.3 1021.8 v u_admit/_24069_/Y (OA211x2_ASAP7_75t_R)

The stage does not repair after detailed routing, so the 105 ps lost from
global route to extraction stand.
