voq_port global route 4: the bank row's edges and the east strip
================================================================

Trial C of global route 2 became the committed floorplan (banks 12 um apart,
21.6 um above the south edge). Its global route was repeated with
``make port-route THREADS=6`` at commit 3ed127a and gave the same figures:
5,444 overflow (M2 2,954, M3 807, M4 1,577, M5 106) and -582.6 ps of setup.
This record finds the causes in that layout and follows the changes to a
global route that fits.

Causes
------

The congestion report names 3,185 of the overflow on edges of zero
capacity, 2,853 of them inside the banks and 203 inside the FIFO block.
They are not pin access. Binned by the distance from the bank's west edge,
the crossings spread evenly over the whole 33 um width, and only about 400
lie within 3 um of a pin edge. About 60 nets cross each of banks 0 and 2
because the rows around them are full. At x = 92 um the corridor below the
banks carries 729 nets against about 750 horizontal tracks, and 676 of them
belong to ``u_admit``, whose cells the placer spread into the corridor, so
the corridor that was sized for the bank buses has no room left for them.

Setup falls from -7 ps after the tree to -583 ps at global route because
the routed wires are about twice as long as the placement's estimate. On
the worst path (a register read from ``u_regs/request_addr[3]`` through
``u_admit`` and back to ``u_regs``) one buffer's load grows from 20.8 fF to
45.9 fF and its stage from 106 ps to 376 ps::

   placement   3   20.8   66.6   76.9  551.0 v place5512/Y (BUFx3_ASAP7_75t_L)
                  20   25.5   62.7  105.7  656.6 v place5509/Y (BUFx5_ASAP7_75t_L)
   global      3   45.9   93.0   89.7  746.6 v place5512/Y (BUFx3_ASAP7_75t_L)
                  20   28.2   86.9  376.2 1122.8 v place5509/Y (BUFx5_ASAP7_75t_L)

The clock insertion grows from 310 to 490 ps for the same reason. The net
from the ``core_clk`` pin to the root buffer grows from 19.6 to 35.6 fF,
since its route steps between M4 and M5 down to y = 0.6 um and back
through the corridor. The global router keeps only the clock's trunk on
M4 and M5. Its leaf nets take the signal layers, 3,175 um on M2 and
2,763 um on M3, against 3,518 um of trunk on M4 and M5. Repair after global
route never ran, because the stage repairs only a layout that fits.

Changes
-------

The adjustments were tried first on the same tree, by global route alone.
With 0.15 on M2 and 0.10 on M4 the overflow fell to 725 and setup to
-305 ps, while 0.35 on M3 and M5 raised it to 8,410, so M3 is near its
limit as well. The kit's 0.25 on every layer leaves M5 at 26% used. The
flow now derates M2 and M4 by 0.10 and M3 and M5 by 0.15, which on the
same tree gives 192 of overflow and -289 ps.

Three placements followed, each through ``make port-route``. The first
(T1) thinned the cells to 30% in 4 um bands along the banks' top and bottom
edges, by partial blockages that guide global placement only. The second
(T2) also cut the rows 2 um above and below every macro. Both still
overflowed at the banks' corners, and with all four adjustments lowered the
overflow of T2 was 146, two thirds of it at bank 0's south-east corner,
where its read data leaves the foot of the pin edge into a 15 um east strip
that also holds the beat flops. The third (T3) stands the banks 9.6 um apart
and widens the east strip to 19.92 um, which left 4 of overflow on two
edges in the north band, at x = 163 um beside a supply strap.

With so little overflow the stage now repairs, routes every net again, and
repairs once more. The second repair is needed because the new route of
the clock nets moved the beat flops' clock and left -48 ps of hold on
``frm_ready``.

=============================  ============  ==========  ==========  ==========
figure                         route 2       T1          T2          T3
=============================  ============  ==========  ==========  ==========
placed WNS (ps)                -34           -86         not kept    -37
setup after the tree (ps)      -7.0          -2.6        -1.4        -5.9
core_clk insertion, tree (ps)  309.8         365.0       314.9       316.4
overflow, first route          5,444         493         725         4
setup, first route (ps)        -582.6        -335.7      -234.6      -167.9
hold, first route (ps)         -56.5         -69.9       -81.7       -23.7
overflow after repair          not repaired  --          --          2
setup after repair (ps)        --            --          --          -10.0
hold after repair (ps)         --            --          --          +5.1
core_clk insertion, GR (ps)    489.7         493.4       413.6       406.1
hold buffers, share of area    7.0%          8.1%        7.3%        8.4%
utilization                    59.7%         59.5%       59.9%       60.4%
=============================  ============  ==========  ==========  ==========

T1 ran with 0.15 on M2 and 0.10 on M4 only, and T2's first route with the
same. T1's tree was built with a cluster diameter of 30 um, which cut the
leaf buffers from 482 to 228 and raised the skew, so that setting was
dropped. A dedicated buffer on every macro clock pin made the FIFO macros'
read clocks the latest sinks (368 ps), so only pins more than 20 um from a
leaf get one. A run with 50 rounds of rip-up on T1's tree ended at 701
against 297 with ten, so more rounds do not help.

Open
----

Two edges still overflow by one track each after the repair, and the
detailed router has to resolve them. The clock's leaf nets still run on M2
and M3. ``core_clk`` skew after the tree is 97 ps by the stage's own
report (25 ps of it uncertainty), and hold buffers take 8.4% of the cell
area. The register-read path from ``u_regs`` through ``u_admit`` stays the
worst setup path at every step.
