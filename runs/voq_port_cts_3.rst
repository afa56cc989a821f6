voq_port clock tree 3: the partition's tree against its split budget
=====================================================================

The plan now gives the partition's own ``core_clk`` tree at most 250 ps
from its clock pin to its registers and SRAM pins, late at SS with
derates, offsets aside. The tree of the current placement (the flow at
commit 1d6c743) took 362.5 ps. This record traces where that depth comes
from, gives the changes made in ``flow/voq_port/cts.tcl`` and the trials
that were dropped, and says what still holds the tree above 250 ps.

Every tree is built by ``make port-cts THREADS=3`` on the same placed
database, so only the tree stage differs, and two of them (T2 and T4
below) were also taken through ``make port-route THREADS=3``. Figures come from three readings of each
stage's database, all at SS with the constraints' derates and placement
parasitics:

- the stage's own summary (``6_cts_summary.txt``), which estimates clock
  wires on M5 as the tree builder does, and counts the offsets in;
- the ``clock_tree`` target script, run alone with ``DATABASE`` set to the
  stage's database, which uses the platform's clock wire figure and gives
  the base tree apart from the offsets;
- a session of the flow's own loading that walks the tree from the pin to
  a sink, with the platform's wire figure unless said otherwise.

Where the depth comes from
--------------------------

The latest sink of the old tree was bank 0's clock pin. Its path, with the
platform's wire figure (cell delay from input to output, wire delay from
output to the next input)::

   stage                               place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                        (215.5, 21.8)     --      56.9       1     106.3      --
   clkbuf_0 (root)                     (111.3, 20.4)    55.1      9.0       2     106.7    132.3
   clkbuf_1_1_0                        (153.6, 20.4)    37.0     18.0       4      63.0     40.9
   clkbuf_3_7_0                        (163.2, 71.7)    39.3     28.9       4      71.3     58.6
   clkbuf_5_28_0                       (198.3, 71.7)    54.2     10.5      12      61.3     90.7
   bank 0's own buffer                 (194.1, 74.4)    47.3      6.4       1       6.8     56.8
   arrival at u_pack/g_bank[0] clk                                                         362.5

Over the whole tree, level by level:

=====  ==========================  =============  ==============  ==============  =============
level  buffers (old)               cell ps (old)  wire ps (old)   cell ps (new)   buffers (new)
=====  ==========================  =============  ==============  ==============  =============
root   1                           55.1           17.1            42.8            1
1      2                           39.3           13.4            32.0            2
2      8                           34.1           16.2            27.5            8
3      32, fanout 13.8             45.0           11.9            33.3            16, fanout 11.7
leaf   409, 10 to 15 sinks         38.0           0.7             35.5            172, up to 30 sinks
=====  ==========================  =============  ==============  ==============  =============

