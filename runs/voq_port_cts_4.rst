voq_port clock tree 4: a trunk from the clock pin
=================================================

The partition's ``core_clk`` tree now starts at its clock pin. The tree
builder still clusters the registers under its leaf buffers, but the
buffers above the leaves are replaced by a trunk that the partition's hook
(``flow/voq_port/trunk.tcl``) builds from the pin. A register is still
five buffers from the pin, four trunk buffers and its leaf in place of four
builder buffers and its leaf.

Every tree here was built by ``make port-cts THREADS=2`` on the placed
database of commit 628d535, so only the tree stage differs. The tree of
commit 628d535 is the one before, and the tree of commit efdecdc, which
the later commits of this record leave unchanged, the one after. Both were
also taken through the global route stage, the tree after by ``make
port-route THREADS=2`` and the tree before by the stage's own script
(``flow/route.tcl``, two threads) on its database. The figures come from
four readings, all at SS with the constraints' derates:

- the stage's own summary (``6_cts_summary.txt`` and
  ``7_global_route_summary.txt``), whose insertion and setup skew count
  the scheduled offsets in, with clock wires estimated on M5 at the tree
  stage;
- the ``clock_tree`` target script on the stage's database, which uses
  the platform's clock wire figure and gives the base tree apart from the
  offsets;
- a session of the same loading with the flow's M5 estimate, which is the
  figure that the tree stage itself works with;
- a session that routes the route stage's database globally again and
  estimates parasitics from that route.

The last three also walk the tree from the pin to a sink, and give the
port-register estimate described under the results. Every figure is a
placement or global-route estimate. Nothing here was detailed-routed,
extracted or signed off.

The tree before
---------------

The latest sink before was FIFO macro 0's read clock, with the platform's
clock wire figure (cell delay from input to output, wire delay from
output to the next input)::

   stage                        place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                 (215.5, 21.8)     --      55.4       1      --        --
   clkbuf_0 (root)              (112.8, 20.2)    42.7     18.0       2     106.7    128.6
   clkbuf_1_0_0                 ( 71.1, 45.1)    33.9      7.3       4      41.0     60.3
   clkbuf_3_2_0                 ( 67.2, 72.1)    26.8      6.5       2      33.3     29.5
   clkbuf_4_5__f                ( 42.0, 79.7)    35.9     41.1      23      77.8     24.7
   FIFO macro 0's own buffer    ( 10.7, 51.8)    43.5     18.6       1      23.4    129.9
   arrival at rclk                                                                     329.8

and a typical register, at the median arrival::

   stage                        place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                 (215.5, 21.8)     --      55.4       1      --        --
   clkbuf_0 (root)              (112.8, 20.2)    42.7     18.0       2     106.7    128.6
   clkbuf_1_0_0                 ( 71.1, 45.1)    33.9      7.1       4      41.0     60.3
   clkbuf_3_3_0                 ( 72.6, 72.1)    26.7      7.7       2      40.6     29.1
   clkbuf_4_6__f                ( 98.6, 77.8)    35.2      6.8      16      48.3     28.3
   clkbuf_leaf_58               (107.2, 80.7)    33.7      0.8      24      11.3     42.0
   arrival at u_admit/op_data[228] CLK                                                 268.0

The pin's net reaches the root at the middle of the sinks, 104 um west,
and costs every sink 55 ps before the root's 43 ps, which its input slew
of 129 ps sets. That is 98 ps before the first branch, a third of the
tree. The capture side of a path into the latest register shows the same
start::

   888.9  888.9   clock core_clk (rise edge)
    49.0  937.9 ^ core_clk (in)
    38.3  976.2 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
    45.6 1021.8 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
    29.6 1051.4 ^ clkbuf_3_2_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
    36.3 1087.7 ^ clkbuf_4_5__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
    64.1 1151.8 ^ clkbuf_leaf_19_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1.7 1153.6 ^ u_admit/read_entry[67]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)

The pin's wire is driven by the constraints' BUFx4 (``core_clk (in)``
above), so its length also sets the slew at the first buffer. The latest
arrivals lay in the far west (the FIFO block and the admit stage's read
entries, 305 to 330 ps), and the east strip beside the pin came first at
248 ps, while bank 0 read 310.6 ps, 40.6 ps after the mean.

The trunk
---------

