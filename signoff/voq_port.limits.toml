# embroider-voq port partition (voq_port): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.070]

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeregfile_64x64 = 0.6

# The outline at RTL freeze, at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 19400
