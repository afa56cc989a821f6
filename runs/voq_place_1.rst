Top placement, starting RTL
===========================

Commit 95275c8, ``make top THREADS=4``. The top synthesized to 92,934 cells
in 103 s, and placement stopped in legalization after 1197 s.

Global placement diverged late and went back to an earlier snapshot, which
left one flop of ``head_state`` where legalization within its 100 um limit
found no site::

  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  u_dequeue/u_head_state/fill_rsp_data\[34\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

No placed timing exists for this commit. Timing of its synthesized netlist at
SS, with the flow constraints and the partitions as black boxes, gave the
figures below. The worst path ran from a buffer's ring number in
``free_cache`` through the allocation pick, the buffer move pick and the
ring pointer into the write data of the 2048x39 macro, so the whole spill and
fill decision was taken in one cycle.

=====================  ==================================================
Figure                 Value
=====================  ==================================================
core_clk WNS           -1012 ps (synthesized netlist)
core_clk TNS           -444,531 ps (all groups)
worst endpoint         ``u_free_cache/u_rings/u_macro/wd_in[38]``
cells                  92,934
=====================  ==================================================

The fix is in the RTL of ``free_cache`` and is recorded with the next
placement. The divergence itself belongs to the placement settings and was
not changed.
