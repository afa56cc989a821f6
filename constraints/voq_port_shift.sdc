# voq_port clocks, scan shift

create_clock -name core_clk -period 4000.0 [get_ports core_clk]
create_clock -name mac_clk -period 4000.0 [get_ports mac_clk]
set_clock_uncertainty -setup 70 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which routes each reset port past its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Loads
# Set the outputs' load ahead of the reset delays below, because finding
# the mean clock arrival times the design, and a load set after that is
# timed wrongly until the parasitics are read again.
set_load 10 [all_outputs]

# Raw resets
# Time each raw reset as a tester input on the clock of its domain, 300 ps
# outside like the scan ports. With the synchronizers bypassed, some flops
# see nothing but a reset port, and a flop with no clocked start counts as
# unconstrained. The raw-reset bound and its dropped hold check still apply.
source /opt/signoff/sdc.tcl
foreach {reset clock} {core_rst_n core_clk mac_rst_n mac_clk} {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 300 [get_ports $reset]
  set_input_delay {*}$tester -min 0 [get_ports $reset]
}
