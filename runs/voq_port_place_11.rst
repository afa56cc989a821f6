voq_port placement 11: threshold-write sum chosen after the read
================================================================

The next-headroom read now selects among the queues' values with only the
dequeue applied, and the threshold write's sum, which arrives late from its
adder, is chosen after that select by comparing the written queue's index
with the next queue's index. The per-queue selects for the write-back are
unchanged.

The threshold-write path no longer fails, but the dequeue now limits the
loop::

   u_admit/dequeue_selected[9] -> u_admit/headroom_now[17]   -106.6
   u_admit/dequeue_selected[14] -> u_admit/headroom_now[15]  -102.7
   u_admit/candidate_valid -> u_admit/headroom_now[6]         -62.3

The dequeue reaches the adders through the 32-way AND-OR of the one-hot
dequeue word with the selected queue, then the step select, the adder and
the forward into the next-headroom flops.

=========================  ====================  =====================
figure                     run 10                run 11
=========================  ====================  =====================
WNS, core_clk (ps)         -104                  -107
TNS (ns)                   -0.77                 -17.3
failing endpoints          not taken             376
worst path                 u_pack frm_data[384]  u_admit dequeue_selected
                           to frm_data[384]      to headroom_now
cells                      34,691                34,558
utilization                57.1%                 57.1%
SLVT share                 15.0%                 13.8%
placement time (s)         218                   166
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. This state was not committed
on its own.
