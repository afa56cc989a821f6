voq_port global route 2: three floorplan trials, and why the banks overflow
===========================================================================

Global route 1 overflowed in the row of banks. Three floorplan trials were run
through placement, clock tree and global route, each in a scratch copy of
the project built from the same synthesized netlist. None of the changes is in
the repository's floorplan, so ``make`` does not rebuild these databases.
The stages were those of ``make port-route``.

Trial A keeps the core and turns bank 2 to R0, pins west, with its back
against bank 1 (MY). A 20 um channel then lies between bank 1 and bank 0,
and bank 0 keeps the east strip. Trial B leaves every bank MY with 20 um
between them, sizes the core at 40% instead of 54% (288 by 88 um) and
places at a density of 0.45 instead of 0.60. Trial C keeps the core and
every bank MY, spaces the banks 12 um apart, and lifts the row 21.6 um off
the south edge, so that a corridor of rows runs below the banks and every
channel opens at both ends.

=============================  ==========  ==========  ==========  ==========
figure                         route 1     trial A     trial B     trial C
=============================  ==========  ==========  ==========  ==========
placed WNS, ideal clocks (ps)  -15         -83         -65         -34
setup after tree, SS (ps)      -24.1       -3.5        -37.8       -7.0
same, not from scan_en (ps)    -3.4        +0.5        -34.8       -7.0
hold after tree, FF (ps)       +13.1       +8.6        +12.0       +13.9
core_clk insertion (ps)        319.5       310.6       379.1       309.8
hold buffers, share of area    6.4%        7.6%        5.3%        7.0%
utilization after the tree     59.4%       59.5%       43.9%       59.7%
overflow after ten rounds      46,191      27,746      25,812      5,444
setup at global route (ps)     -575.8      -427.6      -324.0      -582.6
hold at global route (ps)      -47.9       -48.9       -55.0       -56.5
core_clk insertion, GR (ps)    512.2       531.9       526.1       489.7
=============================  ==========  ==========  ==========  ==========

Neither a wider channel nor a quarter less density removes the overflow, so
the cause is not congestion in the usual sense. The congestion report
gives, for each overflowing edge, its capacity and the nets on it. Of
route 1's 44,687 overflow in the report, 35,592 lies on edges of zero
capacity, which are inside bank footprints, where the macro blocks M1 to
M4. Nets on those edges::

   u_pack/net#                   17481 edges   (repair and hold buffers)
   u_pack/bank_data[*]           12669 edges
   u_pack/g_bank[*].u_bank/net#   4964 edges

In trial B the zero-capacity share is 16,833 of 21,643, now led by
``op_data[*]``. Each of these buses joins pins on the east edges of
several banks, or a bank's pins and registers beyond its neighbour. The
read data of banks 1 and 2 runs east to the beat registers, and the write
data is shared by all three banks. With the banks on the south edge and
the only open side to the north, the router crosses the blocked bank
bodies rather than leave each channel north and come back down, a detour of
about 94 um for every bit.

The floorplan needs every bank's pin edge to reach the beat register and
the write data without crossing another bank. Trial C does this with a
corridor below the banks, sized for about 770 bits of read and write data
at roughly 35 tracks a micron on M2 and M4 after the adjustment. Its
overflow falls to 5,444, of which 3,185 still lies on blocked edges, and
the rest is spread over the logic beside the FIFO block and above the
banks. Banks that share a pin channel in facing pairs, or a copy of the
``op_data`` register of ``port_admit`` placed at each bank (an RTL change),
are the other ways to get there.

Global-route parasitics also put ``core_clk`` insertion at 512 to 532 ps
in every case, against 310 to 379 ps when the tree was built and above the
450 ps base budget. Setup at global route stays near -580 ps even in trial
C, where the worst path (a register read from ``u_regs/request_addr`` into
``u_admit`` and back) has two wire stages of about 360 ps each. Whether
detours or the wire model cause this was not checked. Detailed routing, fill and GDS were not run in any case.
