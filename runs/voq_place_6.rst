Top placement, port registers at the pins and setup repair
==========================================================

Commit 97cfed6, ``make top THREADS=4``, with the RTL of the earlier runs.
Synthesis gave 95,964 cells. Placement fixed 1,137 registers of the write
and fabric ports beside their pins for global placement, released them for
legalization, and ran ``repair_timing`` after ``repair_design``::

  port registers fixed at their pins: 1137
  0*  ... -2278.239  -32638.0  -459957.9  6721  u_port3/scan_en
  final ... -463.214  -5195.9  -3715.5  48  scan_out[13]
  [ERROR DPL-0036] Detailed placement failed.

Repair took the violating endpoints from 6,721 to 48 in about six minutes.
Legalization then stopped on one register of the read port,
``u_head_state/write_data[83]``, which global placement had left inside
the notch at (370.5, 308.0) um. The saved database was legalized by hand in
a separate session, with that cell moved below the notch and
``detailed_placement`` run again (86 um the largest move), and the figures
below come from that database.

Cause and fix. With the registers at the pins, ``mem_wr_ready`` and the
frame beats no longer fail by hundreds of picoseconds: the write port's
enables come within 12 ps and the beats into the frame slots within 13 ps.
The worst paths are now the scan ports and the raw resets, whose pins are
on the south edge while partition 3 is at the north. The output buffer of
``scan_out[13]`` was placed at the partition's pin and drove 370 um of wire
to the port with a slew of 1.9 ns::

  361.6  v u_port3/scan_out[1] (voq_port)
   33.5  v output2956/Y (BUFx16f_ASAP7_75t_SL)
  632.2  v scan_out[13] (out)
  -463.4 slack (VIOLATED)

The next commits fix every port's buffer beside its pin for global
placement, move any cell left in the notch out of it, and look up a returned
tag in the tag table as it enters, for the worst register path left in the
top's units (response tag to the read buffer's macro enable, -66 ps).

=================================  ==================  ==================
Figure, functional mode            commit f605090      commit 97cfed6
=================================  ==================  ==================
core_clk WNS                       -482 ps             -463 ps
``mem_wr_ready`` to the port       -482 ps             -12 ps
register
frame beats into the slots         -341 ps             -13 ps
worst path of the top's own units  -341 ps             -66 ps
(register to register)
scan ports of partition 3          not reported        -463 ps
``core_rst_n`` to ``u_port3``      not reported        -193 ps
cells placed                       99,209              102,188
SLVT share                         25.9%               33.0%
=================================  ==================  ==================

The functional figures hold ``scan_en`` and ``test_mode`` low. The run
failed in legalization, so its database is not the flow's own. Not checked:
hold, routing and the early checks.
