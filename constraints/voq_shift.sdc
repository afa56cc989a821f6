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
