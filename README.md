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

![The placed top: four partitions on the west, the top's macros and logic east of them, and the memory controller's notch in the northeast](runs/voq_place.png)

The picture shows the top placed at commit 485951e, a run that stopped only
on port 3 lying 36 nm above the core, which the next commit fixed. It is made
by `make images`, which also draws one placed partition
(`runs/voq_port_place.png`).

The design is not signed off. The partition is carried through a first
clock tree to global route, which overflows in the channels between its
banks, and the top through placement. Neither level has a routed database,
GDS or a sign-off run after placement, so most sign-off checks stand open in
`signoff/pending`.

## Targets and results

Layout figures are at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. They rest on the SRAMs' typical-only views and on placement
parasitics, so they are estimates. The bench figures come from the workload
run of the testbench on the RTL.

| target | specification | measured | run, commit |
|---|---|---|---|
| port rate | at least 1 cell per MAC cycle | 1.0 | bench `workload`, 080ae25 |
| memory write rate | at least 0.5 frames per cycle | 0.5 | bench `workload`, 080ae25 |
| memory read rate, 64 queues, R_max 100 cycles | at least 0.5 frames per cycle | 0.5016 | bench `workload`, 080ae25 |
| grant to read request | at most 7 core cycles | 3 | bench `workload`, 080ae25 |
| partition cells | about 24,000 (at most 1.5 times 48,000 at synthesis) | 33,876 at synthesis, 34,018 placed | CI run of 733c733, voq_port_place_13 |
| top cells | about 17,000 (at most 1.5 times 34,000 at synthesis) | 95,964 at synthesis, 99,209 placed (**miss**) | CI run of 733c733, voq_place_5 |
| partition setup, core_clk, placed | within about 44 ps of the period | -34 ps (-15 ps on the earlier floorplan) | voq_port_place_14, 67e3108 |
| partition setup after the clock tree | 0 ps at sign-off | -24 ps (-3 ps apart from `scan_en`) on the earlier floorplan, -7 ps on the committed one | voq_port_cts_1, voq_port_route_2 |
| partition hold at FF after the tree | 0 ps | +13 ps, +14 ps on the committed floorplan | voq_port_cts_1, voq_port_route_2 |
| top setup, core_clk, placed | within about 44 ps of the period | -544 ps, -482 ps with scan held low (**miss**) | voq_place_5, f605090 |
| core_clk insertion, partition | at most 595 ps | 320 ps | voq_port_cts_1 |
| core_clk skew in a partition | at most 80 ps | 81 ps on the worst launch and capture pair, 89 ps across all sinks (**miss**) | voq_port_cts_1 |
| mac_clk insertion and skew | at most 350 ps and 80 ps | 139 ps and 64 ps on the worst pair | voq_port_cts_1 |
| hold buffers, partition | under 10% of cell area | 6.4%, 7.0% on the committed floorplan | voq_port_cts_1, voq_port_route_2 |
| SLVT share | at most 28% of cells | partition 14.9% placed, top 25.9% placed (34.5% at synthesis) | voq_port_place_13, voq_place_5 |
| partition utilization | 54% at the floorplan | 56.8% placed | voq_port_place_13 |
| mutants, partition | sign-off bars 85% and 70% | 26 of 30, 20 of 20 | `signoff run` mutants, 70c1a5d |
| mutants, top | sign-off bars 85% and 70% | 25 of 30 (**miss**), control draw passes | `signoff run` mutants, 70c1a5d |
| partition global route | no overflow | 5,444 on the committed floorplan (**miss**), 46,191 before | voq_port_route_2 (trial C), voq_port_route_1 |
| line and branch coverage | at least 90% each, from RTL freeze | top 99.3% and 98.1%, partition 98.8% and 94.7% | `signoff run --only coverage`, 70c1a5d and 0781706 |
| scan chains, partition | every flop on a chain of one clock | 4 chains, 4,922 flops, shift simulation passes | `make scan-check`, f281f55 |
| routing, IR drop, DRC, LVS, insertion and skew across the hierarchy | see `signoff/voq.limits.toml` | not run | |

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, memories, clocks, resets, floorplan, budgets and test plan |
| `doc/interface.rst` | ports, registers, resets and the rules for the neighbours, enough to verify from |
| `doc/protocol.rst` | the queue protocol cycle by cycle, the free-index spill and fill, R_max and the model checking |
| `doc/design_review.rst` | the review findings with their fixes and covering runs |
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
| `.ci/run` | the test command: bench and mutants at both levels, the partition's flow through placement with its gates, the floorplan check and its bad case, the partition's views, the top's synthesis and the early checks of both levels |
| `make port` | the partition from synthesis through placement, each stage saved in `build/voq_port/` |
| `make top` | the top through placement, on the placed partition's views |
| `make port-cts`, `make port-route`, `make port-final` | the partition's clock tree with setup and hold repair, its global route, and its detailed route, fill and GDS |
| `make images` | the layout pictures of both placed levels |
| `make scan-check` | the scan shift simulation through every chain of the placed partition |
| `make xcheck`, `make xcheck-netlist` | the four-state simulation of both levels, on the RTL or on the netlists |
| `make model` | the two Murphi models of the queue protocol, outside CI |
| `signoff run signoff/voq.toml --only design,bench` | the twelve testbench runs at the top |

