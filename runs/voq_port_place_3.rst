voq_port placement 3: next headroom read ahead
===============================================

Run 2 closed to -39 ps with the fill loop as the worst path, which began at
the one-hot read of the selected queue's headroom (about 270 ps of select
buffers and AND-OR levels before the adders). This run reads the next
queue's headroom and room flag one cycle ahead into flops. A queue that
stays in the admit stage takes the loop's own result, and any other queue
the value that its register receives from a threshold write or a dequeue
in that cycle, so back-to-back cells of one queue still see each other in
one cycle. The flow and the floorplan are as in run 2.

The admit logic improved, but the beat register did not hold its place::

   500.0  500.0 v input external delay
    81.1  594.7 v input46/Y (HB3xp67_ASAP7_75t_L)          (181.4, 62.1)
   157.4  826.3 ^ u_pack/place5695/Y (BUFx2_ASAP7_75t_L)    (206.0, 10.0)
   170.3  996.6 ^ u_pack/_8000_/Y (OA31x2_ASAP7_75t_SL)     (38.4, 9.2)
                -176.1   slack (VIOLATED)

   u_pack/frm_data[159] -> frm_data[159]                  -142.3
   u_admit/dequeue_selected -> u_admit/headroom            -49.0

Sixteen beat flops were placed at x = 20 to 80 um, west of the banks,
whose read pins face west, and the ``frm_ready`` tree and the beat outputs
reached across the partition. ``frame_pack`` was unchanged from run 2, so
the beat paths depend on where the placer puts the beat flops between the
bank read pins and the east pins, and run 2's -6 ps was not a stable
figure. Run 4 addresses that.

=========================  ====================  =====================
figure                     run 2 (2237820)       run 3
=========================  ====================  =====================
WNS, core_clk (ps)         -39                   -176
TNS (ns)                   -3.6                  -9.8
failing endpoints          302                   583
worst path                 fill loop             frm_ready to frm_data
cells                      34,266                34,377
utilization                57.0%                 57.2%
SLVT share                 12.4%                 12.3%
placement time (s)         137                   147
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. This state was not committed
on its own, because its floorplan is replaced in run 4.
