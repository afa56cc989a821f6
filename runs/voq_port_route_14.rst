voq_port route 14: shared tie cells at the macros' pins
=======================================================

This run keeps route 13's flow (fanout limit of 24, clock trunk from the
pin, rail ends east of the last bank kept clear, offset chains ending on a
BUFx4) and adds one change at the cause of route 13's router markers: the
macro pins tied to a constant share one tie cell for each run of up to
eight adjacent pins (``flow/voq_port/place_ties.tcl``). Route 13's markers
lay at two macro corners, among them the wires of one-pin tie cells that
the legalizer had put 5 to 20 um from their pins across rowless channels
(record voq_port_route_13, section Markers of attempt B).

It was built twice from the same RTL at eight threads:

- Q (commit b122a81): synthesis to the final stage, whose router was
  stopped in pass 54 after holding 2 markers from pass 27.
- R (commit 110849d): the same databases up to global route, copied, and
  a final stage that stops at pass 32, then the post-route repair. The two
  routers gave the same marker counts pass by pass.

A first attempt at the tie step put a BUFx4 behind each shared tie. The
placement's check then found all 346 tied pins unconstrained, and the step
shares the tie cell itself instead.

Placement, tree and global route
--------------------------------

The step shared 346 pins on 9 buses in 44 runs and removed 302 tie cells.

================================  ==========  ==========  ==========
Figure, at SS                     Route 12    Route 13 B  Route 14
================================  ==========  ==========  ==========
tree stage: setup / hold at FF    \-          +2.1 /      +9.5 /
                                              +12.5 ps    +10.7 ps
tree stage: core_clk insertion    353.8 ps    338.4 ps    334.4 ps
tree stage: clock buffers         232         359         310
global route: setup / hold at FF  -29.3 /     -22.1 /     -7.4 /
                                  -8.5 ps     -11.6 ps    -3.5 ps
global route: edges over          0           0           0
global route: hold buffers        \-          7.12%       6.62%
final stage: markers              1 (64       13 (38      2 (32
                                  passes)     passes)     passes)
final stage: setup / hold at FF   -58.4 /     -54.9 /     -23.6 /
                                  -14.4 ps    -13.9 ps    -7.0 ps
================================  ==========  ==========  ==========

A dash marks a figure that the earlier record does not give. The final
stage's figures are the flow's timing on the stage's own
extraction, before the post-route repair. Route 13 B's are those of its
38-pass route in record voq_port_route_13.

Router markers
--------------

The final stage of R came down to 16 markers at pass 14, 4 at pass 16 and
2 at pass 27, and kept 2 to pass 32. Both lie at the north-east corner of
bank 2 (108.30, 69.50) um, on M4: a spacing marker of a bank-internal
write-data net against the macro, and a short of ``u_admit/net6114``
against the macro 0.6 um below the corner. That net runs from a BUFx2 of
the placement's repair at (102.3, 15.7) um, south of the bank, to five
loads south of it and three at y 73.4 um north of it, so its wire climbs
the channel beside the bank's pin column. The bank's top three pins
(``we_in``, ``ce_in`` and ``clk``) sit on adjacent M4 tracks 0.17 to 0.29
um below that corner. No marker is left at the FIFO macros.

Q's router, on the same global route, kept the same 2 markers from pass 27
into pass 54, where it was stopped 110 minutes into the stage; pass 43
alone took 7 minutes, and pass 51 more than 15.

Checks on the final stage's layout
----------------------------------

``signoff run signoff/voq_port.toml --only clocks,ir,electrical`` on R's
final-stage layout, before its post-route repair, is no sign-off run, but
reads the two checks that route 12 failed:

- clocks: everything passes but the pending row, which nothing fails
  under. Clock slew 34.9 ps (route 12: 108.4 ps at TT), port skew 17.8 ps,
  core_clk latency 267.9 ps at SS.
- ir: passes, 0.61% on VDD and 0.59% on VSS (route 12: 0.86% and 1.026%).
- electrical: two pins over 320 ps at SS, the inputs of two placement
  buffers in ``u_pack`` (361.7 and 330.9 ps), which the post-route repair's
  slew repair is there for.

Post-route repair
-----------------

The repair (``PORT_ECO_ROUNDS=6_3_fill:64``) read -23.6 ps of setup and
-7.0 ps of hold on the final stage's extraction, and estimated +10.3 ps
and +5.1 ps after it, with 23 hold buffers. It gave the bank's write-data
pin on the marker net a buffer of its own, and routed both marker nets
again. Its first route stopped in pass 2 on a pin without an access point
(DRT-1231, a scan enable in ``u_admit``), and the second came down to 3
markers at pass 15 and kept them through its 64 passes, in a stage of
7,373 s. All three lie on M4 at bank 2's north-east corner: two spacing
markers of bank-internal nets against the macro, and a short of
``u_admit/net8255`` against it 0.8 um below the corner, like the final
stage's ``u_admit/net6114``::

   after the ECO route of 64 passes, extracted: setup -9.3 ps, total -0.021 ns, hold 0.2 ps, pins over limits 13, cells 40146
   router markers: 3

Hold buffers stay at 6.62% of the cell area, and ``make handoff`` wrote the
partition's views from this layout. With 3 markers it cannot pass the
routing and DRC checks, so no sign-off run was made on it, and the
partition under sign-off, whose GDS the top merges, is still that of
record voq_port_route_12.

Next
----

- Keep other nets out of the bank's pin corner: the repair buffer of
  ``u_admit/net6114`` serves loads on both sides of bank 2, which a
  fanout split by side of the bank would end.
- Then repair, sign off and hand off this partition, and repair the top
  on its views and GDS.
