Integration of embroider-voq
============================

embroider-voq is hardened as two levels. The port partition ``voq_port`` is
placed four times (``u_port0`` to ``u_port3``) inside the top ``voq``, and
you place ``voq`` as one block with the memory controller in its notch. This
guide gives what the chip needs from the block and what the block needs from
the chip. The ports and registers are specified in *Interface of
embroider-voq*, and the floorplan and clocking in *Specification of
embroider-voq*.

The partition signs off, and the top's whole sign-off run passes every
check but its IR check, which stays open as a tool item, so the design as
a whole is not signed off. Both levels of the current RTL were built from
a clean clone of commit 4b7e469 by ``make signoff`` (record release_1),
and release 1.0 is that build. Every figure below names the run record
under ``runs/`` that produced it. Figures that name no record come from
the top's layout of record voq_route_14 after its sixth repair round and
the partition's layout of record voq_port_route_14, which were built from
the RTL before the free cache's spill offer was made to yield to a fill
request of its ring, and stand for release_1 only where release_1 gives
no figure of its own. Every timing figure rests on the SRAM macros'
typical-only views under a 10% derate, so it is an estimate.

Outline
-------

The block is an L. Its bounding box is 407.81 by 370.17 um (150,958 um2),
and the notch in its northeast corner runs from (271.890, 246.780) to the
box's corner, 135.92 by 123.39 um (16,771 um2). The notch is kept free of
cells, wires and supply straps on every layer, and the LEF gives no
obstruction there, so you can place the memory controller in it. The LEF's
SIZE is the bounding box, because the kit's technology LEF has no overlap
layer, so the L is carried by the obstructions alone. Keep this in mind if
your placer checks overlap by SIZE.

Each partition is a rectangle of 215.57 by 89.91 um. The four stand in a
column along the west edge with port 0 southmost.

Pins
----

Every pin lies on an edge of the L. Signal pins use M4 on vertical edges and
M5 on horizontal ones, and the block routes signals up to M7.

======================================  ==================================  =====  ========================
Interface                               Edge                                Layer  Extent along the edge
======================================  ==================================  =====  ========================
MAC ports ``mack_*`` (1,052 pins)       west                                M4     y 1.3 to 368.7 um, port
                                                                                   0 southmost
``mac_clkk``, ``mac_rst_nk``            west, at partition k's middle       M4     y 45.7, 138.3, 230.9
                                                                                   and 323.5 um
memory write port ``mem_wr_*``          the notch's west edge (x 271.89)    M4     y 248.8 to 368.9 um
(611 pins)
memory read port ``mem_rd_*`` and       the notch's south edge (y 246.78)   M5     x 277.9 to 406.5 um
``mem_rsp_*`` (624 pins)
``core_clk``, ``cfg_clk``               the notch's south edge, beside its  M5     x 273.9 and 274.9 um
                                        inner corner
fabric port ``fab_*`` (531 pins)        east, below the notch               M4     y 17.1 to 118.8 um
AXI4-Lite ``axi_*`` (114 pins)          south                               M5     x 304.2 to 405.9 um
``core_rst_n``, ``cfg_rst_n``, scan     south, under the spine              M5     x 233.6 to 275.1 um
ports, ``test_mode``
======================================  ==================================  =====  ========================

The pins on the notch's edges have one end on the edge and lie just outside
the notch. The memory controller's pins must meet them there.

Clocks
------

The table gives the insertion delay from each clock pin to the block's
registers and macro pins, earliest to latest, as the hand-off Liberty
carries it in its clock tree paths. Each routed view's paths are measured
in the session that writes it, the partitions' own trees included, and
carry no derate, so you add your own OCV. ``make handoff`` wrote these views
from the layouts of records voq_route_14 (sixth repair round) and
voq_port_route_14; the table gives the first entry of each pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

==================  =============  =============  ======================================
Clock pin           SS, early to   FF, early to   Note
                    late (ps)      late (ps)
==================  =============  =============  ======================================
``core_clk``        348.1 to       226.1 to       with derates at SS, flat: 624.1 ps
                    578.5          357.9          insertion, 238.0 ps skew
``cfg_clk``         528.7 to       322.8 to       balanced to the ``core_clk``
                    559.1          342.4          registers that it exchanges data with
``mac_clk0`` to     95.7 to 109.4  62.1 to 74.0   one buffer at the top, then the
``mac_clk3``                                      partition's own tree
partition           216.2 to       148.1 to       the partition's view alone
``core_clk``        349.0          234.5
partition           74.6 to 87.5   48.8 to 60.0   the partition's view alone
``mac_clk``
==================  =============  =============  ======================================

