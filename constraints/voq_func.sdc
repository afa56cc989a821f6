# voq functional mode

create_clock -name core_clk -period 888.9 [get_ports core_clk]
# cfg_clk is core_clk divided by two in the chip's clock generator, with
# rising edges aligned, so it is declared in phase and timed with core_clk.
create_clock -name cfg_clk -period 1777.8 -waveform {0 888.9} [get_ports cfg_clk]
foreach k {0 1 2 3} {
  create_clock -name mac_clk$k -period 2560.0 [get_ports mac_clk$k]
}
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup 70 [get_clocks mac_clk*]
set_clock_uncertainty -hold 10 [all_clocks]

# Loads, the memory controller's beside the notch
set_load 10 [all_outputs]
set_load 4 [get_ports {mem_wr_* mem_rd_*} -filter "direction == output"]

# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Scan ports
# Every scan port is gated by test_mode beside its pin, so the case analysis
# above holds each one at 0 and none is timed here. The shift mode times them.
