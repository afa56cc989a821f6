voq_port placement 6: slot and full flag read ahead
===================================================

The slot count and full flag of the next queue are now read a cycle ahead
into flops, like the headroom in run 3, so the stall is formed from flops
(``cell_eligible``, ``full_now`` and the busy flags) and ``advance`` has its
whole cycle for its buffer tree. The floorplan is run 4's.

No admit path is worse than -30 ps, and the read-entry group is gone. The
beat register fell into the same shape as in run 5::

   u_pack/frm_data -> frm_data                   -142.5
   frm_ready -> u_pack/frm_data                   -61.8
   u_admit/visit_age (flush sweep)                -40.2
   u_admit/dequeue_selected -> headroom_now       -29.5

Again 15 beat flops, bits 4 to 13 and 29 to 40, stand west of bank 0 at
x = 72 to 80 um. Their pins are the lowest beat pins, beside bank 2, and
their read pins are at the south end of bank 0, so they start inside the
bank row and are pushed out to either side. In runs 2 and 4 they went
north, in runs 3, 5 and 6 west. Run 7 orders the banks so that this can't
take them far.

=========================  ====================  =====================
figure                     run 5                 run 6
=========================  ====================  =====================
WNS, core_clk (ps)         -158                  -142
TNS (ns)                   -11.2                 -19.3
failing endpoints          663                   539
worst path                 u_pack frm_data to    u_pack frm_data to
                           frm_data              frm_data
cells                      35,174                34,641
utilization                57.4%                 57.0%
SLVT share                 10.6%                 14.3%
placement time (s)         164                   434
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. The placement time rose with
the load of the machine (the grid stage took 44 s against 17 s in run 4).
This state was not committed on its own.
