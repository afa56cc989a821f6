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

Second repair round: the markers
--------------------------------

The three markers had held through the first round's 64 passes although
their nets were routed again, so the nets beside them were read:

- The first round's buffer for bank 2's ``wd_in[72]`` was meant to stand
  1.5 um east of the pin, in the channel beside the bank, but that channel
  has no rows, and legalizing put it at (109.8, 19.3) um, 26 um below the
  pin and south of the bank. Its net came from a hold buffer at the bank's
  north-east corner (108.1, 72.8) um, so the wire ran down the channel
  past the corner and the buffer's own wire ran back up it.
- Two hold buffers that feed bank 2's write-data pins stand at that corner,
  north of the bank, and ``u_admit/net8255`` runs from a BUFx10 at y 10.7
  um to loads at y 73 to 74 um: all three wires climb the channel past the
  bank's top three pins.

The repair (``flow/eco.tcl``, commits dae9ef2 and 43e7c52) now

- routes again, with each marker net, every signal net that has a wire
  within 2 um of a marker (``flow/marker_nets.py`` reads them from the
  layout's DEF; 164 nets here, 93 within 1 um),
- moves a marker buffer of an earlier round that stands more than 5 um
  from its pin back beside its driver, and adds none where no row lies
  beside the pin,
- gives a round on an earlier round's layout a new guide for every net and
  keeps the unchanged nets' wires, as the top does: started on the first
  round's guides, the slew repair stopped with RSZ-0074 on a net whose
  guide reached one of its two pins. ``remove_buffers`` was not used for
  the far buffer, since it calls the global router, which stopped with
  GRT-0703 on the merged net.

The second round (``PORT_ECO_ROUNDS=6_4_eco:64`` on the first round's
layout, seven threads) read +3.6 ps and +4.4 ps before its repair, routed
177 nets again and ended with no marker in 474 s. A second build of the
round from the same inputs wrote the same DEF. Its sign-off run (commit
43e7c52, not recorded in ``runs/signoff.csv``, since the next run replaced
its figures) failed two checks and left one open:

- structure: 8 undriven pins, the inputs of clock tree dummy loads
  ``clkload0`` to ``clkload7``. The partition's trunk
  (``flow/voq_port/trunk.tcl``) removes the tree levels above the leaf
  buffers, and left the tree builder's dummy loads on those levels' nets,
  which nothing drove from the tree stage on. The same holds for the
  layouts of routes 13 and 14 before this round.
- slack: setup -2.2 ps at SS on one endpoint, ``u_admit/headroom[8][19]``.
- clocks and ir: both pass, so their pending rows were removed.

Third repair round
------------------

The trunk now removes the dummy loads with its levels, and the repair
removes a dummy load whose input net nothing drives (commit 475d7a7; 8
removed here, after its last read of the extraction, which still names
them). The third round, on the second round's layout, read -2.2 ps before
its repair, equal to sign-off, and estimated +10.4 ps after it, with no
marker at the end::

   6_4_eco before the repair: setup -2.2 ps, total -0.002 ns, hold 5.2 ps, pins over limits 13, cells 40149
   after the ECO route of 64 passes, extracted: setup -9.2 ps, total -0.021 ns, hold 0.2 ps, pins over limits 13, cells 40143
   router markers: 0

The flow's figure after the route reads the constraints before the
extraction, so its port budgets count from a reference register picked on
ideal wires, and it differs from sign-off's: read with the extraction
first, the same layout gives +6.8 ps of setup and +5.2 ps of hold, and
sign-off +6.8 ps and +5.2 ps. This is a known weakness of
``flow/eco_route.tcl``'s last timing line.

Sign-off
--------

``signoff run signoff/voq_port.toml --record`` on the third round's
layout, at commit 475d7a7::

   SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup +6.8 ps at SS, hold +5.2 ps at FF, 25,807
timed endpoints, cell area 5,302.1 um2, power 54.4 mW, die 19,382 um2.
Clock slew, port skew, IR drop, DRC, LVS, equivalence, mutants and the
gate-level runs all pass. The routed layout is ``runs/voq_port_routed.png``
(``make routed-image``), which shows cell density with the filler left out.

A rebuild from commit 475d7a7 on takes two repair rounds by default
(``PORT_ECO_ROUNDS``). It does not give this layout bit for bit: its tree
stage has no dummy load on a removed level, and its first round adds no
buffer in the rowless channel and routes the nets near the final stage's
markers again, which the first round recorded above did not do.

Next
----

- Repair the top on this partition's views and GDS, and run the top's
  sign-off, whose level check reads this run.
