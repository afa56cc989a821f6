voq route 6: the top of the committed flow, routed and signed off
==================================================================

This run built the top from synthesis to GDS at commits e7a8e83 to ace9ff3
(``make top-route THREADS=6``, then ``make top-final THREADS=8``), on the
hand-off views and GDS of the partition's route 5. It is the first routed
top with the synthesis that keeps the RTL's register names, the scan-port
gates, the repeated core_clk trunks, hold repair after the tree, the
density limits at the notch's corner, the wider M8 and M9 grid and the
moved head state.

Stages
------

=============================  ==================  ==================
figure                         route 5 (trial)     route 6
=============================  ==================  ==================
cells at synthesis             68,585              68,374
setup WNS at placement (ps)    -18.7               -51.7
setup TNS at placement (ns)    -4.92               -15.98
setup WNS after the tree (ps)  -49.5               -69.8
hold WNS after the tree (ps)   +11.7               +8.9
hold buffers                   14,405, 8.73%       14,404, 8.74%
core_clk insertion (ps)        617.1               644.1
global-route overflow (edges)  165                 415
=============================  ==================  ==================

The synthesis that keeps the register names maps the read buffer's slot
array to flops with their own select logic, and ``fetch_last`` now leads
placement's worst paths into ``slot[0]`` (-51.7 ps) where the free cache's
read data led before. Global route left 415 edges over, 297 of them at the
top of the read buffer's first pin edge (x 332 to 337 um, y 216 to 240 um)
and none within 5 um of the notch's corner. The stage ran repair_design
(388 edges over after its route) and no timing repair::

   setup at slow: worst -524.1 ps, failing endpoints 3407 (2 led by scan_en), worst from other starts -335.9 ps
   hold at fast: worst -91.3 ps, total -8.239 ns, failing endpoints 223

The worst setup path runs from ``u_read_buffer/fetch_last`` into the slot
registers, and the worst hold paths from ``head_state``'s write data into
the read buffer's macro ``g_pair[1].g_half[1]``.

Detailed route
--------------

The router's eight passes read::

   pass        0       1       2       3       4      5      6      7      8
   violations  60,130  22,238  20,662  10,079  8,807  8,272  7,772  7,511  7,280

The route took 70 minutes at eight threads. Of the 7,280 markers, 7,271
lie in one 40 by 30 um window, x 320 to 360 um and y 220 to 250 um: the
band under the notch's south edge above the read buffer's first column,
where the response registers (``fill_rsp_data``, the head state's write
data) stand under the read port's pins and fan out to the read buffer, the
free cache and the head state. One marker is left within 20 um of the
notch's corner, against 1,514 in route 3. The final stage's report on the
extracted layout::

   setup at slow: worst -627.4 ps, total -132.557 ns, failing endpoints 3941 (2 led by scan_en), worst from other starts -332.9 ps
   hold at fast: worst -91.8 ps, total -8.303 ns, failing endpoints 474 (0 led by scan_en), worst from other starts -91.8 ps

Sign-off
--------

``signoff run signoff/voq.toml --record -j 8`` on this layout at commit
ed7200f took 37 minutes. It passes lock, design, bench, coverage, mutants,
gate-level runs, structure, placement, grid, crossings, parasitics,
corners, power, constraints, exceptions and the SDC check. Against route
3:

=============================  ==================  ==================
figure                         route 3             route 6
=============================  ==================  ==================
setup WNS at SS (ps)           -133.6              -332.9
setup failing endpoints        3,119               4,303
hold WNS at SS / FF (ps)       -102.0 / -64.1      -27.1 / -91.8
hold failing endpoints at FF   1,880               271
slew pins over at SS           2,149               864
router markers                 1,632               7,280
DRC rule groups failing        13                  15
LVS shorts                     21                  135
unlisted crossings             641                 0
IR drop, top's cells           6.91% / 6.17%       0.76% / 0.89%
=============================  ==================  ==================

The IR figures of route 3 left the partitions' power out, which this
version of the check adds. It now reads 2.13% on VDD and 2.64% on VSS at
the partitions' feed nodes, one node on one M6 pin strap for each
partition (``ir/VDD.current.csv`` shows u_port0's node fed by two strap
segments only), so the top's own cells are judged by ``ir_split`` on the
same node voltages. The port-skew item fails at 60.9 ps against 44.4 ps
on head_state's write data registers, and 45 ports meet the scan ports'
test_mode gates with no buffer.

Equivalence and the RTL match failed in the recorded run on the
partitions' scan inputs, which the layout's test_mode gates drive low in
the functional mode while the RTL passes the top's scan inputs through.
With the scan inputs held at 0 beside ``scan_en`` and ``test_mode`` under
``[[inserted]]``, a run of ``--only equiv,rtl`` on the same layout passes
both (6 of 6 and 7 of 7 items; the RTL match in 316 s).

Project scripts
---------------

- ``make scan-check LEVEL=voq``: all 24 chains shift through the
  test_mode gates, 33,056 flops with the partitions', and the bad case
  fails on the two broken chains.
- ``make flat-timing``: setup -332.9 ps at SS, hold -91.8 ps at FF (376
  core_clk endpoints), hold inside each partition 3.1 ps flat and alone, 9
  unconstrained shift endpoints on reset indications.
- ``make targets LEVEL=voq``: census, offsets, loops, channels and
  ir_split pass; flat core_clk insertion 781.9 ps at the read buffer's
  macro pins and skew 288.1 ps fail.

Post-route repair
-----------------

``make top-eco THREADS=5`` on this layout read the extraction (setup -627.4
ps with ``scan_en`` free, hold -91.8 ps, 864 pins over limits) and stopped
in its repair_design after 223 s::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_enqueue/u_free_cache/u_spill_data/_1889_/Y' and net 'u_enqueue/u_free_cache/u_spill_data/_0682_' at grid (259635, 190095)

This is the error that stopped the partition's second repair round, on a
net that the global route leaves short of a pin.

Next
----

- Give the band above the read buffer's first column room or a density
  limit, as the corner had, so that the global route comes under 50 edges
  and the timing repair runs.
- Put a port buffer between each scan pin and its gate.
- Mend the post-route repair's RSZ-0074 on nets whose global route falls
  short of a pin.
