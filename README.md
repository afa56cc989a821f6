# embroider-voq

embroider-voq is the virtual-output-queue DRAM buffer of a line-card chip.
Four 100GbE ports write 256-bit cells into it on their own MAC clocks. Each of
the four port partitions (`voq_port`, placed four times as `u_port0` to
`u_port3`) admits cells against per-queue thresholds and packs them into
128-byte frames. The top (`voq`) writes the frames to DRAM as one linked list
per queue, allocates frame indexes from a free-index cache, and sends whole
frames to the fabric as its destinations return credit. The block is built
in ASAP7 for a core clock of 1.125 GHz at the slow corner, with 39 SRAM
macros and 32 queues per port.

![The routed top: four partitions on the west, the top's macros and cell density east of them, and the memory controller's notch in the northeast](runs/voq_routed.png)

The picture shows the top's routed and repaired layout of the release
build (record release_1), drawn by `make routed-image` with the filler
left out, so that the colours give the density of the top's own cells;
`runs/voq_port_routed.png` shows the partition of the same build in the
same way. `make images` draws both placed levels
(`runs/voq_port_place.png`, `runs/voq_place.png`).

**The partition signs off. The top is open on its IR check alone, so the
design is not signed off.** Release 1.0 is the build of commit 4b7e469 by
`make signoff THREADS=8` from a clean clone (record release_1), which
laid out both levels of the current RTL from synthesis, with their
post-route repairs. The partition ends its whole sign-off run in
`SIGNOFF PASS` (29 checks): setup +9.9 ps at SS, hold +5.6 ps at FF,
clock slew, IR drop, routing, DRC, LVS, equivalence, bench, coverage,
mutants and gate-level runs. The top passes 29 checks of its whole run,
with setup +10.2 ps at SS and hold +14.0 ps at FF, and ends
`SIGNOFF OPEN` on its IR check, which stays a tool item, since the check
draws each partition's power into one node on one of its pin straps.
Flat timing over both levels passes (+5.3 ps at SS, +0.5 ps at FF), and
so does the scan shift through every chain at both levels. The targets
that the build misses are the clock trees' depth, at both levels, and
the top's skew, which follows from it, listed below.

## Targets and results

Layout figures are at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, hold at FF. They rest on the SRAMs' typical-only views, so they
are estimates. "Flow" marks the flow's own timing of an extracted layout,
"sign-off" a run of `signoff`. Records are in `runs/`. Rows that name an
earlier record than release_1 come from layouts of the RTL before commit
4b7e469.

