voq_port route 13: fanout limit, clock trunk and the east strip's rail ends
===========================================================================

This run takes on the three misses of record voq_port_route_12 from the
same RTL (commit cce0a17):

- ``frm_ready`` reached the beat flops through a BUFx16f with 66 loads
  whose M2 wire added 87 ps on the extracted layout. The flow's
  constraints now set a fanout limit of 24 (``set_max_fanout``), which the
  placement repair and every later repair keep.
- Clock slew at TT behind the admit stage's offsets. Each offset chain now
  ends on a BUFx4 (commit bbfa86b).
- VSS drop at a clock buffer at the west end of the rows east of bank 0,
  whose rails run 4.7 um from their first strap to a dead end.

It was started twice. Attempt A (commit 628d535, six threads) fed the rail
ends from an M5 strap pair placed 1.2 um inside those rows. Attempt B
(commit 49f7dda, eight threads) takes the pair out, keeps the first 1.5 um
of those rows free of cells instead (``flow/voq_port/place_stubs.tcl``),
and builds core_clk from the trunk of record voq_port_cts_4.

Tree and global route
---------------------

The fanout limit split the 479 nets of more than 24 loads at placement.
At global route the beat select of attempt A read -2.3 ps, through a
BUFx6f of 20 loads and a BUFx3 of 24, and in attempt B it is no longer
among the 30 worst paths. The worst path of both attempts is the admit
stage's cell data, whose decode now drives its 70 or so loads through a string of
BUFx2 that the fanout repair built (five in a row, 63 to 105 ps each, in
attempt A)::

   attempt A, route: setup at slow: worst -31.8 ps, total -0.084 ns, failing endpoints 14
   attempt B, route: setup at slow: worst -22.1 ps, total -0.128 ns, failing endpoints 20
   attempt B, route: hold at fast: worst -11.6 ps, total -0.154 ns, failing endpoints 29

========================================  ==========  ==========  ==========
Figure, at SS                             Route 12    Attempt A   Attempt B
========================================  ==========  ==========  ==========
tree stage: core_clk insertion            353.8 ps    335.4 ps    338.4 ps
tree stage: setup skew                    166.1 ps    142.5 ps    144.3 ps
tree stage: setup / hold at FF            \-          +2.7 /      +2.1 /
                                                      +13.1 ps    +12.5 ps
tree stage: clock buffers                 232         303         359
base tree, ``clock_tree`` script          \-          \-          314.8 ps
global route: setup / hold at FF          -29.3 /     -31.8 /     -22.1 /
                                          -8.5 ps     -9.0 ps     -11.6 ps
global route: edges over                  0           0           0
global route: hold buffers                \-          7.00%       7.12%
========================================  ==========  ==========  ==========

The insertion and setup skew are the stage's summary, which counts the
offsets in and estimates clock wires on M5. The base tree of attempt B is
the target script's figure on the tree stage's database, with the
platform's clock wire figure: 314.8 ps against 250 ps, and a skew of
75.8 ps. On the placement of attempt A the trunk read 268.2 ps by the same
script (record voq_port_cts_4), so the trunk's gain depends on the
placement, which the rail-end blockage changed.

Detailed route
--------------

Attempt A's final stage came down to 9 markers at pass 32 and held 11 from
pass 33 on. Its stubborn-tile passes, 2 to 3 minutes each up to pass 39,
then ran on one thread for 13 minutes at pass 43 and more than 30 minutes
at pass 53, where the run was stopped, 2 h 45 min into the stage. The
markers were not written, since the router writes them at its end, so the
strap pair is suspected but not shown to be the cause.

Attempt B's final stage came down to 12 markers near pass 40 and held 18
after it. Its stubborn-tile passes took 2 to 12 minutes up to pass 39 and
about 15 minutes each at passes 43 and 46, with six times as much CPU time,
so this stall is not the strap pair's alone. At the time of this record the
stage had not finished its 64 passes.

Not run
-------

Neither attempt has a finished detailed route, so nothing here was
extracted, repaired after routing or signed off, and the partition under
sign-off, whose GDS the top merges, is still that of record
voq_port_route_12. Attempt B's VSS drop, clock slew at TT and setup on the
extracted layout are open until its route ends.

Markers of attempt B
--------------------

Attempt B's global route was routed again in detail to 38 passes, with the
router's report written every fourth pass (``-drc_report_iter_step 4``,
eight threads, commit d4f7038, run by hand outside the stage). It came
down to 15 markers at pass 21, 14 at pass 26 and 13 at pass 38, and the
last report puts all 13 at two macro corners:

- 10 at the north-east corner of FIFO macro 1, x 24.18 to 24.50 um,
  y 70.75 to 74.31 um, shorts and spacing on M2 to M4 against the macro's
  obstruction, against VDD and between two signal nets. Two of their nets
  are tie nets of the macro's write-mask pins (``wmask_in[11]`` and
  ``[57]``), and the report of pass 32 had two more (``[13]``, ``[24]``).
- 3 at the north-east corner of bank 2 (108.30, 69.50) um, on M2 to M4,
  one of them on a write-data wire that comes over the bank from a
  BUFx12f 10 um to its west.

The macros' pins face channels without rows. Every macro pin tied to a
constant (the FIFO macros' 320 write-mask pins and 26 write-data pins of
FIFO macro 4) had a tie cell of its own from ``repair_tie_fanout``, and the
legalizer put all of them 5 to 20 um from their pins, west of the macro or
above it, the same on route 12. Their wires all turn round the macros'
corners into the pin columns. Record voq_port_route_14 shares one tie
cell among each run of up to eight adjacent pins.

The same route read -54.9 ps of setup at SS on its extraction, on the
``enq_number`` to ``stored`` register path through a fanout-limit buffer
tree (route 12's final stage: -58.4 ps), and -13.9 ps of hold at FF, before
any post-route repair.
