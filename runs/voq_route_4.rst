voq route 4: density limits at the notch's corner
=================================================

This trial placed the top with partial placement blockages of 30% around
the notch's corner and in the gap between the head state's macro and the
read buffer's first column, on the routed partition's hand-off views (route
5 of the partition), and took it to global route with ``make top-route
THREADS=6``. The blockages are dropped after global placement, as the
partition's are. Place took 970 s, the tree 1,094 s and the global route 349
s.

Global route
------------

The corner now routes. Of the 229 edges left over (404 in the layer
table), 21 lie within 5 um of the corner, against 304 of 379 in trial
voq_cts_4. Another 200 lie in one spot, x 332 to 337 um and y 216 to 240
um, where the read data from the notch's south edge turns into the pins of
the read buffer's first column, 12 um east of the head state's macro::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1452220        389742           26.84%             2 /  0 / 56
   M3             1721687        723594           42.03%             0 /  3 / 17
   M4             1358363        288682           21.25%             4 /  0 / 221
   M5             1435736        406847           28.34%             0 /  3 / 13
   M6              913681        137374           15.04%             6 /  0 / 90
   M7              924517        112546           12.17%             0 /  2 /  6

The overflow is above the stage's limit of 50 edges, so the stage did not
repair, and setup from other starts than ``scan_en`` read -296.2 ps at
global route (``mem_rsp_tag[0]`` into ``head_state``), against -51.8 ps
after the tree.

=============================  ==================  ==================
figure                         trial voq_cts_4     route 4
=============================  ==================  ==================
setup WNS at placement (ps)    -17.7               -13.4
setup WNS after the tree (ps)  -21.0               -51.8
hold WNS after the tree (ps)   +9.7                +13.7
hold buffers                   14,310, 8.75%       14,361, 8.69%
global-route overflow (edges)  379                 229
edges within 5 um of corner    304                 21
own setup at global route      -137.5              -296.2
hold WNS at global route (ps)  -3.6                +2.7
=============================  ==================  ==================

Next
----

The head state's macro moves 6 um west, with the tail state's macro, so
that 18 um lie in front of the read buffer's pin edge, and the stage
repairs while the overflow stays in such a spot (route 5). No detailed
route was run on this trial.
