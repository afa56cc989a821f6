voq_port route 12: the split register select
=============================================

This run built the partition from synthesis on the RTL of commit cce0a17,
whose register read selects a queue of each group of eight into four group
registers and picks the group in the next cycle, with the same values in
the same cycles as before. The tree stage now hangs a register far from its
leaf buffer on a nearer leaf, or on a leaf buffer of its own. The flow is
that of commit 314413b, and the run is ``make port-handoff`` at six threads
up to global route and eight from the post-route repair on, on a machine
shared with the top's runs.

Synthesis and tree
------------------

Synthesis gives 33,583 cells and 5,597 flops, against 33,951 cells for the
one-register select of route 11. The tree stage moved 11 registers to a
nearer leaf buffer::

   core_clk: 8 registers moved to a nearer leaf buffer
   mac_clk: 3 registers moved to a nearer leaf buffer
   core_clk: insertion 353.8 ps late at slow (earliest sink 191.9 ps early), setup skew 166.1 ps
   cells 39161 (5182 um2), clock buffers 232, hold buffers 4593 (334.8 um2, 6.46% of cell area)

Global route
------------

The first hold repair at global route stopped inside the global router's
incremental update with GRT-0183 (heap underflow) on the FIFO write-entry
net ``u_fifo.write_entry[269]``, and a route after a caught stop failed with
GRT-0171. The partition now repairs hold at this stage on placement
parasitics (``hold_repair_parasitics`` in its level settings), and each
repair is followed by a whole route as before::

   overflow after global route: 0
   overflow after repair: 0
   overflow after the second repair: 0
   setup at slow: worst -29.3 ps, total -1.470 ns, failing endpoints 160
   hold at fast: worst -8.5 ps, total -0.148 ns, failing endpoints 31

The register read is off the list of worst paths, which are now the admit
stage's cell data and the fill-count loop.

Detailed route and repair
-------------------------

The final stage's router came down to one marker in pass 36 and kept one
or two to its last pass (24,028, 7,865, 1,320, 353, 186, 104, 48, 19, 10,
5, 3 and 1 markers after passes 0, 1, 3, 5, 8, 11, 14, 20, 22, 29, 32 and
36), in 51 minutes. The
marker is a short on M4 between ``u_fifo.g_word[4].u_regfile/net5887``, a
write-data net into FIFO macro 4's ``wdata_in[5]``, and the macro's own
obstruction at (53.03, 31.54) um. The net's repair buffer stood at
(5.3, 84.4) um, 108 um from the pin, and its wire came down the macro's pin
column. The first post-route repair routed the net again from its guide
and kept the same marker through 53 passes, and was stopped.

The repair now gives a macro pin on a marker net a buffer of its own beside
the pin, and the old driver keeps the long wire. With it, the repair's
route ended with no marker::

   6_3_fill before the repair: setup -58.4 ps, total -13.688 ns, hold -14.4 ps, pins over limits 9
   6_3_fill after the repair, changed nets estimated: setup 10.6 ps, total 0.000 ns, hold 5.1 ps, pins over limits 0
   marker net u_fifo.g_word\[4\].u_regfile/net5887: ... wdata_in[5] on a buffer of its own at (54.7, 23.8)
   after the ECO route of 64 passes, extracted: setup -21.5 ps, total -0.277 ns, hold 0.1 ps, pins over limits 0, cells 40192
   router markers: 0

The worst path after the repair is the port input ``frm_ready`` into the
beat flops' enables (``u_pack/frm_data[18]``, 31 endpoints). It carries
three hold buffers of about 18 ps each ahead of the input buffer, and a
BUFx16f that drives 66 loads, of which the farthest adds 156 ps through its
wire. The register read path passes.

=======================================  ============  ============
Figure                                   Route 11      Route 12
=======================================  ============  ============
setup at SS, flow, after the repair      -62.3 ps      -21.5 ps
worst path                               register      ``frm_ready``
                                         read          to beat flops
hold at FF, flow                         5.2 ps        0.1 ps
router markers after the repair          0             0
hold buffers, share of cell area         6.30%         7.16%
cells                                    40,165        40,192
=======================================  ============  ============

Sign-off
--------

The whole run (``signoff run signoff/voq_port.toml --record``, commit
a1ff825 with the layout of this record) passes 25 checks, among them
routing, DRC, LVS, equivalence with the RTL, crossings, bench, coverage,
mutants and gate-level runs. Three stay open or fail::

   OPEN  slack   fail setup/func/SS: -0.03192 ns (at least 0), frm_ready to u_pack/frm_data[18]$_DFFE_PP_/D; 45 of 12310 endpoints miss
   OPEN  clocks  fail slew/func/TT: 108.44 ps (at most 60), u_admit/headroom[7][17]$_DFFE_PP_/CLK; 262 of 5597 pins over
   FAIL  ir      fail drop/VSS: 1.026 % (at most 1), 7.18 mV at clkbuf_4_14__f_core_clk (202.338, 55.62)
   SIGNOFF FAIL voq_port (not signed off): 25 passed; failed: ir; open: slack, clocks

Hold passes at FF (+0.09 ps). The register read, which set route 11's
worst path at -62.3 ps, no longer fails. The worst setup path is the one
the flow showed, the port input ``frm_ready`` into the beat flops.

The clock pins over 60 ps at TT are sinks of the admit stage's scheduled
offsets, whose last BUFx2 drives up to 28 registers. Route 11 had 13 pins
over, at most 88.4 ps, on a leaf that the tree stage now splits. VSS drops
1.026% at a clock buffer near the east edge, against 0.78% on route 11,
and VDD 0.86%.

Targets
-------

``make targets LEVEL=voq_port`` on this layout (commit a1ff825) gives::

   ok    fill-count loop setup slack 8.3 ps at SS with extracted parasitics
   ok    core_clk insertion 413.6 ps with offsets (at most 595)
   ok    core_clk base tree insertion 352.2 ps (at most 450)
   ok    core_clk skew 79.0 ps, offsets aside (at most 80)
   ok    mac_clk insertion 100.5 ps (at most 350)
   ok    hold buffers 5208, 379.7 um2, 7.16% of cell area (under 10%)
   FAIL  offset offset_admit_leaf9 at u_admit/headroom[10][18]$_DFFE_PP_/CLK 125.9 ps late (at most 120)
   FAIL  arrival offset_admit_leaf9 at u_admit/headroom[10][18]$_DFFE_PP_/CLK 613.3 ps late at SS (at most 595)

The fill-count loop passes on an extracted layout for the first time
(-27.0 ps on route 11). The offsets script fails on 172 sink lines of seven
chains, each offset 124 to 126 ps against 120 ps and each arrival up to
613.6 ps with the top's 200 ps. The base tree of 352.2 ps is judged here
against the whole 450 ps; the script of commit e21d740 holds the partition
to its 250 ps share, which it misses.

Open
----

- Setup on ``frm_ready`` into the beat flops (-31.9 ps at sign-off).
- Clock slew at TT behind the admit stage's offsets (108.4 ps, 262 pins).
  The chains' last cell must drive fewer registers or be stronger.
- VSS drop of 1.026% near the east edge's clock buffers.
- The offsets' size and arrival, and the base tree against 250 ps.
