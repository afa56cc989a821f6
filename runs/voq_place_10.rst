Top placement, read buffer writes from flops
============================================

Commit a1fa35c, ``make top THREADS=4``. The head state decides the read
buffer's beat writes as the response enters and hands them over from
flops. Placement passed legalization and every check of the stage in
2132 s::

  setup, functional mode: worst slack max -439.55 tns max -182776.61
  core 149282.5 um2, cells 92693 (12033 um2), macros 88543 um2, utilization 67.4%, SLVT 32.6%

Cause and fix. The read buffer's macro enables no longer fail: the worst
path into ``read_buffer`` is now ``fab_ready`` (-7 ps). The worst figure is
still partition 3's scan input, and the paths between the levels (scan
ports of partitions 2 and 3, ``core_rst_n`` into partitions 2 and 3) are
unchanged, since no placement can meet them with the partition's view and
the top's 300 ps of port delay. In the top's own units the worst paths are:

=============================================================  ========
Path, functional mode                                          Slack
=============================================================  ========
write port register to ``scan_out[22]`` (top chain end)        -137 ps
credit-pick loop into ``credit_count`` (``deq_sched``)         -122 ps
expect flag to the head macro's address (``head_state``)       -96 ps
fill request of ``free_cache`` into the arbiter's pick         -74 ps
copied ring marks to the ring flags (``free_cache``)           -34 ps
``fab_ready`` to the freed tags (``head_state``)               -14 ps
``mem_wr_ready`` to the write port register                    +35 ps
frame beats into the write port register                       +45 ps
=============================================================  ========

The free-index macro's paths into the index buffers (-138 ps) belong to
``free_cache``. The credit-pick loop read -2 ps in voq_place_7 and -122 ps
here with the same logic, so its figure follows placement, and the plan
closes it with a cluster and scheduled clock offsets.

=================================  ==================  ==================
Figure, functional mode            commit be550da      commit a1fa35c
=================================  ==================  ==================
core_clk WNS                       -440 ps             -440 ps
TNS                                -204.0 ns           -182.8 ns
read buffer macro enables          -175 ps             met
worst path of the top's own units  -175 ps             -122 ps
(register to register)
cells placed                       92,948              92,693
SLVT share                         31.0%               32.6%
=================================  ==================  ==================

Not checked: hold, routing and the early checks.
