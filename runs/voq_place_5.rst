Top placement, branch head
==========================

Commit f605090, ``make top THREADS=4``. Synthesis gave 96,046 cells in
115 s, and placement ran for 1428 s, stopping only on the pending check of
the partitions' unconstrained reset and test pins::

  setup: worst slack max -544.43 tns max -1314882.00
  core 143453.9 um2, cells 99209 (13319 um2), macros 84814 um2, utilization 68.4%, SLVT 25.9%

Against the previous placement this commit also picks the spill buffer
one-hot and forms the free tag count with and without a take. The worst flow
figure is ``scan_en`` to the SE pins of the memory response register
(-544 ps), a shift path. With ``scan_en`` and ``test_mode`` held low the
worst path is ``mem_wr_ready`` into the write port register (-482 ps), and
the register paths that still fail are listed below.

============================================  ========  ==========
Register path, ``scan_en`` and test held low  Slack     Endpoints
============================================  ========  ==========
``frm_data`` beat multiplexer to the frame    -341 ps   1,791
slots (``write_arbiter``)
frame slot to the write port register         -141 ps   8
fill register to the index buffers            -91 ps    1,803
grant to ``slot_queue`` and ``slot_cells``    -84 ps    18
grant to the free tag count (``head_state``)  -74 ps    6
credit-pick loop into ``inflight``            -33 ps    63
============================================  ========  ==========

==========================  ==================  ==================
Figure                      commit 71d0600      commit f605090
==========================  ==================  ==================
core_clk WNS, flow          -486 ps             -544 ps
WNS, scan held low          -486 ps             -482 ps
worst register path         -346 ps             -341 ps
cells placed                97,999              99,209
place run time              1054 s              1428 s
==========================  ==================  ==================

The target of about -44 ps is not reached. The free cache's own decision
paths, at -1012 ps in the synthesized netlist of the starting RTL, no longer
appear among the failing paths. What fails now is mostly wire: the 512-bit frame beats cross up to
about 250 um from the partitions through a five-way multiplexer, the write
port register and the fill register drive 512 or more flops spread along the
spine, and ``mem_wr_ready`` and ``fab_ready`` fan out to whole beats. Not
checked: hold, routing and the early checks.
