# voq_port clocks, scan shift

create_clock -name core_clk -period 4000.0 [get_ports core_clk]
create_clock -name mac_clk -period 4000.0 [get_ports mac_clk]
set_clock_uncertainty -setup 70 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which routes each reset port past its synchronizer.
set_case_analysis 1 [get_ports test_mode]