| target | specification | measured | run, commit |
|---|---|---|---|
| port rate | at least 1 cell per MAC cycle | 1.0 | bench `workload`, 4b7e469 |
| memory write rate | at least 0.5 frames per cycle | 0.5 | bench `workload`, 4b7e469 |
| memory read rate, 64 queues at R_max | at least 0.5 frames per cycle | 0.5003 | bench `workload`, 4b7e469 |
| grant to read request | at most 7 core cycles | 3 | bench `workload`, 4b7e469 |
| partition cells | at most 48,000 at synthesis | 33,583 at synthesis, 40,170 routed | release_1, 4b7e469 |
| top cells | at most 124,000 at synthesis | 69,380 at synthesis, 61,918 counted by sign-off without buffers and ties, 88,756 placed, 181,894 over all levels | release_1, 4b7e469 |
| outlines | partition at most 19,400 um2, top at most 151,000 um2 | 19,382 um2 and 150,958 um2, fixed in the floorplan scripts | 21ad486 |
| partition setup, routed | 0 ps | +9.9 ps at sign-off after two post-route repair rounds (-58.5 ps at the final stage) | release_1, 4b7e469 |
| partition hold, routed | 0 ps at FF | +5.6 ps at sign-off | release_1, 4b7e469 |
| partition global and detailed route | no overflow, no marker | no edge over; the final stage keeps 15 markers, which the first repair round clears by routing again the nets within 2 um of them; routing rules and DRC pass at sign-off | release_1 |
| partition slew and clock slew | 320 ps, and sign-off's 60 ps at clock pins | no pin over 320 ps, clock slew 32.5 ps at TT at sign-off | release_1 |
| partition base tree | at most 250 ps from the clock pin | 309.7 ps routed (**miss**; 314.5 ps on route 14, 352.2 ps on route 12) | `make signoff` in release_1 (4b7e469) |
| core_clk skew in a partition | at most 80 ps, offsets aside | 57.0 ps routed | `make signoff` in release_1 |
| port skew at the partition's port registers | sign-off bar 44 ps | 21.2 ps at SS at sign-off | release_1 |
| fill-count loop | one cycle | +14.3 ps routed | `make signoff` in release_1 |
| mac_clk insertion and skew | at most 350 ps and 80 ps | 97.3 and 7.7 ps in the partition, 114.8 to 116.3 ps and 10.7 ps across both levels, routed | `make signoff` in release_1 |
| top trunk to each partition's clock pin | at most 200 ps | 185.1 to 201.3 ps at the tree stage, on placement parasitics (u_port0's 201.3 ps is over); 163.6 to 179.6 ps extracted on route 11 | release_1; voq_route_11, cd57f84 |
| top setup, routed | 0 ps | +10.2 ps at sign-off after two post-route repair rounds (-57.2 ps at the final stage) | release_1, 4b7e469 |
| top hold, routed | 0 ps at FF | +14.0 ps at sign-off | release_1, 4b7e469 |
| top global and detailed route | no overflow, no marker | no edge over, the final stage's router clean in 9 passes and both repair rounds' routes clean, routing rules and DRC pass at sign-off | release_1 |
| top slew and clock slew | 320 ps, and sign-off's 60 ps at clock pins | both pass at sign-off, clock slew 55.6 ps at TT, with the late offsets built of SLVT cells | release_1 |
| scheduled offsets | at most 120 ps each, arrival at most 595 ps | the top's ring-macro offset 109.1 ps early and its allocation-stage offsets with sinks arriving up to 592.4 ps pass (146.6 ps and 624.1 ps, **misses**, on route 14); the partition's chains pass, at most 99.0 ps, with arrivals up to 590.4 ps with the top's 200 ps, `runs/offsets.rst` | `make signoff` in release_1 (4b7e469); voq_route_14 |
| core_clk across both levels | insertion at most 595 ps, base tree 450 ps, skew 100 ps | insertion 592.4 ps with offsets, base tree 579.0 ps and skew 209.5 ps (**miss**), cfg_clk base tree 552.0 ps (**miss**), with the top's registers balanced to the partition's (624.1, 624.1, 247.6 and 591.7 ps on route 14) | `make signoff` in release_1 (4b7e469); voq_route_14 |
| credit-pick loop | one cycle | +83.3 ps routed | `make signoff` in release_1 |
| flat timing across the hierarchy | setup at SS and hold at FF met flat | +5.3 ps at SS, hold +0.5 ps at FF (the input `mem_wr_ready`), +5.3 ps and +11.0 ps across a partition's edge, the partition's own paths as alone (+9.9 and +5.6 ps), the shift mode passes | `make signoff` in release_1 |
| hold buffers | under 10% of cell area at each level | top 8.65%, partition 6.62%, flat 7.36% (census) | `make signoff` in release_1 |
| SLVT share | at most 28% of cells | top 23.0%, partition 14.0% | `make signoff` in release_1 |
| static IR drop | partition 1.0%, top 2.0% | partition 0.61% on VDD and 0.59% on VSS at sign-off; at the top the check's one-node figure for the partitions (2.073% and 2.5694%) is a tool item, and the top's cells read 0.75% and 0.72% on the check's node voltages of route 14 (`ir_split`) | release_1; voq_route_14, `make targets LEVEL=voq` at 913d2e2 |
| DRC, LVS, routing rules | clean | clean in both levels' sign-off runs | release_1 |
| mutants | sign-off bars 85% and 70% | partition 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20; the six survivors that no port shows are proved equivalent (`make mutant-proofs`, 6 of 6, at 3e6a743) | release_1; 3e6a743 |
| line and branch coverage | at least 90% each | partition 100% and 99.3%, top 99.6% and 98.8% | release_1 |
| scan chains | every flop on a chain of one clock | 24 chains with the partitions', 34,044 flops, shift simulation passes | `make signoff` in release_1 |
| no control output unknown after reset | four-state simulation | passes at both levels on the RTL | `make xcheck`, 7aed1c6 |
| queue protocol | Murphi models pass within five minutes each | 261 s and 137 s | `make model`, 13256ee |

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, memories, clocks, resets, floorplan, budgets and test plan |
| `doc/interface.rst` | ports, registers, resets and the rules for the neighbours, enough to verify from |
| `doc/protocol.rst` | the queue protocol cycle by cycle, the free-index spill and fill, R_max and the model checking |
| `doc/design_review.rst` | the review findings with their fixes and covering runs |
| `doc/integration.rst` | what the chip team needs to place the block: outline, pins, clocks, budgets, power, resets, scan, views and open items |
| `runs/offsets.rst`, `runs/hold_buffers.rst` | the generated tables of scheduled offsets and of hold buffers by level and class |
| `runs/README.rst` | the table of layout runs, with a record of each run that decided something |

