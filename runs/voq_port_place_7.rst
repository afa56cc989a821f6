voq_port placement 7: first-beat banks nearest the beat pins
============================================================

Banks 0 and 1 feed the first beat from their read pins, and bank 2 only
loads the second-beat register, which has a whole cycle to reach the beat
register. The floorplan now places bank 2 westmost and bank 0 eastmost, so
that the beat flops whose pins stand beside the bank row are fed from the
bank next to the east strip. The RTL is run 6's.

All 512 beat flops now stand at x = 140 um or more (29, 79, 112 and 292 in
the 20 um bins from 140 up). Second-beat flops are spread as far west as
x = 0, which costs nothing because they feed the beat register a cycle
later. No beat output fails. The worst path is the scan enable tree::

   300.0  300.0 v input external delay
    41.8  354.8 v input311/Y (BUFx16f_ASAP7_75t_R)   (210.3, 41.6)
   119.6  474.4 v place8086/Y (BUFx10_ASAP7_75t_L)   (128.1, 61.8)
   113.6  588.0 v place8054/Y (BUFx10_ASAP7_75t_L)   (13.2, 75.3)
    35.7  623.7 v place8033/Y (BUFx10_ASAP7_75t_L)   (23.0, 75.3)
   196.2  819.9 v place8016/Y (BUFx5_ASAP7_75t_L)    (103.4, 80.2)
                 -40.3   slack (VIOLATED)

   u_admit visit_age (flush sweep)          -23.8
   u_regs/present -> backlog                -23.4
   u_admit/dequeue_selected -> headroom_now -19.9
   u_pack/loading -> u_pack/frm_data        -16.2
   frm_ready -> u_pack/frm_data             -15.4

=========================  ====================  =====================
figure                     run 6                 run 7
=========================  ====================  =====================
WNS, core_clk (ps)         -142                  -40
TNS (ns)                   -19.3                 -4.2
failing endpoints          539                   368
worst path                 u_pack frm_data to    scan_en to
                           frm_data              u_admit threshold SE
cells                      34,641                34,760
utilization                57.0%                 57.0%
SLVT share                 14.3%                 14.2%
placement time (s)         434                   288
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL, and ``make check`` and the
early sign-off of the placed database passed. Hold, clock tree, routing and
the fast corner were not checked.
