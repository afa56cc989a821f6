voq place 14: the notch's corner cleared
========================================

Global routes 1 and 2 overflowed at the notch's corner (records
voq_route_1 and voq_route_2). This run moves what stood there, at commit
1a4b53d, and places the top with ``make top-place THREADS=5`` (1,503 s).

Floorplan
---------

- The free cache's macro (20.3 by 166.6 um) leaves the spine for the
  south edge, 6 um east of the spine, pins to the west. The spine is now
  40 um wide along its whole height, so the frame buses of ports 0 and 1
  reach the corner with the full width.
- The tail state's macro stands on the free cache, 6 um above it. The
  corner's southeast side is left to the write arbiter's logic.
- The head state's and read buffer's macros start 20 um under the notch's
  south edge, which leaves a band of rows for the read port's registers
  and wires. The fabric pins move down with the read buffer.
- Each pin on the notch's edges now lies wholly outside the obstruction,
  with one end on the edge. Before, each pin straddled the edge.
- The resets and test pins stay on the south edge under the spine, and the
  AXI4-Lite pins move east of the free cache.
- The last row under the notch's south edge is cut at the notch's west
  edge. Its VSS rail would run along the edge, where no strap reaches it
  (PSM-0069 on 5 taps).

A second trial (A, not kept) left the tail state under the band at the
corner with a 15 um band. It placed at -39.5 ps (TNS -4.20 ns) and routed
globally with 920 of overflow, against 716 for this floorplan.

Placement
---------

::

   setup, functional mode: worst slack max -17.70 tns max -1551.82
   core 149282.5 um2, cells 74084 (10462 um2), macros 88543 um2, utilization 66.5%, SLVT 26.0%

The worst paths now run from the free cache's read data into its index
buffers (``rd_out[3]`` to ``g_buffer[1].u_buffer``, -17.7 ps). The macro
now stands about 120 um from the buffers at the corner, where it stood
beside them before. The credit-pick loop and the partitions' ports meet
timing. ``runs/voq_place.png`` shows this placement.

=============================  ==================  ==================
figure                         place 13            place 14
=============================  ==================  ==================
setup WNS at SS (ps)           +6.7                -17.7
setup TNS at SS (ns)           0                   -1.55
cells                          74,326              74,084
SLVT share                     26.0%               26.0%
utilization                    66.5%               66.5%
=============================  ==================  ==================
