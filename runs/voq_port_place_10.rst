voq_port placement 10: stamp read split from the age subtract
=============================================================

Run 9's six failing endpoints were the flush sweep's age, which selected a
stamp among 32 and subtracted it from the time in one cycle. The visit stage
now registers the stamp and the time, and the candidate stage subtracts and
compares, so the sweep keeps its two stages and its timing.

The sweep no longer fails, but the placement moved elsewhere::

   165.9  165.9 ^ u_pack/frm_data[384]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    85.9  251.7 v u_pack/_4322_/Y (INVx1_ASAP7_75t_R)      (173.1, 53.7)
    59.8  311.5 v place6535/Y (BUFx2_ASAP7_75t_L)          (173.4, 63.5)
    55.9  367.4 v place3054/Y (BUFx3_ASAP7_75t_L)          (214.1, 74.8)
                 -104.5   slack (VIOLATED)

   u_admit/apply_selected -> u_admit/headroom_now   -95.0

Beat flop 384 was the last flop of scan chain 0, and its QN also drives
the ``scan_out[0]`` pin, 23.5 fF away without a buffer, because the chain
is stitched after the port buffers are placed. The threshold write's sum
reached the next-headroom flops through the per-queue selects and then the
32-way read.

=========================  ====================  =====================
figure                     run 9 (9cd934f)       run 10
=========================  ====================  =====================
WNS, core_clk (ps)         -37                   -104
TNS (ns)                   -0.13                 -0.77
worst path                 u_admit visit_age     u_pack frm_data[384]
                                                 to frm_data[384]
cells                      33,735                34,691
utilization                56.7%                 57.1%
SLVT share                 16.5%                 15.0%
placement time (s)         210                   218
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. The count of failing endpoints
was not taken. This state was not committed on its own.