Cell delay is the mean of the level, and wire delay the mean over its
buffers of the wire to the farthest load. Every register is five buffers
from the pin (six behind a delay buffer), as the tool reports::

   [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.
   [INFO CTS-0019]  Total number of sinks after clustering: 409.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.

The causes, in order of their share:

- The wire from the pin to the root. The tree builder puts its root at
  the middle of the sinks, about 100 um west of the pin, and the port's
  driver (the constraints' BUFx4) drives that wire unbuffered: 55 to
  57 ps of wire and a root input slew of 128 to 132 ps, which costs the
  root about 15 ps over the other levels. It is a third of the tree.
- Five LVT BUFx12 stages at 34 to 55 ps each.
- The H-tree's path to the east strip. The beat flops of ``frm_data``
  stand 20 to 50 um from the pin, but their clock runs to the root, back
  east, and up past bank 0's edge, about 270 um of wire.
- Bank 0's own buffer hangs beside the leaves of ``clkbuf_5_28_0``, which
  is fed over 71 um from a branch buffer on the bank's north edge. Its
  input slew of 91 ps gives it 54 ps, against 45 ps for the mean of its
  level.

Other suspects showed no share. The partition has no clock gates: its
netlist holds no ICG cell, and the flow bars them, so no gate stands in
the tree. No Liberty limit binds (BUFx12's maximum load is 369 fF, and no
fanout limit is set). A leaf of 30 sinks stays well under that. The
delay buffers in front of early leaves (99 of them on the old tree) raise
the early sinks and never the latest.

The wire estimate
-----------------

The stage estimates clock wires with M5's resistance, which is well under
what the routed tree shows. The three readings compare as follows on
both trees:

============================  ==============  ======================  ==============  ======================
reading                       old tree, base  old tree, with offsets  new tree, base  new tree, with offsets
============================  ==============  ======================  ==============  ======================
stage estimate, M5 wires      309.2 ps        392.6 ps                257.2 ps        336.7 ps
platform's clock wire figure  362.5 ps        429.8 ps                299.9 ps        365.4 ps
global route                  394.4 ps        435.3 ps                318.5 ps        406.9 ps
============================  ==============  ======================  ==============  ======================

The figures are the latest late arrival, the new tree's with the first
offset limit (see the changes). The global-route column with
offsets is the route stage's own summary (``make port-route THREADS=3``),
and the base figure a session that routes the stage's database again and
estimates parasitics from the global route. The extracted layout of run
record *voq_port route 5* read 398.4 ps on a tree that read 378 ps with
the platform's figure (run record *voq_port clock tree 2*). The stage's
M5 estimate reads 33 to 53 ps under the platform's figure, and the tree
builder sizes its segments with it, so its long wires come out slower
than it plans. The platform's figure is closer to the route, and the
targets below are judged on it, but it still reads 6 to 42 ps low.

Changes
-------

- ``flow/cts.tcl`` takes the tree's buffer, for the root, the tree, the
  macro pins' own buffers and the delay buffers, from a ``clock_buffer``
  setting that a level's hook may give. Its default is
  ``BUFx12_ASAP7_75t_L``, today's cell, so the top is unchanged.
- The partition's hook sets ``BUFx12_ASAP7_75t_SL``. Each stage is 6 to
  12 ps faster, and the base tree falls from 362.5 to 302.3 ps.
- The hook clusters up to 30 sinks within 40 um under each leaf. The
  leaves fall from about 400 to 172 at the same depth, which takes the
  third level from 32 buffers to 16 and the whole tree from 478 buffers to
  226, and the base tree to 299.9 ps::

   [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 40.
   [INFO CTS-0019]  Total number of sinks after clustering: 172.

  Leaves of 60 um (T2 below) read 4 ps better with placement parasitics,
  but at global route one leaf's net of 66 um took 61 ps of wire and put
  two registers at 375.3 ps, with a skew of 111.4 ps. With 40 um the
  global route reads 266.2 to 318.5 ps, a skew of 52.3 ps.
- ``flow/voq_port/offsets.tcl`` now keeps each offset's sinks within
  325 ps at the stage's estimate, so that with the top's 200 ps they stay
  within 595 ps. On the old tree the latest offset sink read 429.8 ps with
  the platform's figure and 435.3 ps at global route, 635.3 ps with the
  top's share. A first limit of 360 ps, which kept back the 35 ps between
  the M5 estimate and the platform's figure, left the new tree's latest
  offset sink at 406.9 ps at global route, 11.9 ps over the 395 ps that
  the top leaves, against 336.7 ps at the stage. The 70 ps between those
  two is now kept back. The latest offset sink then reads 322.6 ps at the
  stage and 356.8 ps with the platform's figure, and setup and hold after
  the stage's repair stay at +3.6 and +11.3 ps. The global route was not
  run again with this limit.

Trials
------

Each trial is one stage run with the settings named, on top of the SLVT
buffer unless said otherwise. Base tree and skew are the ``clock_tree``
script's, setup and hold the stage summary's after repair.

===  =============================================  =======  =======  ========  ==========  =============
run  settings                                       base ps  skew ps  setup ps  hold FF ps  clock buffers
===  =============================================  =======  =======  ========  ==========  =============
old  LVT BUFx12, the builder's clusters             362.5    63.7     +4.1      +12.4       590
T1   SLVT BUFx12                                    302.3    54.4     +12.4     +13.3       478
T2   T1, clusters of 30 within 60 um                295.6    51.9     +1.8      +13.6       225
T3   T2, BUFx24 (SLVT) at the pin                   301.8    51.9     +1.8      +13.6       226
T4   T1, clusters of 30 within 40 um (kept)         299.9    55.0     +3.6      +11.3       226
T5   T2, BUFx12, x16f and x24 in the tree           314.4    62.7     +1.8      +12.5       225
T6   T2, buffers every 100 um                       359.8    122.2    +5.8      +9.7        311
T7   T2, buffers every 50 um                        312.9    68.1     +0.7      +10.6       289
T8   T2, own tree for the 952 sinks east of bank 0  333.8    95.2     +0.6      +9.8        265
T9   T1, clusters of 24 within 60 um                297.3    54.3     +2.1      +14.0       270
===  =============================================  =======  =======  ========  ==========  =============

T3 put a buffer at the pin and built the tree below it (``-clk_nets``).
The tree builder moved that buffer to its root, so it was put back at the
pin after the tree. Its 25 ps of cell delay cost more than the better
slew at the root saved. T5's larger buffers load the level above them
with more input capacitance. T6 and T7 (``-distance_between_buffers``)
left three and four buffers from the pin, but with wires of 60 to 126 ps
between them. T7 read 249.5 ps on the M5 estimate, which shows how far
the tree builder's view of a long wire is from the platform's. T9 was run
for the clock pin slew. It reads 59.1 ps at TT against 59.9 ps for T2,
at FIFO macro 0's pin as on the old tree, for 224 more hold buffers and
45 more clock buffers.

T8 gave the east strip (x over 197 um) a net of its own behind a BUFx24
(SLVT) on the pin's net, and named both nets to ``-clk_nets``. The tree
builder took that buffer for a macro, split ``core_clk`` into a macro tree
and a register tree, put a buffer of its own in front of the register tree
and two delay buffers in front of the east buffer to match it. The east
strip then arrived by 239 ps, but the register tree took one more stage
and a branch wire of 123 um, and bank 0 read 333.8 ps. A first attempt
with a BUFx12 (SLVT) there built nothing for ``core_clk``, because a
buffer of the tree's own list on a clock net makes the tool skip the net
as already built::

   [WARNING CTS-0105] Net "core_clk" already has clock buffer east_clock_root7437. Skipping...

T2 and T4 were both taken through the global route stage. T4 was kept
for its tree, as given under the changes above, although its route stage
ends with the worse setup (see the results).

Results
-------

=============================================  =================  =================
figure, at SS                                  old tree           new tree
=============================================  =================  =================
base ``core_clk`` insertion from the pin       362.5 ps           299.9 ps
with offsets                                   429.8 ps           356.8 ps
``core_clk`` skew, offsets aside               63.7 ps            55.0 ps
port registers, latest against the mean        +33.3 ps           +29.3 ps
worst clock pin slew at TT                     58.7 ps            58.9 ps
``mac_clk`` insertion, skew                    132.9, 18.9 ps     107.0, 14.2 ps
setup WNS after the tree stage's repair        +4.1 ps            +3.6 ps
hold WNS at FF after the tree stage's repair   +12.4 ps           +11.3 ps
clock buffers                                  590                226
hold buffers after the tree stage              4,569 (6.30%)      4,022 (5.71%)
SLVT share of cells                            12.6%              13.1%
scheduled offsets                              25                 10
base tree at global route                      322.7 to 394.4 ps  266.2 to 318.5 ps
with offsets at global route, first limit      435.3 ps           406.9 ps
setup WNS after the route stage's repair       -25.5 ps           -115.0 ps
hold WNS at FF after the route stage's repair  -9.6 ps            +6.8 ps
edges over after the route stage               36                 72
=============================================  =================  =================

Every figure above the global-route rows is read with placement
parasitics and the platform's clock wire figure, except setup and hold,
which are the stage summary's. The port-register figure is the latest
late arrival at a register that an input other than the clocks, scan,
test and resets reaches, or that drives an output, less the mean late
arrival of every ``core_clk`` register, from a session of the flow's
loading (632 registers, none over 44 ps). It is an estimate at the tree
stage. Sign-off's ``clocks`` check needs a routed and extracted layout
and was not run. The latest port registers are still the beat flops of
``frm_data``. The clock pin slew was read in a session of the typical
corner alone, and its worst pin is FIFO macro 0's, 1.1 to 1.3 ps under
sign-off's 60 ps on both trees.

The old tree's route-stage figures are those of the global route made
before these runs on the same placement. On the new tree the route
stage's second repair left 72 edges over (21 after the first), and its
worst path is a detour of the fill-count loop::

   Startpoint: u_admit/dequeue_selected[3]$_DFF_P_
   Endpoint: u_admit/headroom[25][12]$_DFFE_PP_
                               -115.0   slack (VIOLATED)

With leaves of 60 um (T2) the same stage ended at -20.7 ps of setup and
-28.0 ps of hold at FF, with 24 edges over after its first repair. The
old tree's worst path at global route was on the same loop (-25.5 ps into
``u_admit/headroom[7][17]``), so the setup figure follows the route's
congestion around the admit stage more than the tree.

``make targets LEVEL=voq_port`` with ``DATABASE`` set to the new tree's
stage database (``THREADS=3``) gives::

   targets: census PASS in 0 s (build/targets/voq_port/census.log)
   targets: clock_tree PASS in 9 s (build/targets/voq_port/clock_tree.log)
   targets: offsets PASS in 23 s (build/targets/voq_port/offsets.log)
   targets: loops PASS in 9 s (build/targets/voq_port/loops.log)
   targets: voq_port PASS

Each bad case fails its script on its own fault, as it must. The offsets
there measure 30.7 to 84.3 ps without derates, and the fill-count loop
reads +8.8 ps of setup slack.

What limits the depth
---------------------

The new tree misses the 250 ps by 49.9 ps with placement parasitics, and
by 68.5 ps at global route. Its latest sink is bank 0's clock pin, beside
the beat flops in the east strip::

   stage                               place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                        (215.5, 21.8)     --      55.8       1     104.5      --
   clkbuf_0 (root)                     (113.0, 20.4)    42.8      8.6       2     106.4    129.4
   clkbuf_1_1_0                        (153.6, 20.4)    30.2     18.1       4      63.3     38.3
   clkbuf_3_7_0                        (163.2, 72.0)    32.1     14.7       2      59.8     58.1
   clkbuf_4_14__f                      (202.5, 58.7)    35.1     16.0      11      76.5     48.8
   bank 0's own buffer                 (204.4, 70.3)    38.1      8.6       1        --      --
   arrival at u_pack/g_bank[0] clk                                                         299.9

Five buffers of 30 to 43 ps make 178 ps, and the wires 122 ps, 56 ps of
it between the pin and the root. What remains is the shape of the tree
rather than its cells: the H-tree starts at the middle of the sinks, so
every sink pays the 100 um back to the pin, and the east strip pays it
twice. Closing the rest needs a trunk that starts at the pin and drives
the east strip from there, with the H-tree's far branches fed by
repeaters every 50 to 60 um. The tree builder builds no such trunk, so
it would be placed and balanced by the hook, with each tap net given to
``-clk_nets``. T8 shows that the tree builder, given such a split, takes
the trunk's buffer for a macro and adds depth of its own, so the taps
would have to be built and matched by the hook.

Not run
-------

The new tree has been taken to global route only. It has no detailed
route or extraction, so every figure above is an estimate, and sign-off
was not run on it. The port-register skew is the session's estimate, not
sign-off's ``clocks`` figure, and the clock pin slew on the routed tree
is open with 1.1 ps of margin at placement. The route stage's setup of
-115.0 ps and its 72 edges over are open. The stage's input list in the
Makefile does not name ``flow/voq_port/cts.tcl``, so a change to the hook
alone does not rerun the stage, and each run here was forced by removing
the stage's stamp.
