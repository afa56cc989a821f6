voq route 12: the register stage beside each partition
=======================================================

This run builds the top on the RTL with the register stage beside each
partition (``u_port_stage0`` to ``u_port_stage3``, commit 26977fd), the
registered register read of the partition and the reset of the free cache's
ring-macro write register, with the flow of route 11 (commit cd57f84) and
the partition's route 5 views. It is ``make -o port-handoff top-eco
THREADS=5`` at commit 43afad9, whose top scripts equal those of route 11.

Synthesis gives 69,778 cells and 11,812 flops, from 68,836 and 11,504 on
route 10. The four stages keep 77 flops each, since each loads its fields
only with its own partition's request.

Placement and tree
------------------

The placement reads -3.6 ps in the functional mode, from -11.3 ps on
route 10. The tree stage puts the partitions' clock pins at 184.7 to
201.0 ps and the ring macro 100 ps before the registers' mean::

   top registers 11710, mean late arrival at SS 379.1 ps, view insertion 346.0 ps
   u_port0/core_clk on its own trunk, 3 repeaters, 0 delay buffers, late arrival 201.0 ps
   u_enqueue/u_free_cache/u_rings/u_macro/clk on clknet_1_1_0_core_clk, 17.9 um from its driver, 4 delay buffers, late arrival 288.6 ps, early offset u_enqueue/u_free_cache/u_rings/offset_early_ring of 100 ps from the mean
   setup at slow: worst -1.5 ps, total -0.002 ns, failing endpoints 2
   hold at fast: worst 13.7 ps

Global route
------------

The global route leaves no edge over, and the stage's repair ends at
-25.8 ps on 23 endpoints with hold at FF met::

   setup at slow: worst -25.8 ps, total -0.143 ns, failing endpoints 23
   hold at fast: worst 10.0 ps, total 0.000 ns, failing endpoints 0
   core_clk: insertion 594.2 ps late at slow (earliest sink 379.0 ps early), setup skew 228.8 ps
   cells 87827 (12021 um2), clock buffers 682, hold buffers 9528 (972.2 um2, 8.09% of cell area)

The worst path is the same class as route 11's worst after its repair,
inside the free cache from ``g_buffer[1].u_buffer/count[1]`` into
``alloc_stage_index[0][14]``, and it is set by the tree, not the logic.
The launch comes 67.2 ps after the capture::

   561.0  561.0   clock network delay (propagated)
   493.8 1382.7   clock network delay (propagated)
   -25.8   slack (VIOLATED)

The index buffers and the allocation stage stand on two halves of the
top's tree, so the next change is to hang them on one branch.

===================================  ==============  ==============
figure                               route 11        route 12
===================================  ==============  ==============
RTL                                  212798f         26977fd, de14f41
setup WNS at placement (ps)          -11.3           -3.6
setup WNS after the tree (ps)        -1.2            -1.5
hold WNS at FF after the tree (ps)   +13.9           +13.7
global-route overflow                0               0
setup WNS at global route (ps)       -20.6           -25.8
setup TNS at global route (ns)       -0.08           -0.14
hold WNS at FF, global route (ps)    +1.7            +10.0
hold buffers at global route         8.06%           8.09%
===================================  ==============  ==============

Not run
-------

The detailed route was ended twice by the machine's out-of-memory killer,
in its first pass at five threads and in its second at four (14.8 GB each
time), while the partition's routes and both levels' sign-off runs shared
the machine. This layout therefore has no extracted timing, post-route
repair, sign-off run or flat timing yet. Its global-route database stands,
so the next run starts from the final stage.
