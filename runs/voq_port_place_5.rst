voq_port placement 5: slot count from cell_valid
================================================

Run 4's worst path ran from the frame-busy flop through ``flush_go`` into
the adders, because the slot count that a grow uses was chosen by
``flush_go``. A cell in the admit stage always uses one slot and only a
flush grows an empty stage, so the count is now chosen by ``cell_valid``,
a flop. The floorplan is run 4's.

The admit paths improved as expected, but the placement changed around the
banks, and two other groups failed::

   161.9  161.9 v u_pack/frm_data[30]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
    68.5  230.4 v u_pack/place8385/Y (BUFx10_ASAP7_75t_L)  (80.8, 7.8)
   133.2  363.5 v u_pack/place8384/Y (BUFx10_ASAP7_75t_L)  (211.9, 51.0)
                -158.2   slack (VIOLATED)

   u_admit/selected -> u_admit/read_entry        -130.6
   u_admit/apply_change -> u_admit/headroom_now   -46.3

Fifteen beat flops (bits 4 to 40, whose pins stand lowest, beside bank 2)
were pushed out of the bank row to its west side at x = 72 to 80 um. The
read-entry path is the stall: the selected queue's full flag is read
through the one-hot select, and ``advance`` then enables about 550 flops of
the read pipeline.

=========================  ====================  =====================
figure                     run 4 (3d034b3)       run 5
=========================  ====================  =====================
WNS, core_clk (ps)         -25                   -158
TNS (ns)                   -1.9                  -11.2
failing endpoints          173                   663
worst path                 u_pack first_waiting  u_pack frm_data[30]
                           to u_admit headroom   to frm_data[30]
cells                      34,179                35,174
utilization                56.9%                 57.4%
SLVT share                 12.3%                 10.6%
placement time (s)         159                   164
=========================  ====================  =====================

The bench passed 20 of 20 items on this RTL. This state was not committed
on its own.
