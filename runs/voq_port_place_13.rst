voq_port placement 13: frame busy kept beside the admit stage
=============================================================

The admit stage now keeps the frame output's busy state in its own flops: a
copy of the load flag, formed from its own operation register, and the
beat register's busy flag of the last cycle. A first beat that waited in the
last cycle counts as still waiting, so a frame can start at most every
four cycles instead of three, and never earlier than the beat register is
free. The stall is formed from local flops only.

Only the ``frm_ready`` tree fails, by 15 ps at most, on 38 beat flops::

   500.0  500.0 ^ input external delay
    95.0  596.7 ^ input46/Y (HB3xp67_ASAP7_75t_L)          (214.1, 62.1)
    43.0  639.7 v u_pack/_5925_/Y (NOR2x2_ASAP7_75t_SL)     (207.1, 58.3)
    63.1  702.8 v u_pack/place5032/Y (BUFx10_ASAP7_75t_L)   (207.7, 28.9)
    68.0  770.8 v u_pack/place5031/Y (BUFx10_ASAP7_75t_L)   (210.4, 12.4)
    41.4  812.2 ^ u_pack/_7050_/Y (NAND2x1_ASAP7_75t_R)     (206.8, 3.2)
    27.5  839.7 ^ u_pack/_7051_/Y (OA31x2_ASAP7_75t_SL)     (206.4, 3.5)
                 -15.1   slack (VIOLATED)

The port buffer of ``frm_ready`` is the kit's weakest (HB3xp67) and takes
95 ps, and beat flop 2 stands in the east strip beside bank 0 at y = 3 um.

=========================  ====================  =====================
figure                     run 12                run 13
=========================  ====================  =====================
WNS, core_clk (ps)         -62                   -15
TNS (ns)                   -0.68                 -0.14
failing endpoints          18                    38
worst path                 u_pack first_waiting  frm_ready to
                           to u_admit read_entry u_pack frm_data[2]
cells                      33,990                34,018
utilization                56.7%                 56.8%
SLVT share                 15.3%                 14.9%
placement time (s)         147                   277
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL (figures unchanged: 1 cell per
MAC cycle, 0.5 frames written and 0.5016 read per cycle, grant to read at
most 3 cycles), and ``make check`` and the early sign-off of the placed
database passed. Hold, clock tree, routing and the fast corner were not
checked.
