# voq_port clocks, functional mode

create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name mac_clk -period 2560.0 [get_ports mac_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