The hook runs after the tree builder, the flow's leaf moves and the
macro pins' own buffers, as the ``after_tree`` step of the partition's
clock steps. It takes every leaf buffer of ``core_clk`` (231, the macro
pins' buffers among them), hangs them on the pin's net, and removes the
27 builder buffers above them. It then builds the trunk from the pin:

- The leaves are split in two at every level, four times, across the
  longer side of their box. The cut is the widest gap between neighbours
  in the middle 40% of the leaves, so the rows north and south of the
  banks fall into different halves. Sixteen groups of 6 to 28 leaves come
  out.
- Each half gets a buffer on the way from its driver to its farthest
  group, at an even share of that distance, so the last level stands at
  the middle of its group and the far paths get segments of about 60 um.
  The step goes along x first, or along y first where that point stands
  nearer the middle of the buffer's own loads. A point on a macro is moved
  to the macro's nearest edge.
- The trunk is BUFx12 SLVT, with BUFx16f SLVT at the last level, which
  drives the leaves.
- The groups near the pin come early by their shorter wires. Each group
  more than one buffer delay (26 ps) before the latest gets whole BUFx12
  buffers ahead of its trunk buffer, timed with the flow's M5 estimate as
  the flow's own leaf step is. Eight buffers went in, and the flow's step
  then found no leaf to delay (24 before).

The tool's lines::

   core_clk: 231 leaf buffers, 27 buffers above them
   clkbuf_trunk_08623 at (154.9, 21.8) drives 105 loads, 246.2 um from its driver to its farthest group
   clkbuf_trunk_18624 at (93.1, 20.7) drives 47 loads, 185.7 um from its driver to its farthest group
   clkbuf_trunk_58628 at (91.8, 81.9) drives 30 loads, 124.9 um from its driver to its farthest group
   clkbuf_trunk_68629 at (29.3, 81.9) drives 15 loads, 62.4 um from its driver to its farthest group
   core_clk: latest trunk group 228.4 ps, 8 delay buffers ahead of the groups
   core_clk: latest leaf 225.0 ps, 0 leaves delayed by one buffer

The tree builder still clusters the leaves. Its clusters came out at up
to 24 registers within 40 um. The hook asks for 30, and 24 is the
constraints' fanout limit since commit 628d535. ``flow/cts.tcl`` is
unchanged.

The latest sink after, with the platform's clock wire figure::

   stage                        place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                 (215.5, 21.8)     --      30.0       1      --        --
   clkbuf_trunk_08623           (154.9, 20.2)    33.8     17.4       2      62.5     69.6
   clkbuf_trunk_18624           ( 93.0, 20.2)    34.2     16.4       2      95.6     56.2
   clkbuf_trunk_58628           ( 91.8, 81.5)    31.7     24.1       2      71.2     54.3
   clkbuf_trunk_68629 (x16f)    ( 29.3, 81.8)    33.9      5.5      15      35.9     75.9
   FIFO macro 3's own buffer    ( 35.2, 76.1)    34.3      6.9       1       7.4     33.8
   arrival at rclk                                                                     268.2

and a typical register::

   stage                        place (um)      cell ps  wire ps  fanout  net um  input slew ps
   core_clk pin                 (215.5, 21.8)     --      27.2       1      --        --
   clkbuf_trunk_158638          (177.8, 20.2)    34.9      5.8       2      69.9     63.8
   clkbuf_trunk_238646          (201.9, 28.1)    27.8      4.5       2      52.1     27.7
   clkbuf_trunk_278650          (201.9, 54.0)    26.7      6.9       2      48.2     22.5
   clkbuf_trunk_298652 (x16f)   (195.6, 77.8)    31.3     19.1      28      70.0     26.8
   clkbuf_leaf_111              (208.6, 73.7)    38.2      0.3      24      11.7     73.8
   arrival at u_pack/second_beat[414] CLK                                              222.7

The capture side of a path into the latest register::

   888.9  888.9   clock core_clk (rise edge)
    25.8  914.7 ^ core_clk (in)
    30.1  944.8 ^ clkbuf_trunk_08623/Y (BUFx12_ASAP7_75t_SL)
    45.0  989.9 ^ clkbuf_trunk_18624/Y (BUFx12_ASAP7_75t_SL)
    42.4 1032.3 ^ clkbuf_trunk_58628/Y (BUFx12_ASAP7_75t_SL)
    48.4 1080.7 ^ clkbuf_trunk_68629/Y (BUFx16f_ASAP7_75t_SL)
    32.3 1113.0 ^ clkbuf_leaf_16_core_clk/Y (BUFx12_ASAP7_75t_SL)
     3.7 1116.7 ^ u_admit/read_entry[277]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)

