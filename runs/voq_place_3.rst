Top placement, arbiter grant taken in late
==========================================

Commit 8f470ac, ``make top THREADS=4``. Synthesis gave 91,139 cells, and
placement ran for 1979 s and again stopped only on the pending check of the
partitions' unconstrained reset and test pins::

  setup: worst slack max -371.64 tns max -1024427.69
  core 143453.9 um2, cells 93694 (12726 um2), macros 84814 um2, utilization 68.0%, SLVT 19.5%

Cause and fix. The free cache takes the write arbiter's pop and spill grant
a cycle late and holds the spill offer until then, so the wire back to the
cache left the grant path. The worst flow figure is a scan shift path into
the memory response register. With ``scan_en`` and ``test_mode`` held low,
core_clk WNS is -278 ps, and the worst register paths are still the
arbiter's grant: the allocation count crosses from the cache, the source pick
follows, and the grant fans out to the frame slots and ``frm_ready``
(-271 ps on ``frm_ready``, -261 ps on ``slot_successor``). Other functional
misses were the memory response data into its register (-86 ps), because
the register was pulled into the spine by the fill path, ``fab_ready`` into
the freed-tag list (-38 ps) and ``fab_data`` outputs (-138 ps).

=====================  =================  ==================
Figure                 commit 4a91ed6     commit 8f470ac
=====================  =================  ==================
core_clk WNS, flow     -345 ps            -372 ps
WNS, scan held low     -295 ps            -278 ps
worst register path    -260 ps            -271 ps
cells placed           94,802             93,694
place run time         1366 s             1979 s
=====================  =================  ==================

The next commits pick the arbiter's source a cycle ahead of its grant, give
the fill its own register after the response register and let ``fab_ready``
only select the output slots.
