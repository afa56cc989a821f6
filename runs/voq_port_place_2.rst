voq_port placement 2: beat enable, dequeue register and east strip
===================================================================

Run 1 left five groups of paths beyond the target, the widest being
``frm_ready`` into the beat register (-244 ps). This run changes the RTL of
``frame_pack`` and ``port_admit`` and the partition floorplan, and is again
``make port THREADS=4`` at SS with ideal clocks, scan flops, OCV derates and
25 ps of uncertainty, without ``repair_timing``.

Fixes
-----

- ``frame_pack``: the top takes beat 1 in the cycle after beat 0, so
  ``frm_ready`` now only clears the waiting first beat, and an assertion
  holds the top to that rule. The beat register loads in every cycle except
  while a first beat waits and ``frm_ready`` is low, and its choice between
  the banks and the second beat comes from flops. ``frm_ready`` meets one
  mux before each flop instead of two.
- ``port_admit``: each dequeue is registered once more beside the arrays as a
  one-hot word, so it reaches the fill loop from flops and only picks the
  step that the adders take. It lowers the fill count one cycle later than
  before. A threshold write keeps its queue as a one-hot word and takes the
  headroom into a flop one cycle before it applies the change, with the
  value that the admit stage or a dequeue writes in that cycle.
- Floorplan: a 15.12 um strip of rows is left between the last bank and the
  east edge, because the port buffers of pins beside bank 2 stood up to
  127 um from their pins (``core_rst_n`` at x = 90, ``frm_ready`` 65 um from
  its logic). ``frm_ready`` moves to the middle of the beat pins.

A version that also returned register reads a cycle later failed the
bench's ``backlog`` run (``read of queue 56 comes 9 cycles after its
earliest grant``), so register reads keep their two-cycle response.

Worst paths after the change
----------------------------

The fill loop is the worst path again::

     69.6   69.6 ^ u_admit/selected[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     38.3  107.8 ^ u_admit/place7325/Y (BUFx10_ASAP7_75t_L)
     ...
     30.3  717.2 ^ u_admit/place5106/Y (BUFx10_ASAP7_75t_L)
     71.7  789.0 ^ u_admit/_28896_/Y (AND2x2_ASAP7_75t_SL)
     27.3  874.2 ^ u_admit/_32704_/Y (AO221x1_ASAP7_75t_SL)
                  -38.8   slack (VIOLATED)

   u_pack/frm_data[457] -> frm_data[457]      -33.3
   u_admit/selected     -> u_admit/room       -17.2
   u_admit/selected     -> u_admit/apply_base -12.2
   frm_ready            -> u_pack/frm_data     -6.3

Figures
-------

=========================  ====================  =====================
figure                     run 1 (98edaad)       run 2
=========================  ====================  =====================
WNS, core_clk (ps)         -244                  -39
TNS (ns)                   -110                  -3.6
failing endpoints          1,753                 302
worst path                 frm_ready to          u_admit selected to
                           u_pack frm_data       headroom (fill loop)
cells                      34,664                34,266
utilization                57.1%                 57.0%
SLVT share                 14.2%                 12.4%
placement time (s)         134                   137
=========================  ====================  =====================

The bench (``signoff run signoff/voq.toml --only design,bench``) passed 20
of 20 items on this RTL, and ``make check`` and the early sign-off of the
placed database passed. Hold, clock tree, routing and the fast corner were
not checked.
