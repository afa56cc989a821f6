voq clock tree 4: faster trunks and hold repair
===============================================

This trial placed the top again at commit c6b34ff with the test-mode gates
on the scan ports (``make top-place THREADS=3``, 1,557 s), built its trees
with hold repair turned on (``repair_hold 1``, 1,707 s) and routed it
globally (795 s). Placement reads as in record voq_place_14 (-17.7 ps,
74,133 cells with the 48 gates).

Trunks
------

Each partition's trunk now has BUFx24 repeaters at most 100 um apart, the
last beside the clock pin, and the flow's one-buffer delay of early leaves
leaves the partitions' and SRAMs' buffers alone::

   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 250.2 ps
   u_port1/core_clk on its own trunk, 2 repeaters, 3 delay buffers, late arrival 251.7 ps
   u_port2/core_clk on its own trunk, 1 repeaters, 6 delay buffers, late arrival 249.4 ps
   u_port3/core_clk on its own trunk, 2 repeaters, 4 delay buffers, late arrival 251.5 ps
   core_clk registers at the top at 596.6 ps after 10 delay buffers, partitions' registers at 591.6 ps

The partitions' registers come 37 ps earlier than in clock tree 3 and
within the specification's 595 ps. The base tree still misses 450 ps, since
the partition's own tree takes 346 ps of it.

Hold
----

With the read port's band in place, hold repair after the tree found 9,054
failing endpoints, put in 7,149 buffers and legalized every one::

   [INFO RSZ-0046] Found 9054 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7149 hold buffers.

=============================  ==================  ==================
figure                         clock tree 3        trial 4
=============================  ==================  ==================
setup WNS at SS (ps)           -9.9                -21.0
hold WNS at FF (ps)            -52.3               +9.7
failing hold endpoints         1,885               0
partitions' registers (ps)     628.1               591.6
cells                          76,432              90,868
hold-buffer area               0                   1,043 um2, 8.75%
global-route overflow          716                 829
hold WNS at global route (ps)  -60.7               -3.6
own setup WNS at global route  -109.0              -137.5
=============================  ==================  ==================

The hold-buffer share is the tree stage's census, which counts every buffer
named by the hold repair (14,310 against the 7,149 that RSZ-0032 gives),
under the 10% target. The worst setup path after the tree is the free
cache's read data into its index buffers, and at global route it is
``u_read_buffer/fetch_last`` into the slot registers. The detailed route of
this trial, on the settings of route 3, read 56,094, 17,204, 15,284, 4,271,
2,875 and 2,557 markers after passes 0 to 5, against 50,420 to 1,806 in
route 3. It was stopped in pass 6, so that its cores could serve the
partition's sign-off run, and its global route is kept in the build folder.
