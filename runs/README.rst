Runs of embroider-voq
=====================

Every layout run that decided something has a record beside this table, named
in the first column. Placement figures are at SS (0.63 V, 100 C) with ideal
clocks, scan flops, 5% OCV and the specification's uncertainty, before
``repair_timing``, as the place stage reports them. Each run is ``make port``
or ``make top`` at the commit named. Figures that rest on the SRAMs'
typical-only views are estimates. A dash means that the run does not reach
the stage that gives the figure.

Partition ``voq_port``
----------------------

=================  =======  ==============  ========  ========  ====  ========  ======  ======  =====
Record             Commit   Stage           WNS (ps)  TNS (ns)  Hold  Overflow  DRC     Cells   Util.
=================  =======  ==============  ========  ========  ====  ========  ======  ======  =====
voq_port_place_1   98edaad  placement       -244      -110.2    --    --        --      34,664  57.1%
voq_port_place_2   2237820  placement       -39       -3.56     --    --        --      34,266  57.0%
voq_port_place_3   none     placement       -176      -9.83     --    --        --      34,377  57.2%
voq_port_place_4   3d034b3  placement       -25       -1.90     --    --        --      34,179  56.9%
voq_port_place_5   none     placement       -158      -11.2     --    --        --      35,174  57.4%
voq_port_place_6   none     placement       -143      -19.3     --    --        --      34,641  57.0%
voq_port_place_7   4cc7b84  placement       -40       -4.24     --    --        --      34,760  57.0%
voq_port_place_8   none     placement       -80       -7.31     --    --        --      34,686  57.0%
voq_port_place_9   9cd934f  placement       -37       -0.13     --    --        --      33,735  56.7%
voq_port_place_10  none     placement       -105      -0.77     --    --        --      34,691  57.1%
voq_port_place_11  none     placement       -107      -17.3     --    --        --      34,558  57.1%
voq_port_place_12  none     placement       -62       -0.68     --    --        --      33,990  56.7%
voq_port_place_13  a4bd05e  placement       -15       -0.14     --    --        --      34,018  56.8%
voq_port_place_14  67e3108  placement       -34       -1.45     --    --        --      34,338  57.0%
voq_port_cts_1     58a18fd  clock tree      -24       -0.69     +13   --        --      39,502  59.4%
voq_port_route_1   74b04af  global route    -576      -912.3    -48   46,191    --      39,502  59.4%
voq_port_route_2   none     global route    -583      -422.8    -57   5,444     --      --      --
voq_port_route_3   none     detailed route  -614      -416.4    -20   --        34,927  --      59.7%
voq_port_route_4   f4ca6f0  global route    -10       -0.02     +5    2         --      41,726  60.4%
voq_port_route_5   f4ca6f0  detailed route  -115      -17.4     -2    --        1       41,726  60.4%
voq_port_cts_2     cd7dcb4  clock tree      +0.1      0.00      +8    --        --      40,934  60.0%
voq_port_route_6   cd7dcb4  global route    -177      -52.0     -116  362       --      40,934  60.0%
voq_port_eco_1     08c9f5d  ECO route       -99       -9.70     -1    --        154     41,851  60.5%
voq_port_eco_2     2bb61e1  ECO route       -73       -14.4     -5    --        397     41,878  60.6%
voq_port_route_7   84c101e  global route    -113      -0.36     -1    23        --      40,777  60.2%
voq_port_place_15  c03bb67  placement       -166      -232.3    --    --        --      35,255  57.3%
voq_port_place_15  40dfc29  placement       -9        -0.12     --    --        --      34,982  57.1%
voq_port_place_15  40dfc29  global route    -64       -1.88     -2.5  22        --      41,637  60.5%
voq_port_route_8   40dfc29  detailed route  --        --        --    --        474     41,637  60.5%
voq_port_route_9   none     global route    -128      -13.15    -51   562       --      41,064  60.0%
voq_port_route_9   fb52070  placement       -12       -0.02     --    --        --      34,863  57.0%
voq_port_route_9   fb52070  global route    -26       -0.49     -10   36        --      41,371  60.3%
voq_port_cts_3     aea586a  clock tree      +4        --        +11   --        --      --      --
voq_port_route_10  none     global route    -34       -1.70     -2    33        --      40,935  60.1%
voq_port_route_10  56488c9  placement       +8        0.00      --    --        --      34,776  57.1%
voq_port_route_10  56488c9  global route    -21       -0.15     -11   9         --      41,344  60.4%
voq_port_route_11  bf3af65  global route    -30       -0.85     -1    0         --      39,939  59.5%
voq_port_route_11  bf3af65  ECO route       -62       -2.99     +5    0         0       40,165  59.7%
voq_port_route_12  cce0a17  placement       --        --        --    --        --      34,219  57.0%
voq_port_route_12  17b97bc  global route    -29       -1.47     -9    0         --      39,899  59.6%
voq_port_route_12  314413b  ECO route       -22       -0.28     +0    0         0       40,192  59.8%
voq_port_route_13  628d535  clock tree      +3        0.00      +13   --        --      39,809  59.4%
voq_port_route_13  628d535  global route    -32       -0.08     -9    0         --      40,544  59.8%
voq_port_route_13  49f7dda  clock tree      +2        0.00      +12   --        --      39,969  59.5%
voq_port_route_13  49f7dda  global route    -22       -0.13     -12   0         --      40,757  60.0%
voq_port_route_13  d4f7038  detailed route  -55       -2.11     -14   --        13      40,757  60.0%
voq_port_route_14  b122a81  clock tree      +10       0.00      +11   --        --      39,319  59.3%
voq_port_route_14  b122a81  global route    -7        -0.08     -4    0         --      39,998  59.7%
voq_port_route_14  110849d  detailed route  -24       -0.52     -7    --        2       39,998  59.7%
voq_port_route_14  110849d  ECO route       -9        -0.02     +0    --        3       40,146  59.8%
voq_port_route_14  43e7c52  ECO route       -9        -0.02     +0    --        0       40,149  59.8%
voq_port_route_14  475d7a7  ECO route       -9        -0.02     +0    --        0       40,143  59.8%
voq_port_cts_5     af6eedf  detailed route  -44       -3.26     -18   --        0       39,996  59.7%
voq_port_cts_6     1a4d2f9  detailed route  -46       -4.67     +2    --        28      39,602  59.5%
candidate_1        13b0a1c  ECO route       +10       0.00      +6    --        0       40,170  59.8%
release_1          4b7e469  clock tree      +10       0.00      +11   --        --      39,311  59.3%
release_1          4b7e469  global route    -17       -0.32     -7    0         --      39,994  59.7%
release_1          4b7e469  detailed route  -59       -3.43     -9    --        15      39,994  59.7%
release_1          4b7e469  ECO route       +10       0.00      +6    --        0       40,170  59.8%
=================  =======  ==============  ========  ========  ====  ========  ======  ======  =====

