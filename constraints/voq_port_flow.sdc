# voq_port clocks for implementation

# Leave scan_en and test_mode free here, so that placement and repair see
# the shift paths and the reset bypass as well as the functional ones.
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name mac_clk -period 2560.0 [get_ports mac_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Split wide nets into local trees
# On the extracted layout of route 12, frm_ready's beat select reached its
# flops through a BUFx16f with 66 loads, whose M2 wire added 87 ps and 264
# ps of slew at its far pin, and set the worst setup path at -31.9 ps. The
# placement estimate did not show it, so placement's repair splits every
# net of over 24 loads, and the later repairs keep that limit.
set_max_fanout 24 [current_design]

# test_mode is held still in every mode, and signoff times none of its
# paths.
set_false_path -from [get_ports test_mode]

# Bound the reset bypass by the shift mode's half cycle
# With test_mode free, a raw reset also reaches every flop through the
# bypass, which only the shift mode times, against half of its 4000 ps
# cycle. The synchronizers keep the functional half cycle. Held to that
# too, the bypass read -166.4 ps at placement and led the stage's timing.
set raw_resets [get_ports {core_rst_n mac_rst_n}]
set synchronizer_pins [lmap pin [all_registers -async_pins] {get_full_name $pin}]
set bypass_endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_full_name $pin] ni $synchronizer_pins} {
    lappend bypass_endpoints $pin
  }
}
set_max_delay -ignore_clock_latency 2000.0 -from $raw_resets -to $bypass_endpoints

# scan_en is low through functional operation and changes only between the
# tester's shift and capture cycles, which run at 250 MHz. Its tree to the
# scan flops of both clocks is therefore bounded by one shift period, not by
# a core cycle, so that placement does not spend the fill loop's room on it.
# The bound leaves out clock latency, because after the tree the input delay
# counts from the core_clk mean arrival (about 370 ps), which a one-cycle
# bound into the MAC flops could not absorb.
set_max_delay 4000.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {core_clk mac_clk}]

# The port is timed against core_clk only, so drop its hold check into the
# MAC domain.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks mac_clk]
