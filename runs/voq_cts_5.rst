voq clock tree 5: faster trunks and an early ring macro
=====================================================

This trial built the top's trees again on route 10's placement (commit
212798f) with the trunk and offset changes of commit 5a00f00, without the
195 ps ceiling that the same commit adds for the padded trunks
(``make -o port-handoff -o top-place top-cts THREADS=6``, 833 s). The stage
wrote its database and reports, then stopped on a line of ``flow/cts.tcl``
that was edited while it ran, so it left no stamp. Its figures are the
tree stage's estimates from placement.

Trunks
------

On route 10's extracted layout the trunk to port 0 took 235.3 ps, of which
9.8 ps on the port's net, 159.2 ps in its four LVT BUFx24 cells and 66.3 ps
on three 87 um wires. The plan's *Clocks* section allows 200 ps from the
clock pin to a partition's pin. The trunks are now built of SLVT BUFx16f
cells, which at the trunk's loads of 20 to 40 fF are about 20% faster::

   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 201.5 ps
   u_port1/core_clk on its own trunk, 2 repeaters, 2 delay buffers, late arrival 204.1 ps
   u_port2/core_clk on its own trunk, 1 repeaters, 4 delay buffers, late arrival 194.5 ps
   u_port3/core_clk on its own trunk, 2 repeaters, 3 delay buffers, late arrival 205.4 ps
   core_clk registers at the top at 541.2 ps after 6 delay buffers, partitions' registers at 542.4 ps
   cfg_clk registers at 541.1 ps after 18 delay buffers, core_clk partners at 544.4 ps

Ports 1 and 3 went past port 0 because the delay buffers were rounded to
the nearest count. The padding now never takes a trunk past 195 ps, and
port 0's trunk, which needs no padding, reads 201.5 ps here against
249.8 ps on route 10's tree stage. Route 10's extraction read that trunk
14.5 ps below its tree-stage estimate.

Ring macro
----------

The free cache's ring macro is hung 100 ps before the registers' mean, on
its own driver ``offset_early_ring``::

   u_enqueue/u_free_cache/u_rings/u_macro/clk on clknet_1_1_0_core_clk, 18.6 um from its driver, 3 delay buffers, late arrival 274.7 ps, early offset u_enqueue/u_free_cache/u_rings/offset_early_ring of 100 ps from the mean

The mean was 380.4 ps at that point, so the macro runs 105.7 ps early. On
route 10's extraction its read path into the index buffers read -78.0 ps,
its write data +135.7 ps at least, and its input hold at FF +16.2 ps, which
an earlier macro clock only widens.

==================================  ==================  ==================
figure, tree stage                  route 10            trial 5
==================================  ==================  ==================
partition pins, late (ps)           249.0 to 251.4      194.5 to 205.4
top registers, late mean (ps)       596.7               541.2
cfg_clk registers, late mean (ps)   596.8               541.1
core_clk insertion (ps)             621.7               564.0
core_clk setup skew (ps)            219.5               202.0
setup WNS before repair (ps)        -526.4              -469.1
setup WNS at SS (ps)                -33.6               -1.2
setup TNS at SS (ns)                -3.97               0.00
hold WNS at FF (ps)                 +9.5                +9.5
hold buffers (census)               13,652, 8.44%       13,389, 8.30%
==================================  ==================  ==================

The tree-stage report's insertion counts the top's own sinks. The head
state, tail state and read buffer macros need no offset: on route 10's
extraction their read paths had 102.7 ps of setup or more and their
address and data paths 55.7 ps or more.
