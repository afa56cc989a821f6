# embroider-voq top level (voq): limits from the specification
kind = "block"
kit = "asap7"
# Corrected after trial synthesis: the top keeps its free-index buffers,
# spill list heads and frame beats in flops, about 62,000 cells at
# synthesis. The ceiling is twice that.
cells = 124000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "mac_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.070]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["mac0_*", "mac1_*", "mac2_*", "mac3_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port, in every mode: its driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5
fakeram7_2048x39 = 2.0

[[goal]]
figure = "bench_port_cells_per_mac_cycle"
min = 1.0

[[goal]]
figure = "bench_mem_write_frames_per_cycle"
min = 0.5

[[goal]]
figure = "bench_mem_read_frames_per_cycle"
min = 0.5

[[goal]]
figure = "bench_grant_to_read_max_cycles"
max = 7

# The outline at RTL freeze: the bounding box of the L, notch included, set
# by the partition column at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 151000