Trials
------

Each trial is one tree stage on the same placement. Base tree and skew
are read with the platform's clock wire figure, and with M5 where it was
taken. Setup and hold are the stage summary's after its repair, hold at
FF.

===  =================================================  =======  =======  =====  ========  =======  =============
run  trunk                                              base ps  skew ps  M5 ps  setup ps  hold ps  clock buffers
===  =================================================  =======  =======  =====  ========  =======  =============
0    none (commit 628d535)                              329.8    81.4     276.7  +2.7      +13.1    303
1    3 levels to the builder's 16 branch buffers        321.3    123.1           +1.1      +13.1    470
2    4 levels to the leaves, halves at the median       278.1    92.5            +0.8      +13.1    386
3    2, cut at the widest gap                           280.6    92.5            +5.8      +13.1    401
4    3, even spacing, delays ahead of groups (3bba35b)  288.2    77.6     240.8  +1.5      +13.1    291
5    4, BUFx24 trunk, groups timed on the platform's    328.3    77.9            +1.3      +12.1    401
6    4 with 5 levels                                    294.7    73.2     252.1  +0.5      +13.0    343
7    4, nearer half's first buffer at the pin           287.7    81.4     240.8  -0.3      +13.0    294
8    4, step along x or y (3d81bd2)                     271.4    61.3     234.5  +0.7      +13.0    290
9    8 with an INVx4 trunk                              301.4    74.3     261.7  +0.1      +12.3    310
10   8 with an INVx8 trunk                              298.6    91.7     231.7  +3.9      +13.1    326
11   8, BUFx16f at the last level (efdecdc, kept)       268.2    66.4     228.4  +1.5      +13.1    290
12   8, BUFx24 at the last level                        272.2    69.5     231.4  +0.8      +13.1    290
13   11, first level at a fifth of the far distance     269.4    75.7     227.6  +1.0      +12.4    290
14   11, 3 levels                                       300.9    100.7    239.2  -0.6      +12.9    272
15   11, BUFx16f at every level                         265.7    71.7     217.9  +0.3      +13.0    290
===  =================================================  =======  =======  =====  ========  =======  =============

Run 1 kept the builder's 16 branch buffers, but the far west's branch
buffer drove its leaves over 78 um, so the far sinks hardly moved, and the
flow's leaf step then delayed 188 leaves. With the leaves as the trunk's
loads (run 2) the mean arrival fell by 48 ps, but halves cut at the median
put leaves north and south of bank 2 under one buffer, 63 ps of wire
apart. In run 5 the groups were balanced on the platform's figure while
the flow's leaf step still used M5's, and the two steps worked against
each other, so both must time on one figure. A fifth level (run 6) cost
more in its buffer than the shorter segments saved. Inverters (runs 9
and 10) need the large input of a strong cell at the far end of each
segment, which the platform's figure punishes. Run 7 moved nothing
because both halves leave the pin westward along the same rows, and
run 13 traded a shorter first segment for longer later ones. Three levels
(run 14) left 17 leaves of the far west on one buffer over a net of
100 um.

Run 15 read best at the tree stage, and was taken through the global
route stage as well. There its base tree read 306.0 ps and its skew
87.6 ps, against 287.2 and 59.3 ps for run 11, because the larger inputs
of BUFx16f load each segment's far end, and the pin's net alone took
50.9 ps (39.5 ps for run 11). Its route stage ended at -5.8 ps of setup
and +5.5 ps of hold at FF, better than run 11's, but the tree was not
kept, because its base tree and skew at global route are worse and the
skew misses 80 ps there.

Results
-------

