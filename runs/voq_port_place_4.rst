voq_port placement 4: banks face east
======================================

The banks are now placed MY, so their pins face east into a channel toward
the beat register and the east pins, at the same positions as before. The
read data of each bank now leaves at x = 121, 161 and 200 um instead of
88, 127 and 167 um, and no beat source lies west of the banks. The RTL is
run 3's.

The beat flops now lie between x = 140 and 215 um (31, 112, 146 and 223 of
512 in the 20 um bins from 140 up), and no beat output fails. The worst
path runs from the frame-busy flop in ``frame_pack`` through the admit
stage's stall into the fill loop::

    89.2   89.2 v u_pack/first_waiting$_SDFFE_PN0P_/QN     (181.4, 61.8)
    59.0  268.0 v u_admit/_24001_/Y (AND3x1_ASAP7_75t_SL)   (56.2, 59.7)
    ...
    54.4  773.5 ^ u_admit/_24878_/Y (XOR2x2_ASAP7_75t_SL)   (114.0, 60.2)
    28.7  859.9 ^ u_admit/_34197_/Y (AO22x1_ASAP7_75t_SL)   (89.8, 50.2)
                 -24.7   slack (VIOLATED)

   u_pack/first_waiting -> u_admit/headroom_now  -19.1
   u_pack/first_waiting -> u_admit/apply_base    -15.0
   scan_en -> u_admit/threshold                  -10.3
   frm_ready -> u_pack/frm_data                   -2.5

The busy flag reaches the adders because the slot count that a grow uses
was chosen by ``flush_go``, which depends on it. Run 5 takes that up.

=========================  ====================  =====================
figure                     run 3                 run 4
=========================  ====================  =====================
WNS, core_clk (ps)         -176                  -25
TNS (ns)                   -9.8                  -1.9
failing endpoints          583                   173
worst path                 frm_ready to          u_pack first_waiting
                           u_pack frm_data       to u_admit headroom
cells                      34,377                34,179
utilization                57.2%                 56.9%
SLVT share                 12.3%                 12.3%
placement time (s)         147                   159
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL, and ``make check`` and the
early sign-off of the placed database passed. Hold, clock tree, routing and
the fast corner were not checked.
