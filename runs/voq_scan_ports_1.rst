Top placement with the scan ports gated by test_mode
====================================================

Commit f3104c1, ``make -o port-views top-place THREADS=2``, on the top's
synthesis of the frozen RTL (68,585 cells) and the placed partition's
views, from the floorplan on. The new step put its gates in after the chains were stitched,
and repair, the SLVT recovery and legalization ran as in voq_place_13::

  chain 23 on cfg_clk: 100 flops
  scan ports gated by test_mode: 24 inputs, 24 outputs
  final |  3 |  502 |  54 |  0 |  22 |  +0.0% |  20.035 |  -3600.0 |  0.0 |  0 | u_dequeue/u_head_state/write_a$_SDFF_PN0_/D
  SLVT recovery at 100 ps of slack: 6912 swapped to LVT, 0 undone, share 26.0%, worst slack 20.2 ps

The stage then stopped in its reports step, after it had saved
``5_place.odb``, on its own new check, after 1631 s::

  scan ports, functional mode: 24 timed paths
  Error: place.tcl, 94 the functional mode times 24 paths on the scan ports

Cause and fix. The check counted every path from a scan input. The flow's
constraints bound each scan input by one shift period (4 ns) with no clock
at the far end, and with the gates in place that bound now ends on each
gate's input (``scan_in[12]`` to ``scan_in_gate_12/A``, 3698.8 ps of
slack). Such a path delay is no check of the functional mode, so the check
now counts only setup and hold checks and output delays. It was run again
on the saved database with the placement reports, and on a placement of the
top without the gates as its bad input::

  placement without the gates:  scan ports, functional mode: 48 timed checks
                                Error: ... the functional mode times 48 checks on the scan ports
  this placement:               scan ports, functional mode: 0 timed checks
                                setup, functional mode: worst slack max 6.66 tns max 0.00
                                core 149282.5 um2, cells 74375 (10561 um2), macros 88543 um2, utilization 66.6%, SLVT 26.0%

With the sign-off constraints of each mode read on this placement (ideal
clocks, placement parasitics, SS), the functional mode times no path from
``scan_in`` or to ``scan_out`` and has no unconstrained endpoint. The shift
mode times all 24 inputs and 24 outputs through the gates, for example::

  scan_in[12]  300.0 ext  29.3 scan_in_gate_12/Y  ...  964.6 u_port3/scan_in[0]   slack 2663.8 ps
  u_port3/scan_out[0]  ...  57.9 scan_out_gate_12/Y  793.5 scan_out[12]           slack 2836.5 ps

=======================================  ==================  ==================
Figure                                   without the gates   with the gates
=======================================  ==================  ==================
functional setup WNS (flow session)      +6.7 ps             +6.7 ps
functional TNS                           0                   0
checks on scan ports, placement check    48                  0
exceptions on scan ports, functional     2 false paths       none
paths on scan ports, shift mode          96                  96
cells placed                             74,326              74,375
SLVT share                               26.0%               26.0%
=======================================  ==================  ==================

The first column gives record voq_place_13 for the slack, cells and SLVT
share, and the placement check's count on the placement without the gates. The 49 new cells are the 48 gates and the buffer
``scan_gate_enable``, and after legalization each stands within 1.06 um of
its pin. The shift mode reads one unconstrained endpoint
(``u_axi/core_in_reset$_DFF_P_/D``), which the gates do not touch; it was
not looked into here.

The scan shift simulation does not run at the top. On this placement
``python3 tests/scan_shift/run.py voq`` stops before simulating::

  scan_shift: FAIL the plan names chains [16, 17, 18, 19, 20, 21, 22, 23], the netlist has 24 scan inputs

because the partitions' chains 0 to 15 pass through the blocks, and its
tracer follows only buffers and inverters, so it would also stop at the
gates. Not run: the top's later stages with the gates, hold at FF, and a
sign-off run.
