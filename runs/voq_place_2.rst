Top placement, free cache pipelined
===================================

Commit 4a91ed6, ``make top THREADS=4``. Synthesis gave 91,493 cells, and
placement ran for 1366 s. This time the design legalized (no placement
failure, largest displacement 140 um). The stage then stopped on the check
of unconstrained endpoints, which the pending list already carries for the
partitions' reset and test pins::

  setup: worst slack max -345.37 tns max -838752.50
  core 143453.9 um2, cells 94802 (12683 um2), macros 84814 um2, utilization 68.0%, SLVT 23.0%
  Error: place.tcl, 31 unconstrained endpoints:

Cause and fix. The free cache now plans each allocation a cycle ahead, keeps
its ring and buffer flags in flops, and decides each macro access a cycle
before the macro takes it from registered address and index. A fill goes
ahead of a grant, the tag table is written in the cycle after the grant, and
the overflow guard is registered with its limit lowered to 250. Every cycle
that moved is given in *Queue protocol*.

The flow constraints leave ``scan_en`` free, so the worst figures above are
shift paths: ``scan_en`` to the SE pins of the read buffer's order list
(-332 ps) and to the partitions' ``scan_en`` pins (-345 ps). With
``scan_en`` and ``test_mode`` held low on the same database, core_clk WNS is
-295 ps. The worst register paths now start at the free cache's allocation
queue count, cross to ``write_arbiter``, go through its source pick and come
back to the spill registers of the free cache (-260 ps on
``u_free_cache/spill_own``), about 350 ps of it wire between the two units.

=====================  =================  ==================
Figure                 commit 95275c8     commit 4a91ed6
=====================  =================  ==================
stage reached          legalization       placed
core_clk WNS, flow     none placed        -345 ps
WNS, scan held low     none placed        -295 ps
worst register path    -1012 ps (synth)   -260 ps
cells                  92,934 (synth)     94,802 placed
place run time         1197 s             1366 s
=====================  =================  ==================

Not checked: hold, routing and the early checks were not run on this
database.