The flat figures come from the target scripts on the routed top with its
routed partitions (record voq_route_13), late at SS with derates. They are
over the specification's 595 ps of insertion and 100 ps of skew, because
the top's registers are balanced to the partitions' registers at about
555 ps. The MAC clocks pass flat.

Your clock tree must deliver these edges:

- ``core_clk`` at 1.125 GHz (888.9 ps).
- ``cfg_clk`` at half that rate, made by dividing ``core_clk`` in your clock
  generator, with its rising edges aligned to rising edges of ``core_clk``
  at the block's two pins. The block times paths between the two clocks as
  single core cycles with no synchronizer, and its constraints count no
  skew between the pins beyond the clocks' uncertainty (25 ps for setup and
  10 ps for hold). Any offset between the two pins must be added to the
  constraints as source latency before you time the block.
- ``mac_clk0`` to ``mac_clk3`` from each port's MAC at 390.625 MHz (2560
  ps), asynchronous to the core and to each other.

Port budgets
------------

Each budget is the delay outside the block, measured from the mean clock
arrival at the block's registers at each corner. The minimum delay of every
port is 0. The scan ports are timed only in the shift mode, where every
clock runs at 4000 ps.

=============================  ==============  ==========================  ==========
Interface                      Clock           Outside, functional mode    Shift mode
=============================  ==============  ==========================  ==========
MAC inputs ``mack_*``          ``mac_clkk``    1150 ps                     1150 ps
memory write and read ports    ``core_clk``    310 ps, in and out          310 ps
fabric port                    ``core_clk``    400 ps, in and out          400 ps
AXI4-Lite                      ``cfg_clk``     900 ps, in and out          900 ps
``scan_in``, ``scan_out``      each chain's    not timed, gated off        300 ps
                               clock
``scan_en``, ``test_mode``     ``core_clk``    held at 0                   held at 1
raw resets                     its domain's    not clocked, bounded below  300 ps
                               clock
=============================  ==============  ==========================  ==========

The constraints take a ``BUFx4_ASAP7_75t_L`` driver on every input and a
load of 10 fF on every output, 4 fF on the memory ports' outputs in the
functional mode. The raw resets are bounded to one core cycle (888.9 ps)
from the pin to their synchronizers and carry no hold check. In the shift
mode ``test_mode`` takes each raw reset past its synchronizer to the flops
of its domain. The tester holds the resets high while it shifts, and a
change that it makes is timed like its other inputs, 300 ps after the clock
of the reset's domain (``core_clk`` for ``core_rst_n``), within one 4000 ps
cycle and with no hold check.

Power
-----

Supply enters on M9 from the chip's bumps. Each rail's bumps stand 43.2 um
apart in both directions, the VSS rows half a pitch above the VDD rows, and
none over the notch. Each bump is a 16 um pad over the M9 straps of its own
net. The block carries power on M8 and M9 (1.7 um straps, a pair every
5.4 um) and on M7 (0.544 um straps, a pair every 10.8 um), and drops it to
the partitions' M6 pins.

The static IR-drop limit of 3% a rail is taken entirely inside the block,
measured from the bumps: 2.0% for the top from the bumps to the partitions'
pins and 1.0% for each partition from its pins. No share of it is left to
the chip, so your package and bump drop must be budgeted on top of it. The
top's own cells read 0.74% on VDD and 0.77% on VSS (record voq_route_13), and the
partition 0.61% on VDD and 0.59% on VSS at sign-off (record
voq_port_route_14).

Resets
------

Every reset is active low and may be asserted at any time. Each is released
through a synchronizer of the domain that it resets, followed by two plain
flops.

=================  =====================================  ==========================
Reset              Clears                                 Minimum length
=================  =====================================  ==========================
``mac_rst_nk``     the MAC side of partition k            8 ``mac_clkk`` cycles
``core_rst_n``     the core side of every partition and   32 ``core_clk`` cycles and
                   the top's state                        8 cycles of each
                                                          ``mac_clkk``
``cfg_rst_n``      the AXI4-Lite handshake only           8 ``cfg_clk`` cycles
=================  =====================================  ==========================

The resets may be asserted alone or together, in any order, and every clock
must run during each of them. After ``core_rst_n`` rises, the block runs an
initialization pass of at most 260 core cycles (``STATUS.init_done`` low)
before it takes a frame or issues a read. The memory controller's port
logic and the fabric's credit logic must reset with ``core_rst_n``.

