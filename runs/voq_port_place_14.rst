voq_port placement 14: banks lifted off the south edge
======================================================

Global route of placement 13 overflowed by 46,191 where the banks' read and
write data cross a neighbouring bank (record voq_port_route_1). The best of
three floorplan trials (trial C of record voq_port_route_2) stands the three
banks 12 um apart and 21.6 um above the core's south edge, so that those
buses can pass below the banks. It cut the overflow to 5,444. This run
places that floorplan, now in ``flow/voq_port/floorplan.tcl``, with
``make port THREADS=8`` on the RTL of commit 533b480.

The worst paths now run from the registered dequeue match into the fill
count, and from ``frm_ready`` into the beat register::

   -34.0  u_admit/dequeue_selected[15]$_DFF_P_/QN -> u_admit/headroom_now[10]$_SDFF_PN1_/D
   -23.6  u_admit/dequeue_selected[14]$_DFF_P_/QN -> u_admit/headroom[13][2]$_DFFE_PP_/D
   -21.4  frm_ready -> u_pack/frm_data[200]$_DFFE_PP_/D
   -19.2  u_pack/frm_queue[3]$_DFFE_PP_/QN -> frm_queue[3]

=========================  ====================  =====================
figure                     placement 13          placement 14
=========================  ====================  =====================
WNS, core_clk (ps)         -15                   -34
TNS (ns)                   -0.14                 -1.45
cells                      34,018                34,338
utilization                56.8%                 57.0%
SLVT share                 14.9%                 14.8%
global route overflow      46,191                5,444 (trial C)
placement time (s)         277                   278
=========================  ====================  =====================

Setup stays inside the placement target of about -44 ps, and the floorplan
check passes (four chains, 5,389 scan flops). The overflow figure comes from
the trial's own global route on the same floorplan. Global route was not run
again on this commit, and the remaining 5,444 of overflow still needs a
floorplan change before detailed routing.
