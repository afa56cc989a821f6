voq rtl 1: register names lost in the top's synthesis
=====================================================

The sign-off run on the top's first routed layout (record voq_route_3) left
the ``rtl`` check open on three items, while ``equiv`` and every gate-level
bench run passed::

   fail outputs: 2 of 1215 outputs differ from the RTL: axi_bresp[0], axi_bresp[1]
   fail registers: 4515 of 11269 registers' next states differ from the RTL: u_enqueue.u_free_cache.count[1][0], ...
   fail macros: 67 of 2611 macro inputs differ from the RTL: u_port3/deq_cells[2], u_port3/deq_valid, u_port3/frm_ready, ...
   note: 220 registers of the RTL have no partner: u_enqueue.u_free_cache.count[4][7], ...
   note: 231 registers of the final netlist have no partner: u_dequeue.u_head_state._19725_, ...

Of the 4,515 registers, 133 were proved different and 4,382 could not be
compared because their next state reads a register with no partner.

Cause
-----

The routed netlist's 11,517 flops carry exactly the instance names of the
synthesized netlist, so the scan swap, repair and routing renamed nothing.
The names were lost in synthesis. The slang reader takes every unpacked
array as a memory, and in the free cache and the read buffer each port of these arrays
reads or writes whole groups of words, so ``opt_mem_widen`` stored them as
fewer, wider words before ``memory_map`` turned them into flops:

=====================================  ==================  ==================
Array                                  RTL                 synthesized
=====================================  ==================  ==================
free cache ``count``                   8 x 9 bits          2 x 36 bits
``read_pointer``, ``write_pointer``,   8 x 8 bits          2 x 32 bits
``older``
``alloc_stage_index``,                 2 x 32 bits         1 x 64 bits
``push_land_index``
read buffer ``slot``                   3 x 528 bits        1 x 1,584 bits
three two-entry arrays of 2 bits       2 x 2 bits          1 x 4 bits
=====================================  ==================  ==================

Flop ``count[1][0]`` of the netlist therefore holds ring 4's bit 0, and the
check paired it with the RTL's ring 1 by its name, so it was proved
different. The output registers of three read ports of the head state's
tag table and the address registers of two more read ports (the head
state's free list and the read buffer's order list) had been folded into
those ports by ``memory_dff``, and 13 flops came back from them with
generated names (``u_dequeue.u_head_state._19725_``).
Every register, output and partition input whose next state reads one of
these could then not be proved, which reached the free cache's index
stores, the write arbiter, the head state, ``deq_valid`` and ``frm_ready``.

Fix
---

``flow/voq/canonicalize.tcl``, which ORFS runs after reading the RTL
(``SYNTH_CANONICALIZE_TCL`` in ``flow/voq/config.mk``), maps the arrays to
flops before synthesis proper with ``memory -nowiden -nordff``. Each word
then keeps its element's name (``count[4][7]``), and no register is folded
into a read port. The Makefile lists the script among the inputs of
the synthesis stage. The partition's synthesis is unchanged, because its
check passes.

The RTL is unchanged, so the check could be run on the synthesized netlist
alone. Each netlist was linked with the kit's and the partition's LEFs and
written as a database (``read_verilog``, ``link_design voq``,
``write_db``), and a copy of ``signoff/voq.toml`` that named that
database and netlist under ``[files]`` was run with
``signoff run COPY --only rtl -j 1``. The old synthesis alone fails as the
routed layout did, and the new one passes::

   FAIL  rtl          3 of 6 items passed, 379 s
           fail registers: 4517 of 11269 registers' next states differ from the RTL: ...

   PASS  rtl          7 of 7 items passed, 232 s
           note: not a full proof: 114 of 38374 compare points rest on 20000 random cycles
           (u_enqueue.u_free_cache.ecc_corrected, u_enqueue.u_free_cache.g_buffer[0].u_buffer.u_store.data[293], ...)

==============================  =================  =================  ===================
rtl item                        routed layout      old synthesis      new synthesis
                                (voq_route_3)      alone              alone
==============================  =================  =================  ===================
outputs                         2 of 1,215 differ  2 of 1,215 differ  1,215 proved
registers                       4,515 of 11,269    4,517 of 11,269    11,446 of 11,560
                                differ             differ             proved, 114 random
macro inputs                    67 of 2,611        67 of 2,611        2,611 proved
                                differ             differ
RTL registers without partner   220                220                0
netlist registers without       231                177                0
partner
random runs                     --                 --                 64 of 20,000 cycles,
                                                                      no difference
==============================  =================  =================  ===================

The 114 points on random runs are the free cache's ECC flag and 113 data and
count bits of its index buffers and push queue. The same configuration copy
passed ``gatesim`` on the new netlist (24 of 24 items, 277 s), and
``signoff run signoff/voq.toml --early`` on it passed ``lock``, ``sdc``,
``constrained`` and ``exceptions``.

The new synthesis (``flow/synth_count.py`` and Yosys's area report) against
the synthesized netlist of voq_route_3:

========================================  ==========  ==========
Figure                                    before      after
========================================  ==========  ==========
cells                                     68,585      68,374
flops                                     11,517      11,504
SLVT                                      37.9%       33.0%
area                                      19,696.9    19,632.8
                                          um2         um2
``size`` cells, buffers and ties aside    60,729      60,818
========================================  ==========  ==========

Not run
-------

No layout has been built from the new synthesis, so the routed top's
``rtl`` row stays open until ``make top`` rebuilds it. Its timing, hold
buffers and the scan swap's register names on the new netlist are not
known yet. On the synthesized netlist alone ``structure`` fails on the scan
ports and partition supplies that only the layout connects, which was not
judged here.
