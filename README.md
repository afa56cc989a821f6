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

The picture shows the top's routed and repaired layout of route 11 (record
voq_route_11), drawn by `make routed-image` with the filler left out, so
that the colours give the density of the top's own cells. `make images`
draws both placed levels (`runs/voq_port_place.png`, `runs/voq_place.png`).

**The design is not signed off.** Both levels are routed to GDS and
repaired after routing, and every miss stands in `signoff/pending` with its
figure. The best routed partition (record voq_port_route_11) routes clean,
passes DRC, LVS and IR drop, and misses setup by 62.3 ps at SS and clock
slew at TT in its sign-off run. The best
routed top (record voq_route_11) routes clean and misses setup by 36.1 ps
in sign-off's timing checks, with hold met at FF, on the partition's older
layout of route 5. The partition's whole run on route 11 passes 23
checks, and the top's whole run on route 11 was ended by the machine's
out-of-memory killer after 13 passing checks, and the top with the register stage beside each partition
(route 12) has not finished routing. `runs/signoff.csv` holds the top's
recorded run of route 10 and the partition's run of route 11.

## Targets and results

Layout figures are at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, hold at FF. They rest on the SRAMs' typical-only views, so they
are estimates. "Flow" marks the flow's own timing of an extracted layout,
"sign-off" a run of `signoff`. Records are in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| port rate | at least 1 cell per MAC cycle | 1.0 | bench `workload`, 3e6a743 |
| memory write rate | at least 0.5 frames per cycle | 0.5 | bench `workload`, 3e6a743 |
| memory read rate, 64 queues at R_max | at least 0.5 frames per cycle | 0.5003 | bench `workload`, 3e6a743 |
| grant to read request | at most 7 core cycles | 3 | bench `workload`, 3e6a743 |
| partition cells | at most 48,000 at synthesis | 33,951 at synthesis, 40,165 routed | `make port-synth` at 5403394; voq_port_route_11 |
| top cells | at most 124,000 at synthesis | 69,778 at synthesis, 61,199 counted by sign-off on route 10 | voq_route_12, 26977fd; voq_route_10 |
| outlines | partition at most 19,400 um2, top at most 151,000 um2 | 19,382 um2 and 150,958 um2, fixed in the floorplan scripts | 21ad486 |
| partition setup, routed | 0 ps | -62.3 ps at sign-off (**miss**, 256 endpoints), on the register read into the admit stage's new read register; -115 ps on route 5 | voq_port_route_11, bf3af65; voq_port_route_5 |
| partition hold, routed | 0 ps at FF | met at sign-off | voq_port_route_11 |
| partition global and detailed route | no overflow, no marker | no edge over, no marker after the post-route repair, routing rules pass at sign-off | voq_port_route_11 |
| partition slew and clock slew | 320 ps, and sign-off's 60 ps at clock pins | no pin over 320 ps at sign-off; 13 clock pins up to 88.4 ps at TT (**miss**) | voq_port_route_11 |
| partition base tree | at most 250 ps from the clock pin | 352.5 ps routed (**miss**), 299.9 ps at the tree stage, from 362.5 ps | `make targets` on voq_port_route_11; voq_port_cts_3, aea586a |
| core_clk skew in a partition | at most 80 ps, offsets aside | 53.3 ps routed, from 97 ps on route 5 | `make targets` on voq_port_route_11 |
| port skew at the partition's port registers | sign-off bar 44 ps | passes at sign-off, from 63 ps on route 5 | voq_port_route_11 |
| fill-count loop | one cycle | -27.0 ps routed (**miss**), +8.8 ps at the tree stage with offsets, -12.6 ps routed on route 5 | `make targets` on voq_port_route_11; voq_port_cts_3 |
| mac_clk insertion and skew | at most 350 ps and 80 ps | 114.5 and 24.4 ps in the partition, routed | `make targets` on voq_port_route_11 |
| top trunk to each partition's clock pin | at most 200 ps | 163.6 to 179.6 ps extracted | voq_route_11, cd57f84 |
| top setup, routed | 0 ps | -36.1 ps flow on 5 endpoints (**miss**), from -78.0 ps at sign-off on route 10 | voq_route_11; voq_route_10 |
| top hold, routed | 0 ps at FF | +7.2 ps flow, from -4.4 ps at sign-off on route 10 | voq_route_11; voq_route_10 |
| top global and detailed route | no overflow, no marker | no edge over, no marker | voq_route_11 |
| top slew | 320 ps | 1 pin over the limit (flow, **miss**), 12 at sign-off on route 10 | voq_route_11; voq_route_10 |
| scheduled offsets | at most 120 ps each, arrival at most 595 ps | the top's early ring-macro offset reads 152.4 ps (**miss**, `runs/offsets.rst`), and the flow now aims it at 80 ps; the partition's 20 offsets are within 120 ps, but 20 sinks arrive up to 616.5 ps with the top's 200 ps (**miss**) | voq_route_11, 22c31bc; `make targets` on voq_port_route_11 |
| core_clk across both levels | insertion at most 595 ps, skew 100 ps | 599.7 ps and 170.1 ps on route 11 over the partition's older tree (**miss**), from 643.4 ps and 152.5 ps flat on route 10 | `make targets LEVEL=voq` on voq_route_11 and voq_route_10 |
| credit-pick loop | one cycle | +108.4 ps routed | `make targets LEVEL=voq` on voq_route_10 |
| flat timing across the hierarchy | setup at SS and hold at FF met flat | -172.8 ps on the register bus into partition 3 (**miss**, -226.8 ps on route 10), hold met; the register stage that answers it has no routed layout yet | `make flat-timing` on voq_route_11; voq_route_12 |
| hold buffers | under 10% of cell area at each level | top 8.60%, partition 6.30% (flow census) | voq_route_11; voq_port_route_11 |
| SLVT share | at most 28% of cells | top 23.0%, partition 13.9% | voq_route_11; voq_port_route_11 |
| static IR drop | partition 1.0%, top 2.0% | partition 0.96% on VDD and 0.78% on VSS at sign-off, with the FIFO block's added straps (1.07% and 1.39% on route 5); the top's cells 0.76%, and the check's one-node figure for the partitions is a tool item | voq_port_route_11; voq_route_10 |
| DRC, LVS, routing rules | clean | clean at both levels' last sign-off runs | voq_port_route_11; voq_route_10 |
| mutants | sign-off bars 85% and 70% | partition 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20; the six survivors that no port shows are proved equivalent (`make mutant-proofs`, 6 of 6) | de14f41; 3e6a743 |
| line and branch coverage | at least 90% each | pass at both levels | 5403394 (partition), de14f41 (top) |
| scan chains | every flop on a chain of one clock | 24 chains with the partitions', 33,056 flops, shift simulation passes | `make scan-check LEVEL=voq` on voq_route_8 |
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
| `.ci/run` | the test command: bench, coverage and mutants at both levels, the partition's flow through placement with its gates, the floorplan check and its bad case, the partition's views, the top's synthesis and the early checks of both levels |
| `make port` | the partition from synthesis through placement, each stage saved in `build/voq_port/` |
| `make top` | the top through placement, on the routed partition's hand-off views, which it builds first |
| `make port-cts`, `make port-route`, `make port-final` | the partition's clock tree with setup and hold repair, its global route with repair, and its detailed route, fill, extraction and GDS (about 60 minutes at three threads on route 11) |
| `make port-eco`, `make top-eco` | the repair of the routed partition or top on its extracted parasitics, its route (the top's on new guides for every net) and a new GDS, which then replace `build/LEVEL/6_final.*` |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree on the routed partition's views, its global route and its detailed route, fill and GDS with the partition's GDS merged in |
| `make congestion` | the picture of the top's global-route usage at the notch's corner (`runs/voq_congestion.png`) |
| `make handoff` | the hand-off views of each routed level: GDS, LEF (the top's without obstructions over the notch), Liberty at SS, FF and TT written one corner a session, netlist, a SPEF for each corner and the SDC of each mode |
| `make signoff` | both levels from a clean checkout to GDS with their post-route repairs, both sign-off runs, the hand-off views and the project's scripts |
| `signoff run signoff/voq_port.toml` | the whole sign-off run of the routed partition |
| `make targets LEVEL=voq_port` or `LEVEL=voq` | the project's own target scripts (clock trees, offsets, hold-buffer and SLVT shares, loops, channels, clocks across the hierarchy, the top's IR-drop share) and their bad cases, described in `tests/targets/README.rst` |
| `make flat-timing` | both levels timed flat from the hand-off netlists and SPEFs, at SS and FF in both modes, and its bad cases, described in `tests/flat_timing/README.rst` |
| `make check` | the floorplan and scan check of the placed partition |
| `make images`, `make routed-image` | the layout pictures of both placed levels, and of the routed and repaired top |
| `make scan-check`, `make scan-check LEVEL=voq` | the scan shift simulation through every chain of the placed partition, or of the routed top with its four partitions, each with a bad case |
| `make xcheck`, `make xcheck-netlist` | the four-state simulation of both levels, on the RTL or on the netlists |
| `make model` | the two Murphi models of the queue protocol, outside CI |
| `make mutant-proofs` | the equivalence proofs of the mutants that no legal stimulus shows at the ports, each also run on a mutant that it must reject, outside CI |
| `signoff run signoff/voq.toml --only design,bench` | the twelve testbench runs at the top |

A flow stage is redone only when the content of one of its inputs changes,
so `build/` can be kept between runs. Pin the thread count with `THREADS=N`,
since placement results depend on it.

## Closed and open

The RTL is frozen at commit 6cc6569 (*Specification*, section RTL freeze).
A later RTL change names a report, a review finding or a failing test as
its reason. Three changed it in this state: the partition's register read
gets a read register in the admit stage (route 5's -115 ps), the top gets a
register stage beside each partition (flat timing's -226.8 ps), and the free
cache resets its ring-macro write register (a write pin seen high without
its enable).

Closed:

- The specification, the interface, the queue protocol, the integration
  guide and the review table, in which every finding names its covering
  run, R9a and R12 from the routed layouts included.
- The full-size RTL of both levels and the testbench, whose twelve runs
  pass at the top and hold every throughput figure. The spill run now also
  fills a ring to the highest high mark (224) and reads everything back at
  full rate, with every index owned once. Both Murphi models pass within
  five minutes, the pipeline model at the RTL's cycles.
- Mutants pass both bars at both levels, and `make mutant-proofs` proves
  all six survivors that no port shows equivalent, the ring macro's enable
  by induction (*Specification*, section Mutant proofs).
- Both outlines are fixed at RTL freeze and meet their limits, and the top's
  size passes under the corrected ceiling.
- The partition's detailed route converges. The placement that thins the
  rows at FIFO macro 4's pin-channel mouth and keeps the added M5 straps
  over the FIFO block (records voq_port_route_10 and _11) routes to one
  marker in 18 passes, and the post-route repair's route ends clean with no
  pin over the slew limit.
- The partition's tree of SLVT buffers takes its base insertion from 362.5
  to 299.9 ps at the tree stage and its clock buffers from 590 to 226
  (record voq_port_cts_3). On the routed layout of route 11 its skew is
  53.3 ps against 80 ps, from 97 ps on route 5.
- The top's trunks reach each partition's clock pin within 200 ps, and the
  post-route repair keeps the wires that it has not changed, so its
  estimate and the extraction agree within 33 ps (record voq_route_11).
  The top routes clean with hold met at FF and 8.60% hold buffers.
- The hand-off views: `make handoff` writes GDS, LEF, Liberty at three
  corners one a session, the netlist, SPEF for each corner and the SDC of
  each mode. `runs/offsets.rst` and `runs/hold_buffers.rst` are generated
  by `tests/targets/tables.py` from the target scripts' tables.
- CI runs the bench, coverage and mutants at both levels, the partition's
  flow through placement with its floorplan check and bad case, and the
  early checks of both levels.

Open, each with its figure in `signoff/pending`:

- Partition setup. The register read still spends one cycle on the select
  over every queue into the new read register and reads -62.3 ps in the
  flow (record voq_port_route_11). A second register level in the select is
  the next change. No sign-off run of this layout is recorded here.
- Partition tree. The base tree takes 352.5 ps routed (299.9 ps at the
  tree stage) against 250 ps. A third of the old tree's delay was the
  unbuffered wire from the east pin to the tree's root, and the rest five
  stages of 34 to 55 ps; a trunk of the project's own from the pin is the
  next change (record voq_port_cts_3). The target script still judges the
  base tree against the plan's earlier 450 ps. Twenty sinks of the admit
  stage's offsets arrive up to 616.5 ps with the top's 200 ps, and the
  fill-count loop reads -27.0 ps routed.
- Top setup. Route 11 reads -36.1 ps in the flow on 5 endpoints inside the
  free cache, where the index buffers and the allocation stage hang on two
  halves of the tree 67 ps apart. The ring macro's early offset measured
  125.1 ps against 120 ps, and the flow now aims it at 80 ps.
- Flat timing and insertion. Route 12, which carries the register stage
  beside each partition, reaches global route at -25.8 ps with no overflow,
  and its detailed route had not ended. core_clk reaches 599.7 ps at the
  top's own sinks on route 11 with the partition's old tree. Neither level
  has been timed flat on the new layouts.
- The top's levels check needs a partition run that says PASS on the GDS
  that the top merges.
- The IR check draws each partition's whole power into one node on one of
  its M6 pin straps and reads 2.13% and 2.64% there (signoff 1.6d), a
  figure that stands for no pin of the partition, so the item is open as a
  tool item, and `make targets LEVEL=voq` (ir_split) judges the top's own
  cells on the check's node voltages instead (0.76% on route 10).
- The top's FF Liberty gives a core_clk tree path of 155.1 ps, while an FF
  session on the same layout reads 377.2 ps at the latest register, which
  would hide hold at the chip level.
- The FIFO pointers leave Gray code for one MAC cycle around a core reset.
  *Queue protocol* argues that no cell is lost or repeated there. No bench
  can show it, since the bench's synchronizers never resolve a changing
  bit to a mix of old and new values.
- The pipeline model finishes in 261 s against five minutes and leaves out
  the ring counts, the push queue and the write path's tail access
  (*Queue protocol*, section Model checking).
- The top's flow constraints still hold its reset bypass to one core
  cycle, where the shift mode allows 4000 ps.
