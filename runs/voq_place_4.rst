Top placement, arbiter picks ahead
==================================

Commit 71d0600, ``make top THREADS=4``. Synthesis gave 95,837 cells in
157 s, and placement ran for 1054 s, stopping again only on the pending
check of the partitions' unconstrained reset and test pins::

  setup: worst slack max -485.65 tns max -1447424.50
  core 143453.9 um2, cells 97999 (13103 um2), macros 84814 um2, utilization 68.3%, SLVT 26.2%

Cause and fix. The write arbiter now picks its source a cycle ahead and only
confirms it at the grant, the allocation queue is four deep so that the pick
can ask for an index that stays after the pop in progress, a fill's beat 0
has its own register after the response register, and ``fab_ready`` only
selects between precomputed next beats of the output slots. The grant paths
left the list: ``frm_ready``, ``slot_successor`` and ``slot_queue`` no longer
fail, and the ``fab_data`` outputs now meet with 123 ps.

What is left is wire. The worst figure is ``mem_wr_ready`` to the enables of
the write port register, whose 576 flops this placement spread along the
spine (three buffered wire stages of 80 to 150 ps each). The worst register
paths, with ``scan_en`` and ``test_mode`` held low, are the frame beats from
the partitions' ``frm_data`` through the five-way beat multiplexer into the
frame slots (-346 ps, more than half of it wire), then the grant's queue
number into the tag table (-160 ps) and the credit-pick loop itself in
``deq_sched`` (-118 ps on ``turn_count``), which the plan closes with
clustering and scheduled clock offsets.

=====================  =================  ==================
Figure                 commit 8f470ac     commit 71d0600
=====================  =================  ==================
core_clk WNS, flow     -372 ps            -486 ps
worst register path    -271 ps            -346 ps
worst input path       -86 ps             -486 ps
``fab_data`` outputs   -138 ps            +123 ps
cells placed           93,694             97,999
place run time         1979 s             1054 s
=====================  =================  ==================

Placement varies from run to run on this floorplan (global placement
diverges and returns to a snapshot in each of these runs), so a path whose
flops are spread one time can be compact the next. Not checked: hold,
routing and the early checks.
