voq_port global route 1: the bank channels overflow
===================================================

The database of clock tree 1 was routed globally by ``make port-route``
(``flow/route.tcl``) on M2 to M5, with the kit's adjustment of 0.25 on every
layer and ten rounds of rip-up. It does not fit::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              353507        236633           66.94%             7 /  2 / 19052
   M3              462113        325962           70.54%             2 / 10 / 19173
   M4              360170        186761           51.85%             6 /  1 / 4349
   M5              337622         89367           26.47%             1 /  5 / 3617
   Total          1513412        838723           55.42%            16 / 18 / 46191

A first try with one round gave 77,177, and a run with 50 rounds was stopped
after 21 of them, about 25 s each, since more rounds can't cure it. Binned
in 20 by 10 um tiles, every overflowing edge lies between x = 80 and 220 um
and below y = 50 um, which is the row of three banks on the south edge and
their channels. The rest of the partition, the FIFO block included, has none.

Each ``fakeram7_64x256`` has 523 pins on M4 along one edge, and the macro
blocks M1 to M4 over its whole area. The banks stand MY, pins east, with
6 um channels, so the pins of banks 1 and 2 open into a channel whose far
side is the next bank's back. Their nets can only run north in the channel
on M3 and M5 to the banks' top edge, 46.8 um away. A 6 um channel holds
about 290 tracks on those layers, about 220 after the adjustment, against
523 nets for each bank. Only bank 0, with the 15 um strip beside it, has
room.

With global-route parasitics the detours decide timing. Setup at SS is
-576 ps (-482 ps from starts other than ``scan_en``), TNS -912 ns on 3,693
endpoints, and hold at FF -48 ps on 148 endpoints. ``core_clk`` reads 512 ps
of insertion, against 320 ps after the tree. Because the layout overflows,
the stage did not repair timing, and detailed routing was not run.

=============================  ==================  ====================
figure                         clock tree 1        global route 1
=============================  ==================  ====================
overflow                       not routed          46,191
wire length (um)               not routed          594,110
setup WNS at SS (ps)           -24.1               -575.8
setup TNS at SS (ns)           -0.69               -912.3
hold WNS at FF (ps)            +13.1               -47.9
core_clk insertion (ps)        319.5               512.2
core_clk setup skew (ps)       94.3                139.3
mac_clk insertion (ps)         139.4               159.3
stage time (s)                 174                 322
=============================  ==================  ====================

The fix belongs to the floorplan. Bank 1 needs a channel of about 20 um on
its pin side, and bank 2 needs its pins on a side that opens into the core.
