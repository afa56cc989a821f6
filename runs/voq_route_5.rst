voq route 5: wider grid, head state moved, repair at global route
==================================================================

This trial took the top of commit bcc4bc6 (route 4's floorplan with the
head state's and tail state's macros 6 um west, 18 um before the read
buffer's pin edge, the M8 and M9 straps at 1.7 um in pairs every 5.4 um,
and repair at global route allowed up to 400 edges of overflow) from the
floorplan to global route with ``make top-route THREADS=6``, on the same
synthesized netlist and partition views as route 4. Place took 815 s and
the tree 1,094 s.

Placement and tree
------------------

=============================  ==================  ==================
figure                         route 4             route 5
=============================  ==================  ==================
setup WNS at placement (ps)    -13.4               -18.7
setup WNS after the tree (ps)  -51.8               -49.5
hold WNS after the tree (ps)   +13.7               +11.7
hold buffers                   14,361, 8.69%       14,405, 8.73%
core_clk insertion (ps)        641.2               617.1
global-route overflow (edges)  229                 165
=============================  ==================  ==================

Global route and its repair
---------------------------

The first route left 165 edges over: 42 within 5 um of the notch's corner
and most of the rest at x 332 to 336 um and y 220 to 228 um, on M4 at the
top of the read buffer's first pin edge. Moving the head state's macro did
not clear that spot. The stage then repaired::

   overflow after global route: 165
   repair_design, whole route:             137 edges over
   repair_timing -setup:  -829.0 ps (scan_en) to -98.4 ps (mem_rsp_tag into head_state's write_a),
                          155 buffers, 622 cells resized, 25 cloned
   repair_timing -hold:   672 endpoints, 516 buffers, -27.8 ps to +10.0 ps
   whole route after legalization:         1,368 edges over
   hold on that route:    -125.2 ps

The timing repair's cells, once legalized, took the route from 137 to
1,368 edges over (M2 514, M4 766, M6 362), and the repair that followed
chased the detours. The run was stopped in its second repair, and no
detailed route was made. The stage now repairs slew and load at the top up
to 400 edges of overflow and leaves the timing repair to routes with at
most 50 (commit 9b18328).

The tree stage's database of this trial served one IR-drop run on the
wider grid (see the top's sign-off record of this session).
