Flat timing trial on the top's global route
===========================================

Commit 8dbede8, ``tests/flat_timing/run.py`` with ``THREADS=1`` and these
inputs, named by options since the top has no final netlist or SPEF yet:

======================  ======================================================
Input                   Source
======================  ======================================================
partition netlist       hand-off netlist of the routed partition (record
                        voq_port_route_5, 41,726 cells)
partition parasitics    that layout's extracted SPEF, read into each copy
top netlist             written from the top's second global route (the one
                        merged at commit 873e6e1: 76,415 cells, 36,465 of
                        overflow), by ``--top-database``
top parasitics          estimated from that global route
                        (``estimate_parasitics -global_routing``)
======================  ======================================================

The top's parasitics are estimates, its tree has no hold repair, and its
placement predates the scan ports' gates, so this run shows what the flat
view finds rather than sign-off figures. Every SRAM figure rests on the
typical-only views, derated by 10%. The four flat sessions took 248 to
327 s each, in about 4 GB, and the partition alone 25 to 40 s.

Every cell linked, four copies as the ``voq_port`` module, every SPEF name
was found, and each copy had 17 synchronizer first stages bounded. The
run fails, on its slack and on two findings::

  FAIL FF func: hold slack -117.8 ps
  FAIL FF shift: 9 unconstrained endpoints
  FAIL SS func: 96 timed paths on the scan ports in the functional mode
  FAIL SS func: setup slack -1448.7 ps
  FAIL SS shift: 9 unconstrained endpoints

=================  ============  ===========  ============================================
Corner and mode    WNS           TNS          worst path
=================  ============  ===========  ============================================
SS func, setup     -1448.7 ps    -84.120 ns   ``scan_in[12]`` to an SI pin in ``u_port3``
SS func, from a    -280.1 ps                  ``u_router/part_req_addr[8]`` to
register                                      ``u_port3/u_regs/request_addr[8]``
SS shift, setup    +1617.4 ps    0            ``scan_in[12]`` to the same SI pin
FF func, hold      -117.8 ps     -34.950 ns   inside ``u_free_cache``, at the top
FF shift, hold     -117.8 ps     -34.885 ns   the same
=================  ============  ===========  ============================================

At SS in the functional mode the scan inputs are timed into the partitions'
chains (96 paths, the worst -1448.7 ps), because this placement has no
gates and the functional constraints no longer drop the scan ports' setup
checks. A placement of the current flow has the gates (record
voq_scan_ports_1), and the check then finds none. The worst path that a
register launches goes from the top's register router into partition 3's
request register, and each partition's edge reads as follows:

==========  =======================================  ======================================
Copy        worst setup through its pins, SS func    worst hold through its pins, FF func
==========  =======================================  ======================================
u_port0     -54.2 ps, ``frm_data[7]`` into the       -102.1 ps, ``enq_valid[0]`` into
            write arbiter                            ``u_regs/enq_seen``
u_port1     -170.0 ps, ``scan_in[4]``                -114.2 ps, ``enq_valid[1]`` into
                                                     ``u_regs/enq_seen``
u_port2     -832.2 ps, ``scan_in[8]``                +31.3 ps, ``mac2_queue[0]``
u_port3     -1448.7 ps, ``scan_in[12]``              +12.7 ps, ``frm_data[416]`` into the
                                                     arbiter's hold register
==========  =======================================  ======================================

The hold misses at the partitions' pins come from the trees. On the worst
one the top's launching flop sees its clock 321.9 ps after the pin and
``u_port1``'s capturing flop 568.4 ps after it, at FF. Those 246 ps of
skew meet 117 ps of data path, four of the partition's own hold buffers
included.

Inside each copy the worst paths are those of the partition alone, to the
tenth of a picosecond:

=============================  ==============  ==============  ==========
Path inside each copy          flat            alone           difference
=============================  ==============  ==============  ==========
setup at SS, ``request_addr``  -114.7 ps       -114.7 ps       0.0 ps
to ``response_headroom``
hold at FF, ``op_data`` to     +3.1 ps         +3.1 ps         0.0 ps
bank 0's write data
=============================  ==============  ==============  ==========

Both ends of these paths hang from the partition's own tree, and the
reconvergence pessimism of the shared path above them is removed, so the
top's tree does not move them. The 4 to 6 ps of hold lost flat that has
been seen elsewhere is not seen on this worst path. Only the worst path of
each copy was compared, not every endpoint.

In the shift mode nine endpoints are unconstrained at both corners:
``u_axi/core_in_reset`` at the top, and in each copy
``u_fifo.reset_history[0]`` and ``u_fifo.u_mac_reset_sync.stage1``. These
are reset indications whose only source in shift is a raw reset port
through the test-mode bypass. The top's own early check on its placement
did not report them, and they were not looked into further.

Both bad cases failed on their own fault: the partition's netlist with its
module renamed (``4 cells are not linked``), and
``tests/cases/flat_wrong_design.spef`` read as the top's parasitics
(``8 names ... not found in the netlist``).

The clock script of the target scripts was run on the same files
(``tests/targets/flat_timing.tcl`` in ``sta`` with ``PORT_NETLIST``,
``PORT_SPEF``, ``TOP_NETLIST`` and ``TOP_SPEF`` set), at SS:

===========  ==============  ==============  =================================
Clock        insertion       skew            limit
===========  ==============  ==============  =================================
core_clk     830.8 ps        337.2 ps        595 ps (450 base tree), 100 ps
cfg_clk      791.1 ps        7.7 ps          595 ps, 100 ps
mac_clk0..3  156.3-156.7 ps  18.8 ps         350 ps, 80 ps
===========  ==============  ==============  =================================

The latest core_clk sink is ``u_port0/u_pack/frm_data[215]`` and the
earliest ``u_port3/u_admit/headroom[28][8]``, 396.3 ps apart from the
earliest early arrival to the latest late one.

Not run: the top's detailed route and extraction, so no flat figure here
is a sign-off figure.