## Tools

You need the machine image's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module and the ASAP7 kit, and the sign-off command `signoff`, which judges
every level. Only a run of `signoff run` that ends in `SIGNOFF PASS` counts
as signed off. The Murphi models need `rumur` (Debian package). `.ci/run`
installs what the image lacks.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at both levels, the bench run with a stalled beat 1, the partition's flow through placement with its gates, the floorplan check and its bad case, the partition's views, the top's synthesis and the early checks of both levels |
| `make port` | the partition from synthesis through placement, each stage saved in `build/voq_port/` |
| `make top` | the top through placement, on the routed partition's hand-off views, which it builds first |
| `make port-cts`, `make port-route`, `make port-final` | the partition's clock tree with setup and hold repair, its global route with repair, and its detailed route, fill, extraction and GDS (about 60 minutes at three threads on route 11) |
| `make port-eco`, `make top-eco` | the repair of the routed partition or top on its extracted parasitics, its route (the top's on new guides for every net) and a new GDS, which then replace `build/LEVEL/6_final.*` |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree on the routed partition's views, its global route and its detailed route, fill and GDS with the partition's GDS merged in |
| `make congestion` | the picture of the top's global-route usage at the notch's corner (`runs/voq_congestion.png`) |
| `make handoff` | the hand-off views of each routed level: GDS, LEF (the top's without obstructions over the notch), Liberty at SS, FF and TT written one corner a session, netlist, a SPEF for each corner and the SDC of each mode |
| `make signoff` | both levels from a clean checkout to GDS with their post-route repairs, both sign-off runs, the hand-off views and the project's scripts; the partition's sign-off run and scripts run beside the top's flow, the top's sign-off run after the partition's and the top's targets after that; each check's exit status is kept in `build/signoff/status` and listed at the end, and a sign-off run counts only where it ends in `SIGNOFF PASS` |
| `signoff run signoff/voq_port.toml` | the whole sign-off run of the routed partition |
| `make targets LEVEL=voq_port` or `LEVEL=voq` | the project's own target scripts (clock trees, offsets, hold-buffer and SLVT shares, loops, channels, clocks across the hierarchy, the top's IR-drop share) and their bad cases, described in `tests/targets/README.rst` |
| `make flat-timing` | both levels timed flat from the hand-off netlists and SPEFs, at SS and FF in both modes, and its bad cases, described in `tests/flat_timing/README.rst` |
| `make check` | the floorplan and scan check of the placed partition |
| `make images`, `make routed-image` | the layout pictures of both placed levels, and of both routed and repaired levels |
| `make scan-check`, `make scan-check LEVEL=voq` | the scan shift simulation through every chain of the placed partition, or of the routed top with its four partitions, each with a bad case |
| `make xcheck`, `make xcheck-netlist` | the four-state simulation of both levels, on the RTL or on the netlists |
| `make model` | the two Murphi models of the queue protocol, outside CI |
| `make mutant-proofs` | the equivalence proofs of the mutants that no legal stimulus shows at the ports, each also run on a mutant that it must reject, outside CI |
| `signoff run signoff/voq.toml --only design,bench` | the twelve testbench runs at the top |
| `python3 tests/bench_faults/run.py` | the bench with beat 1 of one write stalled, which passes only where the top's beat-1 assertion stops it |
| `flow/eco_dangling.tcl` | the scripted removal, on a routed layout, of cells with no signal pin connected, outside the build and CI; it ran on candidate_1's top at commit e8189ff, and the repair rounds now remove such cells themselves (`flow/dangling.tcl`) |

A flow stage is redone only when the content of one of its inputs changes,
so `build/` can be kept between runs. Pin the thread count with `THREADS=N`,
since placement results depend on it.

## Closed and open

The RTL is frozen at commit 6cc6569 (*Specification*, section RTL freeze).
A later RTL change names a report, a review finding or a failing test as
its reason. Five changed it in this state: the partition's register read
gets a read register in the admit stage (route 5's -115 ps) and then a
select split at group registers with the same values and cycles (route
11's -62.3 ps), the top gets a register stage beside each partition (flat
timing's -226.8 ps), the free cache resets its ring-macro write register
(a write pin seen high without its enable), and the free cache withdraws
a spill offer when a fill request of its ring is chosen in the same cycle
(the bench's `spill_fill` run, in which spill frames joined the wrong list
and fills read indexes that the block never wrote).

Closed:

- The specification, the interface, the queue protocol, the integration
  guide and the review table, in which every finding names its covering
  run, R9a and R12 from the routed layouts included.
- The full-size RTL of both levels and the testbench, whose twelve runs
  pass at the top and hold every throughput figure. Every run checks each
  ring's spill lists at the ports, and `spill_fill` drives spills and fills
  of one ring close together at marks of 2 and 6 and of 8 and 24. The spill run fills a
  ring to the highest high mark (224) and reads everything back at full
  rate, with every index owned once. Both Murphi models pass within five
  minutes, the pipeline model at the RTL's cycles.
- Mutants pass both bars at both levels, and `make mutant-proofs` proves
  all six survivors that no port shows equivalent, the ring macro's enable
  by induction (*Specification*, section Mutant proofs).
- Both outlines are fixed at RTL freeze and meet their limits, and the top's
  size passes under the corrected ceiling.
- Both levels route clean. The partition's post-route repair gives a macro
  pin on a marker net a buffer beside it where a row lies there, and routes
  again the nets within 2 um of a marker that a route left: its second
  round cleared the 3 markers that route 14's first round had kept at bank
  2's corner through 64 passes (record voq_port_route_14).
- The partition signs off: its whole run in the release build ends in
  SIGNOFF PASS (29 checks, record release_1), with setup +9.9 ps at SS,
  hold +5.6 ps at FF, clock slew 32.5 ps at TT, port skew 21.2 ps, IR
  drop 0.61% on VDD and 0.59% on VSS, routing, DRC, LVS, equivalence,
  bench, coverage, mutants and gate-level runs.
- The partition's register read passes, its fill-count loop passes at
  +14.3 ps on the extracted layout, its core_clk skew is 57.0 ps against
  80 ps, and its admit stage's offset chains pass (`make signoff` in
  release_1).
- The top of the release build meets setup at SS (+10.2 ps) and hold at
  FF (+14.0 ps) at sign-off after two repair rounds over the signed-off
  partition. Its repair reads the extraction before the constraints, so
  that the inputs' reference register is picked as sign-off picks it,
  and takes each hardened block's current abstract.
- The top's level check passes on the partition's passing run, and flat
  timing over both levels passes: +5.3 ps at SS, +0.5 ps at FF
  (release_1).
- The top meets the slew limit and the clock slew limit at sign-off in
  the release build (55.6 ps at TT), with scheduled late offsets of SLVT
  cells on the free cache's allocation stage, and its layout carries the
  partition's hand-off abstract.
- Flat timing sees no unconstrained endpoint in either mode. The shift
  constraints give each raw reset the scan ports' tester budget on its own
  clock, where nine flops had seen nothing but a reset port.
- The hand-off views: `make handoff` writes GDS, LEF, Liberty at three
  corners one a session, the netlist, SPEF for each corner and the SDC of
  each mode. Each routed view's clock tree paths are set to the session's
  measured latency, the partitions' own trees included, where
  `write_timing_model` had written only the delay to a partition's pin
  (155.1 ps instead of 377.2 ps on the top's core_clk at FF on route 11).
  `runs/offsets.rst` and `runs/hold_buffers.rst` are generated by
  `tests/targets/tables.py` from the target scripts' tables.
- CI runs the bench, coverage and mutants at both levels, the bench run
  with a stalled beat 1, the partition's flow through placement with its
  floorplan check and bad case, and the early checks of both levels.

Open, each with its figure in `signoff/pending`:

- Partition base tree, 309.7 ps from the clock pin against 250 ps in
  the release build (314.5 ps on route 14, 352.2 ps on route 12), after
  three recorded attempts: leaf
  drivers moved to their loads (record voq_port_cts_2), the builder's
  settings against the split budget (voq_port_cts_3) and a trunk from the
  clock pin (voq_port_cts_4, 268.2 ps at placement, the best routed figure
  314.5 ps). Distance limits it: the pin stands at the south end of the
  east edge, 283 um of wire from the far corner, and every sink is five
  buffers of 35 to 50 ps from the pin. A fourth attempt, double-width
  trunk wires (voq_port_cts_5), read 323.1 ps against 308.3 ps on the same
  placement and tree, and was not kept. A fifth, the clock pin at the
  middle of the east edge (voq_port_cts_6), read 284.2 ps against 308.3
  ps at the final stage, the best so far; it is not yet taken, since it
  changes the partition's pins and needs both levels built again.
- Insertion across the hierarchy. Since the top's registers are balanced
  to the partition's registers, core_clk's base tree reaches 579.0 ps
  against 450 ps and its skew 209.5 ps against 100 ps in the release
  build, and cfg_clk's base tree 552.0 ps. Insertion with offsets passes
  there at 592.4 ps against 595 ps (624.1 ps on route 14), and so do the
  top's scheduled offsets (the ring macro's early offset 109.1 ps). The
  partition's 250 ps tree is the cause to fix.
- The IR check draws each partition's whole power into one node on one of
  its M6 pin straps and reads a figure there that stands for no pin of the
  partition, so the item is open as a tool item, and `make targets
  LEVEL=voq` (ir_split) judges the top's own cells on the check's node
  voltages instead (0.75% on VDD and 0.72% on VSS on route 14, 0.74% and
  0.77% on route 13).
- The FIFO pointers leave Gray code for one MAC cycle around a core reset.
  *Queue protocol* argues that no cell is lost or repeated there. No bench
  can show it, since the bench's synchronizers never resolve a changing
  bit to a mix of old and new values.
- The pipeline model finishes in 261 s against five minutes and leaves out
  the ring counts, the push queue and the write path's tail access
  (*Queue protocol*, section Model checking).
- The top's flow constraints still hold its reset bypass to one core
  cycle, where the shift mode allows 4000 ps.
- The top of the release build ends its whole run `SIGNOFF OPEN` on
  the IR tool item above, as did route 14 and candidate_1, so the design
  as a whole is not signed off. Release 1.0 goes to integration with
  that item open.
- Flat hold in the release build is +0.5 ps at FF, on the input
  `mem_wr_ready` into the write arbiter's hold register, which leaves
  almost no margin for the chip's own input timing.
- Weaknesses of the flow found at this state: a marker buffer that stands
  far from its pin is moved back beside its driver in every later round
  again, and neither level's recorded layout is rebuilt bit for bit from
  the current flow (record voq_port_route_14, section Sign-off; record
  voq_route_14).
- Weaknesses of the bench and RTL found at this state. No assertion in the
  free cache guards against a spill and a fill of one ring landing in the
  same cycle, where its frame count and list head would each lose one
  event; the spill-list checks at the ports would show it. The random run
  is one run of two trials, since the bench allows twelve runs, so the
  second trial does not repeat the earlier second seed. The flush sweep
  skips the queue after a due frame for a whole round while that frame
  waits, so with several frames due there is no fixed bound on a flush
  (a lone frame is found within 33 core cycles). The ranges of
  `RING_MARKS` and `FLUSH_CYCLES` are rules for software that the RTL does
  not enforce.
