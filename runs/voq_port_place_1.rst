voq_port placement 1: headroom form of the fill loop
=====================================================

The admit stage keeps a signed headroom (threshold less fill count) and a
room flag for each queue instead of the fill count, so that the accept
decision reads one flag. ``frame_pack`` holds a waiting first beat in its own
flop, and ``FILL[q]`` is read in two cycles as threshold less headroom. The
run is ``make port THREADS=4`` at SS with ideal clocks, scan flops, OCV
derates and 25 ps of uncertainty, without ``repair_timing``.

Worst paths
-----------

The worst path is now ``frm_ready`` into the 512 beat flops, and the beat
outputs come second::

   500.0  500.0 ^ input external delay
   141.9  649.3 ^ input46/Y (HB3xp67_ASAP7_75t_L)
    79.7  728.9 ^ u_pack/place9526/Y (BUFx3_ASAP7_75t_L)
    54.8  783.7 ^ u_pack/place9518/Y (BUFx10_ASAP7_75t_L)
    68.8  852.6 ^ u_pack/place9516/Y (BUFx8_ASAP7_75t_L)
   174.9 1027.5 ^ u_pack/_8532_/Y (AO211x2_ASAP7_75t_R)
                -244.4   slack (VIOLATED)

   u_pack/frm_data[41] -> frm_data[41]        -143.8
   u_regs/deq_number   -> u_admit/room[23]    -101.1
   u_admit/apply_selected -> u_admit/room     -87.5
   u_regs/request_addr -> u_admit/pending_old -77.6
   u_admit/selected    -> u_admit/headroom    -71.7 (the fill loop)

Diagnosis
---------

The port buffer of ``frm_ready`` stands at the pin (215, 54) and drives
65 um of wire to the beat logic at x = 150, and the enable then fans out to
512 flops through three buffer levels and a two-level hold mux. The beat
flops sit at a mean x of 158 um, between the bank read pins (x = 104, 143,
183) and the east pins (x = 217), so the outputs cross up to 145 um. The
fill loop itself now misses by 72 ps, down from 116 ps on the committed
RTL, but the dequeue index, registered at the east pins, reaches the
admit logic at x = 50 to 110 after 130 um and then still selects between
the sums.

Figures
-------

=========================  ===========  ==========
figure                     committed    this run
=========================  ===========  ==========
WNS, core_clk (ps)         -116         -244
TNS (ns)                   -131         -110
worst path                 fill loop    frm_ready to frm_data
cells                                   34,664
utilization                             57.1%
SLVT share                              14.2%
placement time (s)                      134
=========================  ===========  ==========

The committed column is from an earlier placement of the same flow and is
not rerun here. Hold, routing and the other corners were not checked.