Runs without a commit tried a change that was not kept; their records say
what it was. Hold is at FF, in ps. Route 2 gives the best of three floorplan
trials (trial C), which route 3 took to a GDS with a single detailed routing
pass, so its 34,927 router violations and its slack from extracted
parasitics describe a trial layout, not the repository's floorplan.
Route 4 gives the committed floorplan after its repair at global route,
with the banks 9.6 um apart and a 20 um east strip, and route 5 its
detailed route with extracted parasitics. Route 6 gives the global route of clock tree 2
without repair, since it overflowed, and its detailed route was stopped
after ten passes at 1,695 violations. ECO 1 repaired route 5 in place, and its
row gives a route cut short after 6 passes, extracted, as its record says.
ECO 2 gives the first round of the two-round stage, with the changed nets
estimated at the extraction's capacitance, after its 6-pass trial route.
Route 7 gives the placement that keeps the admit stage out of the rows
west of the FIFO block, after the repair at global route, which now routes
every net again after each repair.
Placement 15 gives the placement of commit c03bb67, whose worst paths are
the raw reset through the test-mode bypass under the functional half
cycle, then the placement and global route with the bypass bounded by the
shift mode's half cycle and bank 2's pin channel widened to 11.4 um.
Route 8 gives its detailed route, stopped after pass 14 with no routed
database, so its row has no timing.
Route 9's first row gives the trial that capped three congested spots at
30% during global placement, whose global route overflowed too widely for
the stage's repair. Its other rows give the placement that keeps cells off
the M5 strap columns in those spots, and its global route after the
stage's repair. Its detailed route stood at 13 markers after pass 45 and
was still running when the record was written, so it has no row yet.
Clock tree 3 gives the SLVT tree's stage on route 9's placement, with the
stage summary's setup and hold. Route 10's first row gives trial C of its
record, the committed strap and mouth changes on the netlist of commit
fb52070, and its other rows the whole run's placement and global route
after the stage's repairs, whose detailed route stood at 5 markers after
pass 54 of 64 when it was stopped. Route 11 gives the same placement with
clock tree 3's tree, at global route and after the post-route repair with
its extracted parasitics.
Route 12 gives the split register select from synthesis: its placement
(the place stage's timing line was not kept), its global route after the
stage's repairs, and its layout after the post-route repair, extracted.
Route 13 gives its two attempts at the tree stage and at global route
after the stage's repairs, each with the fanout limit of 24: attempt A
with a strap pair in the east strip, attempt B with the clock trunk and
the strip's rail ends kept clear. Neither final stage had finished when the
record was written.
Route 14 gives the shared tie cells at the macros' pins: the tree stage
and the global route after the stage's repairs, the final stage of
attempt R, and its three post-route repair rounds, each the flow's timing
on the round's own extraction. The flow's last timing line reads the
constraints before the extraction; sign-off read -2.2 ps on the second
round's layout and +6.8 ps with SIGNOFF PASS on the third's.

Top ``voq``
-----------

================  =======  ==============  ========  =========  ====  ========  =====  =======  =====
Record            Commit   Stage           WNS (ps)  TNS (ns)   Hold  Overflow  DRC    Cells    Util.
================  =======  ==============  ========  =========  ====  ========  =====  =======  =====
voq_place_1       95275c8  synthesis       -1,012    -444.5     --    --        --     92,934   --
voq_place_2       4a91ed6  placement       -345      -838.8     --    --        --     94,802   68.0%
voq_place_3       8f470ac  placement       -372      -1,024.4   --    --        --     93,694   68.0%
voq_place_4       71d0600  placement       -486      -1,447.4   --    --        --     97,999   68.3%
voq_place_5       f605090  placement       -544      -1,314.9   --    --        --     99,209   68.4%
voq_place_6       97cfed6  placement       -463      -12.7      --    --        --     102,188  68.3%
voq_place_7       b744f4e  placement       -465      -114.2     --    --        --     91,976   67.4%
voq_place_8       8f36f5b  repair          -440      -285.6     --    --        --     --       --
voq_place_9       be550da  placement       -440      -204.0     --    --        --     92,948   67.4%
voq_place_10      a1fa35c  placement       -440      -182.8     --    --        --     92,693   67.4%
voq_place_11      9487cae  placement       -25       -0.16      --    --        --     74,401   66.6%
voq_place_12      d4cc8cd  placement       -9        -0.12      --    --        --     74,311   66.5%
voq_place_13      afb3972  placement       +7        0          --    --        --     74,326   66.5%
voq_synth_area    c9978f1  placement       -2,716    -10,220.2  --    --        --     84,214   67.4%
voq_synth_area    0809ca4  placement       -2,768    -9,547.7   --    --        --     84,107   67.4%
voq_cts_1         41d3e79  clock tree      -317      -3.8       -190  --        --     76,595   66.8%
voq_route_1       41d3e79  global route    -653      -134.3     -304  50,674    --     76,595   66.8%
voq_cts_2         4ff6ca7  clock tree      -21       -0.10      -61   --        --     76,415   66.8%
voq_route_2       4ff6ca7  global route    -678      -10.60     -121  36,871    --     76,415   66.8%
voq_place_14      1a4b53d  placement       -18       -1.55      --    --        --     74,084   66.5%
voq_cts_3         1a4b53d  clock tree      -10       -0.25      -52   --        --     76,432   66.8%
voq_route_3       1a4b53d  detailed route  -134      -116.2     -64   716       1,632  76,432   66.8%
voq_cts_4         c6b34ff  clock tree      -21       -0.50      +10   --        --     90,868   67.5%
voq_route_4       ba386e6  global route    -625      -70.58     +3    229       --     91,471   67.6%
voq_route_5       bcc4bc6  global route    -98       -17.08     -125  1,368     --     --       --
voq_route_6       ace9ff3  detailed route  -333      -164.7     -92   415       7,280  91,952   67.6%
voq_route_7       b2b2bca  detailed route  -154      -203.6     -24   0         0      92,224   67.6%
voq_route_7       0c503cb  ECO route       -144      -154.8     -6    0         0      93,044   --
voq_route_8       f182794  ECO route       -103      -30.8      -3    158       0      91,893   67.5%
voq_route_9       1696806  placement       -15       -0.51      --    --        --     75,775   66.6%
voq_route_9       1696806  global route    -100      -21.39     +2    0         --     90,711   67.4%
voq_route_10      212798f  placement       -11       -0.07      --    --        --     76,213   66.6%
voq_route_10      212798f  ECO route       -78       -28.85     -4    0         0      93,431   67.6%
voq_cts_5         5a00f00  clock tree      -1        0          +10   --        --     --       --
voq_route_11      cd57f84  clock tree      -1        0          +14   --        --     86,156   67.3%
voq_route_11      cd57f84  global route    -21       -0.08      +2    0         --     86,495   67.4%
voq_route_11      cd57f84  ECO route       -36       -0.40      +7    0         0      87,840   67.5%
voq_route_12      43afad9  global route    -26       -0.14      +10   0         --     87,827   67.5%
voq_route_13      e21d740  clock tree      -7        -0.01      +14   --        --     87,822   67.5%
voq_route_13      e21d740  global route    -6        -0.03      +9    0         --     88,089   67.6%
voq_route_13      485d88a  ECO route       +10       0.00       +12   0         0      89,361   67.7%
voq_route_14      d91b45d  clock tree      -11       -0.01      +12   --        --     88,036   67.5%
voq_route_14      d91b45d  global route    -10       -0.06      +3    0         --     88,383   67.6%
voq_route_14      d91b45d  ECO route       -11       -1.00      +11   0         0      90,075   67.7%
voq_route_14      642a957  ECO route       -15       -0.04      +11   0         0      90,109   67.7%
voq_route_14      4c8e4e9  ECO route       +15       0.00       +4    0         0      90,113   67.7%
voq_route_14      475d7a7  ECO route       +16       0.00       +4    0         0      90,361   67.7%
voq_route_14      e06921a  ECO route       +16       0.00       +4    0         0      90,369   67.7%
candidate_1       e8189ff  ECO route       +8        0.00       +9    0         0      89,095   67.6%
release_1         4b7e469  placement       -4        -0.02      --    --        --     76,967   66.7%
release_1         4b7e469  clock tree      -0.4      -0.00      +14   --        --     87,268   67.5%
release_1         4b7e469  global route    -37       -0.60      +8    0         --     87,579   67.5%
release_1         4b7e469  detailed route  -57       -3.27      +2    --        0      87,579   67.5%
release_1         4b7e469  ECO route       +10       0.00       +14   --        0      88,756   67.6%
voq_scan_ports_1  f3104c1  placement       +7        0          --    --        --     74,375   66.6%
voq_flat_1        8dbede8  flat timing     -1,449    -84.1      -118  --        --     --       --
================  =======  ==============  ========  =========  ====  ========  =====  =======  =====

The first top placement (record voq_place_1) stopped in legalization, so its
row gives the synthesized netlist's timing. At the top the worst endpoints of
every placed run up to voq_place_5 are the scan enable pins, which the flow
left free. With ``scan_en`` and ``test_mode`` held low, run voq_place_5 reads
-482 ps, and its worst register path -341 ps, on the 512-bit frame beats from
the partitions. From voq_place_6 on, the top's placement fixes its port
registers at the pins and runs ``repair_timing``, the flow bounds ``scan_en``
by the shift period, and the figures are those of the functional mode.
Run voq_place_6 stopped in legalization and was legalized by hand, as its
record says. Run voq_place_8 stopped in legalization, so its row gives the
slack after repair with the scan inputs free. From voq_place_11 on, the
functional figures leave out the setup checks of the scan ports, as the
functional mode's constraints do, and the raw resets end their half of the
cycle at the partitions' reset pins.
The two runs of record voq_synth_area, at two threads on the floorplan of
commit 3ed127a with the scan inputs free, read -621 and -809 ps with the scan
inputs held low, on the raw reset into ``u_port3``, and their worst register
paths are -321 and -275 ps, from ``head_state``'s write tag into a
read-buffer macro.
Records voq_cts_1 and voq_route_1 start from a placement at commit c52091e
(functional WNS -299 ps, 74,474 cells, 66.6%). Their slack is that of the
flow's two-corner session at SS, with hold at FF left unrepaired, and the
tree's figures are in record voq_cts_1. The detailed route of voq_route_1
was stopped after its first pass with 164,519 violations. Route 3's row
gives the sign-off run of the top's first routed layout: setup and hold at
SS, TNS of setup, global-route overflow and the router's markers. Trial
voq_cts_4 repaired hold after the tree, and its detailed route was stopped
in pass 6 at 2,557 markers after pass 5. Route 5's row gives the slack
after the timing repair at global route, and the hold and overflow of the
route after it, when the run was stopped. Route 6's row gives the sign-off run of the top built by the
committed flow: setup and TNS at SS, hold at FF, the global route's
overflow before repair_design and the router's markers. Route 7's rows
give the same figures for the layout with the read-port band at 30 um:
the first from a sign-off run without ``--record`` on its final stage's
layout, the second from the recorded run on that layout after the
post-route repair, whose route starts from new guides for every net.
Route 8's row gives the recorded sign-off run of the repaired layout built
with tie cells split, slew margins, the reset chains built before the first
repair and the SRAM clocks hung at the registers' mean; its overflow is
that of its first global route, all on one net, which the detailed route
took with no marker.
Route 9's rows give the placement that is repaired once more after
legalization, and its global route with the gaps between the partitions
blocked, where the run was stopped because the input ``fab_ready`` into the
head state's free list set every worst path.
Route 10's rows give the placement with the head state's free list formed
ahead of ``fab_ready``, and the recorded sign-off run of its repaired
layout: setup and TNS at SS, hold at FF, overflow of the first global route
and the router's markers.
Clock tree 5 gives the tree stage's figures of the SLVT partition trunks
and the early ring macro on route 10's placement. Route 11's rows give its
tree stage, its global route and its repaired layout with sign-off's
timing checks (setup and TNS at SS, hold at FF), and route
12's the global route of the RTL with the register stage beside each
partition.
Route 13's rows give the late offsets on the allocation stage on route
12's placement: the tree stage and the global route on the views of the
partition's route 11, and the second post-route repair round on those of
its route 12, with the flow's scan_en paths left out of the tree stage's
figures as the stage summary gives them.
Route 4's row gives the flow's figures at global route with ``scan_en``
free (its worst path from other starts reads -296 ps), and no detailed route
was run on it. The congestion picture at the notch's corner is
``runs/voq_congestion.png`` (``make congestion``), drawn from route 6.
Record voq_flat_1 times both levels flat on the top's second global route,
with the top's parasitics estimated from that route and the routed
partition's extraction; its WNS is on a scan input of that placement, which
has no gates, and the worst path that a register launches reads -280 ps.
Record voq_scan_ports_1 gives the first placement with the scan ports gated
by ``test_mode``. Its stage stopped in its reports on a new check that
counted the flow's own bound on the scan inputs, and its figures come from
the reports run again on its saved database with the corrected check.
Route 14's rows give the top built from its floorplan on the partition of
route 12: the tree stage and the global route after its repairs from the
flow's summaries, then the whole sign-off runs after the second and the
third repair round (setup and TNS at SS, hold at FF, the final stage's
overflow and the router's markers), and the flow's figures on the
extraction of the fourth, fifth and sixth rounds. The fifth and sixth
repair it over the partition of record voq_port_route_14; sign-off reads
+11.2 ps of setup after each of the last three and +13.3, +12.7 and +13.6
ps of hold, and the sixth's run ends SIGNOFF OPEN on the IR tool item
alone.

The rows of candidate_1 give the build of both levels from a clean clone
(``make signoff THREADS=8`` at commit 13b0a1c, resumed after three mends
of the top's repair and a scripted removal of one unconnected buffer,
the last at e8189ff): each level after its second repair round, with
the sign-off run's setup and hold and the flow's counts.

The rows of release_1 give the release run, ``make signoff THREADS=8``
from a clean clone of commit 4b7e469 (record release_1). Its partition
row after the repair rounds gives the sign-off run's setup and hold; the
top's rows give the flow's figures.
