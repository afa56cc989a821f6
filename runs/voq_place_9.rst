Top placement, first whole run with the new steps
=================================================

Commit be550da, ``make top THREADS=4``. Synthesis gave 86,376 cells.
Placement fixed 2,348 port buffers and 1,138 port registers at their pins,
repaired setup without threshold swaps, moved 499 cells out of the notch
after global placement and 253 after repair, and passed legalization and
every check of the stage in 2341 s::

  setup, functional mode: worst slack max -439.55 tns max -203998.70
  core 149282.5 um2, cells 92948 (12065 um2), macros 88543 um2, utilization 67.4%, SLVT 31.0%

Cause and fix. The worst paths are now those between the levels: the scan
ports of partitions 2 and 3 and the raw resets, whose pins stand on the
south edge. Partition 3's view asks for its scan inputs and ``core_rst_n``
well inside the cycle, and its scan outputs leave it 362 ps after the clock,
so with the top's 300 ps of port delay these paths cannot meet at 888.9 ps
whatever the placement. In the top's own units the worst paths are:

=============================================================  ========
Path, functional mode                                          Slack
=============================================================  ========
fill flag of the response to a read buffer macro's enable      -175 ps
write port register to ``scan_out[22]`` (top chain end)        -137 ps
free-index macro to the index buffers (``free_cache``)         -136 ps
``mem_rsp_tag`` to the tag table look-ahead (``head_state``)   -92 ps
credit pick to the granted queue register (``deq_sched``)      -82 ps
copied ring marks to the ring flags (``free_cache``)           -69 ps
spill buffer select into the hold register                     -46 ps
``fab_ready`` to the fabric output slots                       -10 ps
``mem_wr_ready`` to the write port register                    +16 ps
frame beats into the write port register                       +51 ps
=============================================================  ========

The read buffer's enable path runs from the response register's flags
through the write decision to the macros of the far pair, 290 ps of it in
buffered wire at the east end, so the next commit decides the writes as the
response enters and hands them over from flops. The look-ahead of the tag
table moved part of that path onto the read port's input, which now fails
by 92 ps, because its input buffers cannot stand at their pins between the
notch and the macros.

=================================  ==================  ==================
Figure, functional mode            commit b744f4e      commit be550da
=================================  ==================  ==================
core_clk WNS                       -465 ps             -440 ps
TNS                                -114.2 ns           -204.0 ns
worst path of the top's own units  -197 ps             -175 ps
(register to register)
cells placed                       91,976              92,948
SLVT share                         30.1%               31.0%
=================================  ==================  ==================

Most of the TNS is the free-index macro's read data into the index buffers.
The SLVT share stays above the limit of 28% without any swap in repair,
because synthesis already gives 33.4%. Not checked: hold, routing and the
early checks.
