voq_port placement 8: scan enable bounded by the shift period
==============================================================

Run 7's worst path was the scan enable tree (-40 ps), timed in the flow's
constraints as a core-clock input with 300 ps outside and 5,400 scan-enable
pins inside. ``scan_en`` is low through functional operation and changes
only between the tester's shift and capture cycles at 250 MHz, and neither
sign-off mode times it (the functional mode holds it at 0, the shift mode
at 1). The flow's constraints now bound its paths into ``core_clk`` flops
by one shift period (4.0 ns), with the reason written beside the line. Its
300 ps input budget is unchanged. ``test_mode`` keeps its false path, since
it never changes within a mode. The RTL is run 7's.

The scan enable tree no longer fails, but the load flag of the beat
register came out as a chain of eight buffers, two of them 70 um west of
the flag::

    97.0   97.0 v u_pack/loading$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)  (140.7, 54.8)
    52.6  149.6 v u_pack/place7414/Y (BUFx2_ASAP7_75t_L)     (176.9, 55.1)
    67.2  216.8 ^ u_pack/_5980_/Y (INVx2_ASAP7_75t_SL)       (177.6, 55.4)
   113.0  329.8 ^ u_pack/place6404/Y (BUFx5_ASAP7_75t_L)     (109.7, 50.2)
    74.7  404.5 ^ u_pack/wire8348/Y (BUFx24_ASAP7_75t_R)     (135.6, 58.0)
    76.2  480.7 ^ u_pack/load_slew8347/Y (BUFx12f_ASAP7_75t_R) (154.7, 55.1)
    89.8  570.5 ^ u_pack/place6402/Y (BUFx5_ASAP7_75t_L)     (154.0, 60.5)
   129.7  700.3 ^ u_pack/place6398/Y (BUFx3_ASAP7_75t_L)     (168.3, 61.6)
   114.4  814.7 ^ u_pack/place6397/Y (BUFx3_ASAP7_75t_L)     (189.4, 60.8)
                 -79.5   slack (VIOLATED)

   u_pack/loading -> u_pack/frm_queue   -62.7
   frm_ready -> u_pack/frm_data         -55.2
   u_admit visit_age (flush sweep)      -39.6

The same flag had -16 ps in run 7. The buffering of the register's
512-load control nets (the load flag, the hold term with ``frm_ready``) is
left to ``repair_design``, which splits a long heavy net into segments in
series, so these nets move by tens of picoseconds between placements.
Run 9 halves them.

=========================  ====================  =====================
figure                     run 7 (4cc7b84)       run 8
=========================  ====================  =====================
WNS, core_clk (ps)         -40                   -80
TNS (ns)                   -4.2                  -7.3
failing endpoints          368                   258
worst path                 scan_en to u_admit    u_pack loading to
                           threshold SE          u_pack frm_data
cells                      34,760                34,686
utilization                57.0%                 57.0%
SLVT share                 14.2%                 14.2%
placement time (s)         288                   165
=========================  ====================  =====================

This state was not committed on its own.