A flow stage is redone only when the content of one of its inputs changes,
so `build/` can be kept between runs. Pin the thread count with `THREADS=N`,
since placement results depend on it.

## Closed and open

Closed in this state of the design:

- The specification, the interface, the queue protocol and the review
  table, in which every finding names its covering run.
- The full-size RTL of both levels and the testbench, whose twelve runs pass
  at both levels and hold every throughput figure. The Python reference
  model gives the tail-drop and flush cases, and both Murphi models pass
  (`make model`).
- The partition's mutants pass both bars.
- The partition is placed on its designed floorplan within the timing target
  (-34 ps), with scan chains that the shift simulation passes, and has a
  first clock tree within the insertion and hold-buffer targets, with
  core_clk skew 1 to 9 ps over its target.
- The four-state check passes at both levels on the RTL and on the placed
  or synthesized netlists.
- CI runs on a clean clone in about 10 to 13 minutes.

Open, each with its figure in `signoff/pending` or below:

- The top has 95,964 cells at synthesis against at most 51,000 (1.5 times 34,000). Most of
  it is flop storage of 512-bit beats and 32-bit frame indexes (index
  buffers, the write arbiter's frame slots, the write port register and the
  read buffer's output queue), which the plan's estimate did not count.
- The top's placed setup is -544 ps, -482 ps with the scan inputs held low.
  The worst register paths are the 512-bit frame beats from the partitions
  (-341 ps), the `mem_wr_ready` fan-out into the write port register and the
  scan enable tree. The flow runs no `repair_timing` at placement yet.
- The top's mutants miss the bar of the full draw (25 of 30 caught against 26). The
  survivors are listed by `signoff run` in its report.
- The partition's global route still overflows. Where the banks' read and
  write data cross the neighbouring banks it overflowed by 46,191, and the
  committed floorplan, which lifts the banks off the south edge, cut that to
  5,444 in its trial (record voq_port_route_2). It has no clean detailed
  route or GDS yet, and neither level has a sign-off run after placement. Scheduled clock offsets, the offsets table,
  flat timing across the hierarchy, IR drop and the hand-off views are not
  made.
- The bound on the raw resets spans both levels, and the partition's view
  leaves only 178 ps of the 888.9 ps for the top, so `core_rst_n` to
  `u_port3` reads -988 ps. The bound must be split between the levels.
- Placement of the partition moves by tens of picoseconds when its netlist
  changes slightly (records voq_port_place_9 to 14), so its -34 ps is one
  sample.
- The RTL's assertions are not compiled into the bench runs on the RTL,
  and the three added last (frame beats, threshold writes, free-cache frame
  flags) have not been seen to fail. In the gate-level runs of the
  partition, where the top stays RTL, the write arbiter's assertions fire at
  time 0 on the random start state before the reset reaches them, so every
  such run stops there (`voq_port:gatesim` in the pending list).
- Four partition mutants survive although the bar is met: the reset of the
  admit stage's slot, a class constant in the dequeue decode, bit 13 of a
  pending threshold and the pending-write hit.
- The ring overflow margin has been reasoned through but not run at its
  limit: no bench run sets the high mark to 224 with the reads in flight
  crowded into one bank group.
- The Murphi models do not yet have the cycles that the pipelined free
  cache and head state added (*Queue protocol*, section Model checking).
