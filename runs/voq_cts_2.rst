voq clock tree 2: the register tree delayed to the partitions
=============================================================

The top was placed at commit 1018c27 (the settings of record voq_place_13,
1,292 s at five threads), and its trees were built by the stage command of
``make top-cts THREADS=5`` at commit 4ff6ca7 (871 s). The tree stage now
reads the routed partition's views (``BLOCK_VIEWS=handoff``, the layout of
record voq_port_route_5), whose ``core_clk`` pin carries the partition's own
insertion of 346 ps at SS.

Tree
----

The partitions' pins stay on the root net, each behind a BUFx24 at the
pin, and the top's register tree is delayed at its root until the top's
registers reach the partitions' registers. From
``reports/6_cts_partition_clocks.txt``::

   top registers 11415, mean late arrival at SS 369.0 ps, view insertion 346.0 ps, target 23.0 ps
   u_port0/core_clk ... late arrival 241.5 ps
   u_port1/core_clk ... late arrival 229.7 ps
   u_port2/core_clk ... late arrival 187.8 ps
   u_port3/core_clk ... late arrival 228.7 ps
   core_clk registers at the top at 617.9 ps after 6 delay buffers, partitions' registers at 612.4 ps
   cfg_clk registers at 639.5 ps after 22 delay buffers, core_clk partners at 631.1 ps

The partitions' pins come 188 to 242 ps after the clock pin, because the
root net runs about 270 um from the pin at the notch's corner to port 0's
pin with no repeater. Their registers then stand at about 612 ps, and the
top's registers are delayed to 618 ps to meet them. That misses the
specification's 595 ps insertion and its 450 ps base tree.

Timing after the tree
---------------------

=============================  ===================  ===================
figure                         clock tree 1         clock tree 2
=============================  ===================  ===================
setup WNS at SS (ps)           -317.2               -21.1
setup TNS at SS (ns)           -3.82                -0.10
failing setup endpoints        126                  14
hold WNS at FF (ps)            -190.4               -61.3
hold TNS at FF (ns)            not read             -27.2
failing hold endpoints         2,155                1,630
core_clk insertion at SS (ps)  not read             662.5
clock buffers                  1,102                1,163
=============================  ===================  ===================

The worst setup path is ``mem_rsp_tag[0]`` into ``head_state``. The worst
hold paths run from ``u_router``'s read-data registers (``core_clk``) into
the ``cfg_clk`` registers, whose chain of 22 BUFx2 cells reads later at FF
than at SS. Hold was not repaired (``repair_hold 0`` at the top).

Next step
---------

The partitions' pins need a trunk of their own with repeaters, so that
they arrive within about 100 ps of the clock pin and the base tree fits in
450 ps.
