# voq scan shift

foreach clock {core_clk cfg_clk mac_clk0 mac_clk1 mac_clk2 mac_clk3} {
  create_clock -name $clock -period 4000.0 [get_ports $clock]
}
set_clock_uncertainty -setup 70 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Loads
set_load 10 [all_outputs]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which routes each reset port past its
# synchronizer and opens the scan ports' gates.
set_case_analysis 1 [get_ports test_mode]

# Raw resets
# Time each raw reset as a tester input on the clock of its domain, 300 ps
# outside like the scan ports. With the synchronizers bypassed, some flops
# see nothing but a reset port, and a flop with no clocked start counts as
# unconstrained. The raw-reset bound and its dropped hold check still apply.
source /opt/signoff/sdc.tcl
set reset_clocks {core_rst_n core_clk cfg_rst_n cfg_clk}
foreach k {0 1 2 3} {
  lappend reset_clocks mac_rst_n$k mac_clk$k
}
foreach {reset clock} $reset_clocks {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 300 [get_ports $reset]
  set_input_delay {*}$tester -min 0 [get_ports $reset]
}
