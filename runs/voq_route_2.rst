voq route 2: the top's second global route
==========================================

The tree of record voq_cts_2 was routed globally by the stage command of
``make top-route THREADS=5`` at commit 4ff6ca7 (787 s). The router left
overflow after its extra rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1519671        396212           26.07%            15 /  0 / 8806
   M3             1799976        768706           42.71%             0 / 24 / 11080
   M4             1414549        286407           20.25%            12 /  1 / 5650
   M5             1496214        418584           27.98%             1 / 12 / 6200
   M6              945420        142149           15.04%             7 /  0 / 3223
   M7              957603        143508           14.99%             0 /  9 / 1912
   Total          8133433       2155566           26.50%            35 / 46 / 36871

That is 27% less than global route 1 (50,674), from the smaller tree and
placement. ``make congestion`` drew ``runs/voq_congestion.png`` from this
route. It counts 13,695 gcells over capacity around the corner, and 99.5%
of the overflow lies within 80 um of the notch's corner at (271.89,
246.78) um.

Cause
-----

Three features of the floorplan meet at the corner:

- The free cache's macro (20.3 by 166.6 um) stands in the east half of the
  spine from y = 80 um up to the corner, so the frame buses of ports 0 and
  1 (pins at y = 40 to 89 um and 132 to 182 um) pass the corner in 20 um.
- The tail, head and read-buffer macros start 1 um under the notch's
  south edge, so the read port's wires come down from their pins onto
  macros.
- Each pin on the notch's edges straddles the notch's obstruction, so its
  gcell has no free track.

Timing at global route
----------------------

Setup read -677.8 ps at SS (675 failing endpoints) and hold -120.8 ps at FF
(2,072 endpoints), with ``core_clk`` insertion at 816.6 ps. The worst setup
path starts at ``scan_en`` and runs through 20 buffers across the die into
``u_port3``. The flow's constraints bound that port by 4 ns, so the path is
not one of the top's own. The repair at global route was skipped because of
the overflow, and no detailed route was started.
