Free-cache area at top synthesis
================================

The top synthesized to 95,964 cells at commit 3ed127a against the sign-off
bar of 51,000, and the free-index cache with its four index buffers took
about 43,000 of them. Every figure below comes from ``make top-synth
THREADS=2`` at the commit named, read from ``flow/synth_count.py`` and the
per-module table of the ORFS synthesis report::

  3ed127a  synthesis: 95964 cells, 13128 flops, 7 macros, SLVT 34.5%
  c9978f1  synthesis: 78574 cells, 12938 flops, 7 macros, SLVT 38.2%
  0809ca4  synthesis: 78336 cells, 12938 flops, 7 macros, SLVT 39.0%

Cause
-----

The flow keeps every module and maps with ABC for delay. A register with a
priority of loads in front of it, such as ``if (load) ... else if (land &&
count == slot)``, came out as four to six cells a bit beside its flop,
because ABC folded the select decode into every bit's cone. Each index
buffer's 512 bits then took 4,290 cells. A scratch synthesis of
``free_cache`` alone (the same ORFS settings, 48 s a run), with one piece at
a time cut out, showed the rest of the cost:

==========================================  =============
Piece cut out                               Cells saved
==========================================  =============
the 32 spill list heads and their reads     8,757
the 512-bit spill copy (4:1 by index)       3,639
the fresh counters' compares with           2,808
``BUFFER_FRAMES``
the ring mark flags                         2,484
==========================================  =============

The list heads were read by a 4:1 multiplexer for each ring and then an 8:1
multiplexer for each buffer, for the spill link and again for the fill
address. The mark flags compared each count, the count plus one and the
count less one with both marks, twelve magnitude compares a ring, and each
fresh flag compared the counter and the counter plus one with
``BUFFER_FRAMES``.

Fix
---

- ``index_store`` holds the buffers' slots, the list heads and the entries
  of the allocation and push queues. Its owner gives each entry one of
  load, write and keep as one-hot selects through ports, so every bit maps
  to one AO222 cell beside its flop and its inverter (about 3.3 cells a
  bit with buffering).
- ``onehot_select`` reads the list heads for the spill link and the fill
  address, each buffer's top and the spill copy, as one AND-OR over all
  entries with the select coming in as a port.
- A buffer keeps bits 31:3 of its indexes, since all of them are of its
  ring, and adds the ring bits on output.
- Each ring's mark flags come from one compare of the count with each mark
  and equalities with the marks' neighbours, and each fresh flag from one
  compare with the upper bits of ``BUFFER_FRAMES`` less one and two
  equalities. One incrementer on the plan's ring steps the fresh counters.

A one-hot plan ring was tried in the scratch synthesis and kept out,
because it added about 230 cells. Sharing the frame-count adders across
rings saved no cells either (+11), but was taken after placement for its
timing (see Placement). The scratch figures move by a few hundred cells with
small changes, since ABC maps for delay.

Results
-------

==========================================  =========  =========  =========
Module (cells, standard cells only)         3ed127a    c9978f1    0809ca4
==========================================  =========  =========  =========
``free_cache`` own logic                    25,000     11,020     9,984
spill frame counts (``u_frames``)           --         --         672
spill list heads (``u_lists``)              --         3,159      3,159
spill copy and list head reads (3 selects)  --         2,542      2,542
``index_buffer``, each of four              4,290      2,100      2,108
allocation queue                            733        469        469
push queue                                  360        233        233
``secded_decode``                           176        170        170
round-robin picks and macro wrapper         34         34         34
free cache in all                           43,463     26,027     25,695
``tail_state`` and ``init_pass``            483        483        483
top                                         95,964     78,574     78,336
==========================================  =========  =========  =========

Each bench run passes at both levels after every step (``signoff run
signoff/voq.toml --only bench`` and ``signoff run signoff/voq_port.toml
--only bench``), with the figures 1.0, 0.5, 0.5016 and 3 and the workload
run taking the same 15,293 cycles as before. The equal cycle count agrees
with an unchanged allocation order but does not prove it.

Placement
---------

