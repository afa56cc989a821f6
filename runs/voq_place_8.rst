Top placement, port buffers at the pins
=======================================

Commit 8f36f5b, ``make top THREADS=4``. This run adds the fixed port
buffers, the notch clearing, the tag-table look-ahead in ``head_state``,
the copied ring marks and the registered grant. Synthesis gave 86,376 cells.
Placement stopped in legalization after 2279 s::

  cells moved out of the notch: 186
  [INFO RSZ-0094] Found 4259 endpoints with setup violations.
  final ... -439.618  -16384.9  -285577.2  3394  u_port3/scan_in[2]
  cells moved out of the notch: 289
  [INFO DPL-0034] Detailed placement failed on the following 45 instances:
  [ERROR DPL-0036] Detailed placement failed.

Cause and fix. The 45 cells are the input buffers of ``mem_rsp_meta`` and
``mem_rsp_tag``, which the new step fixed 0.5 um below their pins on the
notch's south edge. There the read buffer's macros reach to 1 um below the
notch, and the strip between has no rows, so legalization found no site
within its reach. The next commit fixes a buffer only where the spot lies on
a row, and moves a cell out of the notch to the west where no row lies below
it. Global placement again left cells in the notch, 186 of them after global
placement and 289 after repair, which the clearing step moved out.

The worst slack after repair, -440 ps, is on partition 3's scan input, a
budget that the partition's view and the top's port delay do not leave room
for in one core cycle. No functional figures were reported, because the run
stopped before its reports. Not checked: hold, routing and the early checks.
