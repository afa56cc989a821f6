voq_port clock tree 1: first tree and repair at both corners
============================================================

The placed database of placement 13 was given its first clock trees by
``make port-cts`` (``flow/cts.tcl``). The session loads the slow and the fast
corner together, estimates clock wires on M5, and builds both trees from
BUFx12 (LVT) with sink clustering. The 13 macro clock pins (five FIFO macros
with ``wclk`` and ``rclk``, three banks with ``clk``) are taken off the clock
nets before the tree is built and are then put on the nearest leaf net of
their own tree, 4 to 47 um from its driver. The SDC is read again once the
tree is built, so that the port delays count from the mean register
arrival. Setup is then repaired, and hold with a margin of 15 ps.

The trees, from the tool's lines::

   [INFO CTS-0010]  Clock net "core_clk" has 5125 sinks.
   [INFO CTS-0010]  Clock net "mac_clk" has 302 sinks.
   [INFO CTS-0018]     Created 462 clock buffers.
   [INFO CTS-0018]     Created 29 clock buffers.
   [INFO CTS-0207]  Dummy loads inserted 383

Late arrival at SS with derates, from the partition's clock pin::

   Clock core_clk
     230.9         network latency u_pack/frm_data[2]$_DFFE_PP_/CLK
             319.5 network latency u_pack/frm_data[42]$_DFFE_PP_/CLK
   Clock mac_clk
      75.7         network latency u_ingress.cell_data[224]$_DFF_P_/CLK
             139.4 network latency u_ingress.cell_data[215]$_DFF_P_/CLK

Before repair, setup stood at -145 ps and hold at -52 ps (3,152 endpoints,
the worst at a FIFO macro's ``wdata_in``). Setup repair resized 115 cells
and added 17 buffers. Hold repair added 4,567 buffers.

Of the 112 endpoints that still fail setup at SS, 111 are led by
``scan_en`` into ``mac_clk`` flops (``u_ingress.cell_data``,
``u_fifo.write_pointer``, ``u_fifo.write_gray``). The flow's constraints
bound that input by 888.9 ps without ``-ignore_clock_latency``, and its
300 ps input delay counts from the ``core_clk`` mean arrival (281 ps) while
the capture flops see ``mac_clk`` at about 110 ps. Neither functional mode
(``scan_en`` held low) nor the shift mode (4 ns) times these paths. The
only other failing endpoint is the ``frm_ready`` tree into a beat flop.

=============================  ================  ====================
figure                         placement 13      clock tree 1
=============================  ================  ====================
setup WNS at SS (ps)           -15 (ideal)       -24.1
setup WNS, not from scan_en    -15 (ideal)       -3.4
setup TNS at SS (ns)           -0.14             -0.69
hold WNS at FF (ps)            not timed         +13.1
core_clk insertion (ps)        ideal             319.5
core_clk latency spread (ps)   ideal             88.6 (early to late)
core_clk setup skew (ps)       ideal             94.3 (25 uncertainty)
mac_clk insertion (ps)         ideal             139.4
mac_clk setup skew (ps)        ideal             123.9 (70 uncertainty)
cells                          34,018            39,502
hold buffers                   0                 4,567, 6.4% of area
SLVT share                     14.9%             13.4%
utilization                    56.8%             59.4%
stage time (s)                 183               174
=============================  ================  ====================

The latency spread of ``core_clk`` is taken between the early arrival of
the earliest sink and the late arrival of the latest one, so it is wider than
the skew that the specification limits. Sign-off's own skew and port-skew
figures were not read at this stage. No scheduled offset was applied.
