voq_port placement 9: beat halves on separate control flops
===========================================================

The beat register's lower half still picks the bank by the load flag, but
its upper half now takes bank 1 whenever no first beat waits, which
includes the load cycle, and the second beat once ``frm_ready`` takes the
first. Each of the load flag, the hold term and the waiting flag now
drives 256 beat flops instead of 512, without a duplicate flop that
synthesis would merge. The constraints are run 8's.

Only six endpoints fail, all in the flush sweep's age subtract::

   106.8  106.8 ^ u_admit/_39152_/QN (SDFHx1_ASAP7_75t_L)   (47.2, 68.0)
    91.6  249.8 ^ u_admit/place7190/Y (BUFx5_ASAP7_75t_L)    (30.0, 79.1)
   ...
    53.0  825.4 ^ u_admit/_33388_/Y (XNOR2x2_ASAP7_75t_SL)   (46.3, 74.5)
    46.3  871.7 ^ u_admit/_33391_/Y (OA21x2_ASAP7_75t_SL)    (124.5, 74.5)
                 -36.7   slack (VIOLATED)

The next endpoints are ``frm_ready`` into the beat register at +1.9 ps and
more. The sweep index selects a stamp among 32 and the age is subtracted in
the same cycle. Run 10 takes up that path.

=========================  ====================  =====================
figure                     run 8                 run 9
=========================  ====================  =====================
WNS, core_clk (ps)         -80                   -37
TNS (ns)                   -7.3                  -0.13
failing endpoints          258                   6
worst path                 u_pack loading to     u_admit sweep index to
                           u_pack frm_data       visit_age
cells                      34,686                33,735
utilization                57.0%                 56.7%
SLVT share                 14.2%                 16.5%
placement time (s)         165                   210
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL, and ``make check`` and the
early sign-off of the placed database passed. Hold, clock tree, routing and
the fast corner were not checked.
