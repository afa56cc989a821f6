voq crossings 1: the top's crossings by structure
=================================================

The top's first sign-off run (record voq_route_3, commit 1a4b53d) left the
crossings check open with 641 crossings that no entry named, and with its
reset and shift entries matching nothing from ``mac_rst_n0`` to
``mac_rst_n3``. The check was run again alone on the same layout, the
routed top of voq_route_3 with the partition of voq_port_route_5, once with
the configuration of commit 9bedd26 and once with that of commit 9eb8179::

   signoff run signoff/voq.toml --only crossings --out build/crossN -j 2

The check itself took 42 s in each run.

Before
------

At commit 9bedd26 the check read::

   OPEN  crossings    1 of 4 items passed, 42 s
       fail unlisted/func: 625 crossings with no [[crossing]] entry: u_axi.reg_req_addr[13] (cfg_clk) to u_router.request_valid[6] (core_clk), ...
       fail reset/core_rst_n: mac_rst_n0, mac_rst_n1, mac_rst_n2, mac_rst_n3: matches no crossing that an earlier entry has not taken
       fail other/core_rst_n: mac_rst_n0, mac_rst_n1, mac_rst_n2, mac_rst_n3: matches no crossing that an earlier entry has not taken
       note: if cfg_clk and core_clk keep a fixed phase, say so: related_clocks = [["cfg_clk", "core_clk"]]

Cause and fix
-------------

Register bus. 617 of the crossings run between ``u_axi`` on ``cfg_clk`` and
``u_router`` on ``core_clk``: the request fields and toggle one way, the
response toggle, data and code the other, and ``u_core_reset.hold2`` into
``u_axi.core_in_reset``. None has a synchronizer, and none needs one.
``cfg_clk`` is ``core_clk`` divided by two with rising edges aligned, the
functional constraints create both clocks in phase, and every path between
them is timed in one core cycle. The check takes two clocks as unrelated
unless the configuration declares them related, so it now does, and these
paths are left to the timer. In an OpenROAD session of their own on this
layout at SS, with its SPEF, the functional constraints and propagated
clocks, ``report_checks`` between the two clocks in each direction read::

   cfg_clk to core_clk  setup  u_axi/reg_req_toggle to u_router/request_valid[6]   slack 119.10 ps
   core_clk to cfg_clk  setup  u_router/reg_rsp_toggle to u_axi/axi_rdata[9]        slack 400.37 ps
   core_clk to cfg_clk  setup  u_core_reset/hold2 to u_axi/core_in_reset            slack 475.68 ps
   cfg_clk to core_clk  hold   to u_router/part_req_addr[4]                         slack  59.11 ps
   core_clk to cfg_clk  hold   to u_axi/axi_rdata[5]                                slack  28.61 ps

Tied partition output. Eight crossings run from ``u_port*.frm_queue[1]`` to
the write arbiter's ``slot_queue``. With two classes at 32 queues per port,
bit 1 of a queue number is always 0, and the partition drives the pin from
a ``TIELOx1`` through a ``BUFx2``. Its Liberty view gives the pin no arc, so
the check takes it as asynchronous. It is listed as static.

Reset entries. A partition's reset pins carry no check in its views, so
``mac_rst_nk`` reaches no register that the top sees. Its synchronizers sit
inside the partition and are listed in the partition's configuration. Both
reset entries now name only ``core_rst_n`` and ``cfg_rst_n``, whose four
crossings end on the first two flops of ``u_core_reset`` and
``u_axi.u_cfg_reset``.

Scan inputs. Run voq_route_3 counted 16 crossings from ``scan_in`` to the
partitions' scan inputs, and these runs count none. The constraints of
commit 1a4b53d put a false path on every scan port in the functional mode,
which made each an asynchronous input. Since the scan ports are gated by
``test_mode`` (record voq_scan_ports_1) the constraints give each scan input
a delay on its chain's clock and no exception, so the check takes it as a
synchronous input to that chain. This layout predates the gates, so its
functional mode times those 16 paths instead of holding them at 0. They
were not listed, and they end with the next routed top.

After
-----

At commit 9eb8179 the check read::

   FAIL  crossings    5 of 6 items passed, 42 s
       fail pending/*: nothing fails under the pending row voq:crossings: remove the row
       note: declared related, and left to timing where the SDC times them together: cfg_clk, core_clk
       note: listed with a reason, and not verified: other/core_rst_n, static/u_port*.frm_queue[1]

==================================  ==============  ==============  ==============
Figure                              voq_route_3     9bedd26         9eb8179
==================================  ==============  ==============  ==============
crossings found                     645             629             12
with no entry                       641             625             0
``cfg_clk`` to ``core_clk``         472             472             related
``core_clk`` to ``cfg_clk``         145             145             related
``scan_in`` to partitions           16              0               0
``u_port*.frm_queue[1]``            8               8               8, static
raw resets to synchronizers         4               4               4, reset
entries that match nothing          2               2               0
items passed                        1 of 4          1 of 4          5 of 6
==================================  ==============  ==============  ==============

The row ``voq:crossings`` in ``signoff/pending`` must now be removed,
because the check fails on a row under which nothing fails. A third run at
commit 9eb8179, with that row left out of the working copy only, read::

   PASS  crossings    5 of 5 items passed, 40 s

Not checked
-----------

The shift mode was not searched by the check, and the shift entry and the
static entry are taken on their reasons alone. Crossings inside a partition
are not seen at this level. The check reads structure only, and judges no
Gray coding, pulse width or stability of the register fields. The plan's
section on crossings now says where the partition's FIFO pointers leave
Gray code around a reset, which the partition's configuration does not say.
Hold between ``cfg_clk`` and ``core_clk`` was read at SS only, not at FF,
and no other check was run.
