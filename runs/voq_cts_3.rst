voq clock tree 3: a trunk for each partition
============================================

The trees of the placement of record voq_place_14 were built by the stage
command of ``make top-cts THREADS=5`` at commit 1a4b53d (1,077 s).

Trunks
------

In clock tree 2 the partitions' pins hung on the root net, whose wire ran
about 270 um to port 0's pin, and arrived 188 to 242 ps after the clock
pin. Each pin now has a trunk of its own: a BUFx24 at the pin and BUFx12
repeaters every 60 um back to the clock pin, up the spine and along the
notch's edge. The earlier pins are then delayed to the latest. From
``reports/6_cts_partition_clocks.txt``::

   top registers 11415, mean late arrival at SS 364.1 ps, view insertion 346.0 ps
   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 276.8 ps
   u_port1/core_clk on its own trunk, 2 repeaters, 4 delay buffers, late arrival 296.9 ps
   u_port2/core_clk on its own trunk, 0 repeaters, 8 delay buffers, late arrival 288.6 ps
   u_port3/core_clk on its own trunk, 1 repeaters, 5 delay buffers, late arrival 275.4 ps
   core_clk registers at the top at 628.6 ps after 10 delay buffers, partitions' registers at 628.1 ps
   cfg_clk registers at 627.7 ps after 23 delay buffers, core_clk partners at 641.0 ps

The four pins now arrive within 22 ps of each other (54 ps in clock tree
2), but not earlier. A walk along port 0's trunk on the tree of trial A (record voq_place_14),
which has the same trunks, shows where the time goes::

   root net (BUFx4 driving cell, 21 fF)     45.8 ps at the first repeater
   three BUFx12 repeaters, 60 um apart      43 ps each
   BUFx12 put in by the clock net repair    30 ps
   BUFx24 at the pin                        33 ps

A BUFx12 stage takes 35 ps at SS, against about 8 ps for the 60 um of
wire, so the repeaters are too close and too small. Port 0's pin also sits
at the south end of its east edge, 266 um from the clock pin. The
specification's 595 ps insertion is missed by 34 ps, and the 450 ps base
tree by about 180 ps. The next steps are BUFx24 repeaters about 100 um
apart, with the first one beside the clock pin, and the partition's
clock pin at the north end of its east edge, nearer the corner.

Timing after the tree
---------------------

=============================  ==================  ==================
figure                         clock tree 2        clock tree 3
=============================  ==================  ==================
setup WNS at SS (ps)           -21.1               -9.9
setup TNS at SS (ns)           -0.10               -0.25
hold WNS at FF (ps)            -61.3               -52.3
failing hold endpoints         1,630               1,885
core_clk insertion at SS (ps)  662.5               657.8
partition pins' spread (ps)    54                  22
clock buffers                  1,163               1,422
=============================  ==================  ==================

Hold is not repaired at the top (``repair_hold 0``).