=============================================  ===================  ===================
figure, at SS                                  before (628d535)     after (efdecdc)
=============================================  ===================  ===================
base ``core_clk`` tree, platform's figure      329.8 ps             268.2 ps
base ``core_clk`` tree, M5                     276.7 ps             228.4 ps
base ``core_clk`` tree at global route         332.6 ps             287.2 ps
``core_clk`` skew, platform's figure           81.4 ps              66.4 ps
``core_clk`` skew, M5                          50.9 ps              31.6 ps
``core_clk`` skew at global route              53.1 ps              59.3 ps
mean ``core_clk`` arrival, platform's figure   270.0 ps             225.7 ps
port registers against the mean, platform's    +35.0, -21.6 ps      +18.4, -23.9 ps
port registers against the mean, M5            +16.6, -10.6 ps      +4.0, -9.8 ps
port registers at global route                 +30.8, -9.4 ps       +4.4, -20.3 ps
with offsets, ``clock_tree`` script            367.0 ps             362.7 ps
stage summary insertion, earliest, skew        335.4, 198.7, 142.5  327.4, 172.7, 170.7
worst clock pin slew at TT                     46.4 ps              45.7 ps
``mac_clk`` insertion, skew                    109.4, 15.2 ps       109.4, 15.2 ps
setup WNS after the tree stage's repair        +2.7 ps              +1.5 ps
hold WNS at FF after the tree stage's repair   +13.1 ps             +13.1 ps
clock buffers                                  303                  290
hold buffers after the tree stage              4,569 (6.38%)        4,392 (6.15%)
scheduled offsets                              39                   42
setup WNS after the route stage's repair       -31.8 ps             -14.5 ps
hold WNS at FF after the route stage's repair  -9.0 ps              -4.3 ps
hold buffers after the route stage             5,094 (7.00%)        4,907 (6.77%)
edges over after the route stage               0                    0
=============================================  ===================  ===================

The port-register figure is the latest and earliest late arrival at a
register that an input other than the clocks, scan, test and resets
reaches, or that drives an output, less the mean late arrival of every
``core_clk`` sink, offsets aside (634 registers, none beyond 44 ps in any
reading). It is an estimate. Sign-off's ``clocks`` check needs an
extracted layout and was not run. The earliest port registers are the
beat flops of ``frm_data`` in the east strip, and bank 0, beside them,
now reads 210.6 ps, 15.1 ps before the mean. The stage summary's setup
skew counts the offsets in, and rose because the earliest sinks now come
earlier while the offset sinks stay near 325 ps. The clock pin slew was
read in a session of the typical corner alone.

The target scripts on the tree database after (``DATABASE`` set to the
stage's database, ``THREADS=2``) give::

   targets: census PASS in 1 s (build/targets/voq_port/census.log)
   targets: clock_tree: core_clk base tree insertion 268.2 ps (at most 250)
   targets: offsets PASS in 319 s (build/targets/voq_port/offsets.log)
   targets: loops PASS in 10 s (build/targets/voq_port/loops.log)

The fill-count loop reads +10.6 ps. Of the bad cases, ``bad_census``
and the loop case fail as they must. ``bad_timing`` no longer fails the
offsets script on arrival, because its bank offsets now arrive at 555.5
and 526.1 ps, inside 595 ps on the shallower tree, so the case must add
more delay to show that fault. ``bad_offsets`` could not be built, because
it reads a routed database (``6_final.odb``) that this build folder does
not hold.

What limits the depth
---------------------

The tree misses 250 ps by 18.2 ps with the platform's figure and by 37.2
ps at global route, and meets it on M5 by 21.6 ps. Its latest sinks are
the FIFO block and the admit stage's read entries in the northwest, 246 um
of wire from the pin. On the way there five buffers take 168 ps and the
wires 100 ps, of which the pin's net takes 30 ps (40 ps at global route,
with the constraints' BUFx4 driving it). The segments are already near the
length at which a BUFx12's own delay matches the wire's, so more buffers
or stronger ones made it worse. What is left is distance: the clock pin
stands near the south end of the east edge, and the far corner of the
partition is 283 um away. A pin at the middle of the east edge would take
about 23 um off the far path. Lower wire resistance on the trunk (a
double-width rule on its nets) would show only in the routed layout, since
the estimates here take every clock wire at one width. The macro buffers
of the FIFO block are placed in the leaves' rows, and FIFO macro 0's
buffer stands 23 um from its pin, which at global route costs it 22 ps and
makes it the latest sink there.

Not run
-------

Neither tree was detailed-routed or extracted, and sign-off was not run,
so every figure above is an estimate. Run record voq_port clock tree 3
gives an extracted layout that read 20 ps over its tree's platform figure
(398.4 against 378 ps), so the routed tree after is likely to read nearer
its global-route figure of 287.2 ps than 268.2 ps. The trunk's nets carry
no non-default rule. The port-register figure is the session's estimate
and not sign-off's ``clocks`` figure. The bad cases ``bad_timing``
(offsets) and ``bad_offsets`` are open as given above.
