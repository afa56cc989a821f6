voq_port placement 12: dequeue match registered
===============================================

Whether the dequeue meets the admit stage's queue is now a flop, formed a
cycle ahead by comparing the dequeue index with each of the three sources
of the next queue (the read entry, the candidate and the held queue) and
choosing by the late advance, as the next-headroom read does. The fill
loop's step select then comes from flops only.

The fill loop no longer fails. The stall does::

   u_pack/first_waiting -> u_admit/read_entry[106]   -62.2
   u_pack/first_waiting -> u_admit/read_entry[100]   -61.7

The beat register's busy flag stands at x = 180 um, beside the east pins,
and the stall that it forms in the admit stage enables about 550 flops of
the read pipeline at x = 20 to 80 um.

=========================  ====================  =====================
figure                     run 11                run 12
=========================  ====================  =====================
WNS, core_clk (ps)         -107                  -62
TNS (ns)                   -17.3                 -0.68
failing endpoints          376                   18
worst path                 u_admit dequeue_selected  u_pack first_waiting
                           to headroom_now       to u_admit read_entry
cells                      34,558                33,990
utilization                57.1%                 56.7%
SLVT share                 13.8%                 15.3%
placement time (s)         166                   147
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. This state was not committed
on its own.