Scan
----

The block has 24 chains, each inside one clock domain. Chains 4k to 4k+2 run
on ``core_clk`` and chain 4k+3 on ``mac_clkk`` in partition k, chains 16 to
22 on ``core_clk`` at the top and chain 23 on ``cfg_clk`` (record
voq_scan_1).

===========================  ====================  ======
Chains                       Clock                 Length
===========================  ====================  ======
0, 4, 8, 12                  ``core_clk``          1,701
1, 2, 5, 6, 9, 10, 13, 14    ``core_clk``          1,702
3, 7, 11, 15                 ``mac_clkk``          284
16, 17, 19, 21               ``core_clk``          1,630
18, 20, 22                   ``core_clk``          1,631
23                           ``cfg_clk``           100
===========================  ====================  ======

To shift, hold ``test_mode`` and ``scan_en`` at 1 and run every clock at 250
MHz. ``test_mode`` routes each reset port past its synchronizer and opens
the gates beside the scan ports. In functional operation both are 0 and
every ``scan_out`` reads 0. A chain inverts when its length is odd, because
the kit's scan flop has only an inverted output.

The neighbours
--------------

*Interface of embroider-voq* states the rules in full. In brief, the memory
controller takes beat 1 of a write in the cycle after beat 0, takes every
read request presented and keeps room for 8 after it lowers
``mem_rd_ready``, returns each tag's two beats back to back, and returns
every read within 100 core cycles for the full read rate. The fabric assumes
8 credits for each destination after a core reset and returns exactly one
credit for each frame taken.

Views
-----

``make handoff`` writes the views of both levels into
``build/voq_port/handoff`` and ``build/voq/handoff`` from the routed
layouts. Nothing there is committed.

=========================================  ======================================================
File                                       Contents
=========================================  ======================================================
``6_final.gds``                            layout, the top's with the partitions and macros
                                           merged
``LEVEL.lef``                              abstract, the top's with the notch free on every
                                           layer
``LEVEL_slow.lib``, ``LEVEL_fast.lib``,    timing model at SS, FF and TT, each written in a
``LEVEL_typical.lib``                      session of its corner alone, from the level's
                                           constraints without their driving cell
``LEVEL.v``                                netlist
``LEVEL_slow.spef``, ``LEVEL_fast.spef``,  parasitics for each corner
``LEVEL_typical.spef``
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    constraints of each mode
=========================================  ======================================================

The kit's extraction has one set of rules, with no corner of its own, so
the three SPEF files hold the same extraction of the final layout. Each
mode's SDC is the mode's clock file followed by the level's common file,
the order in which sign-off reads them. The common file sources
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets every port
budget against the mean clock arrival of the built tree, so your timer
needs that file or must put the budgets against the clock instead.

The macros have typical views only, so every Liberty of the block carries
their 10% derate through its arcs, and the SS and FF views are estimates
for every path that passes a macro.

Offsets and hold buffers
------------------------

``runs/offsets.rst`` lists every scheduled clock offset with its clock pin,
size, the path that it serves, setup through the pin with and without it,
hold at FF and the sink's arrival against 595 ps. On records voq_route_14
(sixth repair round) and voq_port_route_14 the top carries the ring
macro's early offset and ten late offsets on the free cache's allocation
stage, and the partition its admit stage's late offsets.

``runs/hold_buffers.rst`` gives the hold buffers by level and by class. On
the same layouts they take 9.32% of the top's standard-cell area, 6.62% of
the partition's and 7.61% flat, against under 10% at each level.

Open items
----------

These misses stand in ``signoff/pending`` and in the README with their
figures, from the top of record voq_route_14 after its sixth repair round
over the partition of record voq_port_route_14, whose views and GDS the
top merges. The partition signs off, and the top's whole run passes every
check but the IR check.

=============================  =================================================================
Item                           Figure and record
=============================  =================================================================
partition base tree            314.5 ps from the clock pin against 250 ps (voq_port_route_14)
``core_clk`` across levels     624.1 ps insertion, 624.1 ps base tree, 247.6 ps skew
                               (voq_route_14)
top scheduled offsets          the ring macro's early offset 146.6 ps against 120 ps, and
                               allocation-stage sinks up to 624.1 ps against 595 ps
                               (voq_route_14)
top IR drop                    the sign-off check reads one node for each partition (2.073% on
                               VDD, 2.5696% on VSS), a tool item, while the top's own cells read
                               0.74% and 0.77% (voq_route_13)
=============================  =================================================================
