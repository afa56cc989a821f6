Partition size against queues per port
======================================

``QUEUES_PER_PORT`` was set from the partition's cell count at synthesis,
counted by ``flow/synth_count.py`` from the ORFS synthesis report (standard
cells only, macros apart). The planned size is about 24,000 cells.

The first synthesis of the partition RTL, before any timing work, gave
53,017 cells with 64 queues and 30,088 cells (4,960 flops, 23% SLVT) with
32. Its databases were not kept and its commit was not recorded, so the two
counts were taken again on the RTL of commit 733c733, the first with the
parameter changed in a scratch copy and ``make port-synth``, the second in
the CI run of that commit.

===================  ==================  ==================
QUEUES_PER_PORT      first synthesis     commit 733c733
===================  ==================  ==================
64                   53,017              54,667 (8,027 flops)
32                   30,088 (4,960)      33,876 (5,427 flops)
===================  ==================  ==================

Thirty-two queues comes nearest the planned size, and it also keeps the
in-phase burst inside the cell FIFO (*Specification of embroider-voq*,
section Queues per port). A size of 48 was not synthesized, because its count
would lie between the two, further from 24,000 than that of 32. The growth from the first synthesis to commit 733c733 is the
read-ahead registers and the headroom form of the fill count that closed the
partition's placed timing (records voq_port_place_1 to 13).
