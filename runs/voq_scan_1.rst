Scan shift through the routed top
=================================

``make scan-check LEVEL=voq THREADS=2`` at commit 703b408 ran
``tests/scan_shift/run.py voq`` on the hand-off netlists of the top's first
routed layout (record voq_route_3, 76,432 cells) and of the routed partition
(record voq_port_route_5, 41,726 cells), the latter for each of ``u_port0``
to ``u_port3``. That layout predates the scan ports' test-mode gates. The
trace merges the four copies into the top (243,375 cells with pins), and
Icarus compiles both netlists without their 798,929 and 143,887 fillers and
taps.

The bench holds ``scan_en`` and ``test_mode`` at 1 and the six reset ports
at 1, since the tester holds the resets high while it shifts. It drives all
six clock ports from one 4 ns clock and every other input at 0, and shifts
1,958 cycles of random bits into all 24 chains at once.

Chains
------

Every chain shifted with the lag and polarity that its trace gives, and
every one of the 33,069 scan flops (11,513 at the top and 5,389 in each
copy) stands on exactly one chain::

  scan_shift: chain 15 on mac_clk3 PASS: 284 cycles from scan_in to scan_out (traced 284 flops), not inverted (traced not inverted), 284 unknown bits before the first known one, 1674 bits compared
  scan_shift: chain 23 on cfg_clk PASS: 100 cycles from scan_in to scan_out (traced 100 flops), not inverted (traced not inverted), 100 unknown bits before the first known one, 1858 bits compared
  scan_shift: 33069 scan flops, 33069 on chains, 439 s
  scan_shift: 25 passed, 0 failed

The planned length is the stitcher's even split of one owner's scan flops on
one clock, and every chain has it. No chain has an inverter, so a chain
inverts exactly when its length is odd.

===========================  ======================  ========================  ======
Chains                       Owner                   Clock                     Length
===========================  ======================  ========================  ======
0, 4, 8, 12                  each partition copy     ``core_clk``              1,701
1, 2, 5, 6, 9, 10, 13, 14    each partition copy     ``core_clk``              1,702
3, 7, 11, 15                 each partition copy     its own ``mac_clk``       284
16, 17, 19, 21               top                     ``core_clk``              1,630
18, 20, 22                   top                     ``core_clk``              1,631
23                           top                     ``cfg_clk``               100
===========================  ======================  ========================  ======

The run took 439 s for the chains and 443 s for its bad case, 14 min 43 s
in all with 3.4 GB at most.

First attempt
-------------

The same run with the trace allowed eight buffers between two stops failed
on five partition chains whose shift passed::

  scan_shift: FAIL chain 9 ends after 1702 flops on a net that reaches no scan input or port
  scan_shift: FAIL chain 15 ends after 284 flops on a net that reaches no scan input or port

The routed top adds repeaters behind each partition's scan output. From the
last flop of chain 15 to ``scan_out[15]`` there are 12 buffers, the
partition's and the top's, and 9 to 11 on chains 9, 11, 12 and 13. The
trace now follows 32. The placed partition alone passed with eight.

Bad case
--------

The run then breaks two of the top's own chains in a copy of its netlist
and must fail on exactly those. Chain 16 loses its middle flop's scan input,
which the trace must find, and chain 23 has its middle flop's scan enable
tied low, which only the shift shows::

  bad case: chain 16, \u_dequeue/u_read_buffer/slot[0][480]$_DFFE_PP_ (816 of 1630) gets SI on scan_cut_open
  bad case: chain 23, \u_axi/reg_req_addr[3]$_DFFE_PP_ (51 of 100) gets SE on 1'b0
  bad case: chain 16 FAIL, no lag repeats the input; 1143 of 1143 bits after 815 cycles are unknown
  bad case: chain 23 FAIL, no lag repeats the input; 1858 of 1858 bits after 100 cycles are unknown
  bad case: 22 passed, 3 failed
  bad case: chains 16 and 23 broken: fails as it must; ...

In the first attempt the same case named the five falsely cut chains and
failed the run, as it must when other chains fail.

The partition's run, ``python3 tests/scan_shift/run.py voq_port`` (the
command of ``make scan-check``) on its placed database, still passes its
four chains and fails its own bad case on chains 0 and 3, in 71 s.

Test-mode gates
---------------

A placed top with the 48 gates (its placement log gives ``scan ports
gated by test_mode: 24 inputs, 24 outputs``) was checked too. With its
netlist written by OpenROAD in place of the routed one, the trace passes
all 24 chains through the gates, but Icarus refuses the netlist::

  error: 'scan_gate_enable' has already been declared in this scope.

The gates' buffer and its net are both named ``scan_gate_enable``, which
Verilog does not allow in one module. With the buffer renamed in a scratch
copy, all 24 chains shifted as above (421 s). The check will fail on any
top from the current flow until the two names differ.

Not checked
-----------

The simulation has no cell delays, so shift timing and hold are left to the
sign-off run's shift mode. Capture is not simulated. No routed top with the
gates exists yet, and the check reads whatever hand-off netlists the build
holds, without remaking them.