``make top THREADS=2`` placed the top at commits c9978f1 (1698 s) and
0809ca4 (1611 s)::

  c9978f1  setup: worst slack max -2716.42 tns max -10220168.00
           core 149282.5 um2, cells 84214 (12035 um2), macros 88543 um2, utilization 67.4%, SLVT 35.5%
  0809ca4  setup: worst slack max -2768.42 tns max -9547687.00
           core 149282.5 um2, cells 84107 (12046 um2), macros 88543 um2, utilization 67.4%, SLVT 36.2%

The worst flow figures are ``scan_en`` into the scan enable pins, a shift
path that the flow leaves free. The same command on commit 3ed127a, the
starting RTL, stopped in detailed placement on one flop of
``head_state`` (DPL-0036), so there is no placement of the starting RTL on
this floorplan to compare with. Record voq_place_5 gives the last one, on
an earlier floorplan.

The paths below come from a separate OpenSTA session on each placed
database with placement parasitics and ``scan_en`` and ``test_mode`` held
low. The paths from the fill register into the index buffers now meet with
about 500 ps to spare, against -91 ps on 1,803 endpoints in voq_place_5,
because each slot bit has a single AO222 between the fill register and its
flop.

=============================================  ==================  ==================
Path, scan held low                            c9978f1             0809ca4
=============================================  ==================  ==================
fill register to the index buffers             +515 ps             +486 ps
ring macro through the ECC decode to the       -72 ps, 77          -36 ps, 209
buffer slots                                   endpoints           endpoints
``spill_written`` to the spill frame counts    -312 ps, 196        -208 ps, 204
``spill_written`` to the list heads            -181 ps, 900        -253 ps, 928
list heads to the spill link                   -153 ps             -212 ps
frame counts to the fill address               --                  -207 ps
plan to the buffers' counts                    -225 ps             -117 ps
=============================================  ==================  ==================

At c9978f1 synthesis had folded ``spill_written`` into the borrow chain of
each ring's frame count, and the ECC result gated every buffer slot's
select. Commit 0809ca4 moved the frame counts into an ``index_store`` fed
by one incrementer and one decrementer from registers, and a dropped
landing now writes the free slot above the top instead of gating the
select. What still fails is mostly wire. ``spill_written`` leaves the write
arbiter at about 570 ps before it reaches the free cache, and the frame
counts, list heads and buffers are spread along the spine. Registering
``spill_written`` in the free cache would move the list head and frame
count updates one cycle later, which the spill and fill guards of *Queue
protocol* would have to allow for, so it was not done. Placement moves
these figures by 100 ps or more between runs.

Mutants
-------

``signoff run signoff/voq.toml --only mutants`` at commit 0809ca4 (924 s
at two threads) caught 25 of 30 on the full draw, the same count as before
and still one short of the bar, and passed the control draw. The draw
moved with the edited expressions. Mutants in ``index_store``,
``onehot_select`` and the index queues were caught. The new survivor is an
inverted term of a fresh-index limit compare, which no bench run reaches,
because no run lowers ``BUFFER_FRAMES``. The others (index buffer 0's
nonempty flag, the ring macro enable, the tail address and the SECDED
syndrome) survived before as well.

Not checked
-----------

The top still misses its bar of 51,000 by 27,336 cells. Hold, the clock
tree, routing and the early checks were not run on either placement. The four-state check (``make xcheck``) passes at both levels on
the RTL of commit 0809ca4. Gate-level simulation was not run. The SLVT share at
synthesis rose from 34.5% to 39.0% (35.5% placed at c9978f1), because ABC picks SLVT AO222 cells for
the stores, and its placed figure is what the specification limits. No
equivalence check compares the old and new free cache, so the change rests
on the bench runs and on a Python check outside the repository, which
compared the new mark-flag formulas with the old ones for every count,
low mark and high mark, and the new fresh flag with the old one on 200,000
random and boundary cases, with no difference apart from a step from the
counter's last value, where the old flag wrapped. The check found the
differences that a wrong term put into either formula makes. No
bench run writes ``BUFFER_FRAMES`` or reaches the fresh limit, so the fresh
flags are exercised only at the reset value.
