# voq sign-off configuration
include = "signoff/voq.limits.toml"
design = "designs/voq.json"

# The top is timed, extracted and checked flat with its 75,000 cells, so
# every tool gets three times its time-out.
patience = 3

# cfg_clk is core_clk divided by two with rising edges aligned, and the SDC
# times the two together. The register bus between u_axi and u_router and
# the core reset indication into u_axi are therefore single-cycle paths that
# the timer checks, and carry no synchronizer.
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/voq/synth.v"
odb = "build/voq/6_final.odb"
gds = "build/voq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_func.sdc", "constraints/voq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_shift.sdc", "constraints/voq.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The partition, hardened once and placed four times
[[macro]]
name = "voq_port"
lef = "build/voq_port/handoff/voq_port.lef"
gds = "build/voq_port/6_final.gds"
lib = { slow = "build/voq_port/handoff/voq_port_slow.lib", typical = "build/voq_port/handoff/voq_port_typical.lib", fast = "build/voq_port/handoff/voq_port_fast.lib" }

# Ports left constant or unread
[[allow]]
what = "constant_output"
names = ["fab_class[1]"]
reason = "the block has two classes at 32 queues per port, so the class field's upper bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32 bits wide and addressed by word, so the byte offset of an AXI4-Lite address is not used"

# Port budgets beyond the specification's
# Scan ports carry the tester's 250 MHz shift, with 300 ps outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# In shift every other port keeps its functional delay, within the 4 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# Crossings
# The MAC resets and the partitions' copies of core_rst_n end on partition
# pins, whose views carry no check. The synchronizers behind those pins are
# listed in the partition's own configuration.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "core_rst_n is released through u_core_reset on core_clk and cfg_rst_n through u_axi.u_cfg_reset on cfg_clk, each two flops that the raw reset clears at once and that release on the clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset port past its synchronizer, and the tester holds the resets high while it shifts"

# The views give a tied output no arc, so the timer takes it as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_port*.frm_queue[1]"]
reason = "each partition drives bit 1 of frm_queue from a tie cell, because with two classes at 32 queues per port the upper class bit of a queue number is always 0"

# The layout gates every scan port with test_mode, which the RTL does not,
# so the netlists match the RTL in the functional mode, with test_mode low
# and the scan inputs at 0. The scan shift run exercises the gates.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan ports' test_mode gates are put in after placement, and the top's scan outputs are tied low in the RTL"

# Bumps on the M9 straps: each rail's bumps 43.2 um apart, the VSS rows half
# a pitch above the VDD rows, none over the notch, each a 16 um pad fed at
# three points on each strap of its net under it. The two sources lines are
# written by signoff/bumps.py.
[power]
sources.VDD = [["M9", 7.78, 6.0], ["M9", 7.78, 12.0], ["M9", 7.78, 18.0], ["M9", 13.18, 6.0], ["M9", 13.18, 12.0], ["M9", 13.18, 18.0], ["M9", 7.78, 49.2], ["M9", 7.78, 55.2], ["M9", 7.78, 61.2], ["M9", 13.18, 49.2], ["M9", 13.18, 55.2], ["M9", 13.18, 61.2], ["M9", 7.78, 92.4], ["M9", 7.78, 98.4], ["M9", 7.78, 104.4], ["M9", 13.18, 92.4], ["M9", 13.18, 98.4], ["M9", 13.18, 104.4], ["M9", 7.78, 135.6], ["M9", 7.78, 141.6], ["M9", 7.78, 147.6], ["M9", 13.18, 135.6], ["M9", 13.18, 141.6], ["M9", 13.18, 147.6], ["M9", 7.78, 178.8], ["M9", 7.78, 184.8], ["M9", 7.78, 190.8], ["M9", 13.18, 178.8], ["M9", 13.18, 184.8], ["M9", 13.18, 190.8], ["M9", 7.78, 222.0], ["M9", 7.78, 228.0], ["M9", 7.78, 234.0], ["M9", 13.18, 222.0], ["M9", 13.18, 228.0], ["M9", 13.18, 234.0], ["M9", 7.78, 265.2], ["M9", 7.78, 271.2], ["M9", 7.78, 277.2], ["M9", 13.18, 265.2], ["M9", 13.18, 271.2], ["M9", 13.18, 277.2], ["M9", 7.78, 308.4], ["M9", 7.78, 314.4], ["M9", 7.78, 320.4], ["M9", 13.18, 308.4], ["M9", 13.18, 314.4], ["M9", 13.18, 320.4], ["M9", 7.78, 351.6], ["M9", 7.78, 357.6], ["M9", 7.78, 363.6], ["M9", 13.18, 351.6], ["M9", 13.18, 357.6], ["M9", 13.18, 363.6], ["M9", 45.58, 6.0], ["M9", 45.58, 12.0], ["M9", 45.58, 18.0], ["M9", 50.98, 6.0], ["M9", 50.98, 12.0], ["M9", 50.98, 18.0], ["M9", 56.38, 6.0], ["M9", 56.38, 12.0], ["M9", 56.38, 18.0], ["M9", 45.58, 49.2], ["M9", 45.58, 55.2], ["M9", 45.58, 61.2], ["M9", 50.98, 49.2], ["M9", 50.98, 55.2], ["M9", 50.98, 61.2], ["M9", 56.38, 49.2], ["M9", 56.38, 55.2], ["M9", 56.38, 61.2], ["M9", 45.58, 92.4], ["M9", 45.58, 98.4], ["M9", 45.58, 104.4], ["M9", 50.98, 92.4], ["M9", 50.98, 98.4], ["M9", 50.98, 104.4], ["M9", 56.38, 92.4], ["M9", 56.38, 98.4], ["M9", 56.38, 104.4], ["M9", 45.58, 135.6], ["M9", 45.58, 141.6], ["M9", 45.58, 147.6], ["M9", 50.98, 135.6], ["M9", 50.98, 141.6], ["M9", 50.98, 147.6], ["M9", 56.38, 135.6], ["M9", 56.38, 141.6], ["M9", 56.38, 147.6], ["M9", 45.58, 178.8], ["M9", 45.58, 184.8], ["M9", 45.58, 190.8], ["M9", 50.98, 178.8], ["M9", 50.98, 184.8], ["M9", 50.98, 190.8], ["M9", 56.38, 178.8], ["M9", 56.38, 184.8], ["M9", 56.38, 190.8], ["M9", 45.58, 222.0], ["M9", 45.58, 228.0], ["M9", 45.58, 234.0], ["M9", 50.98, 222.0], ["M9", 50.98, 228.0], ["M9", 50.98, 234.0], ["M9", 56.38, 222.0], ["M9", 56.38, 228.0], ["M9", 56.38, 234.0], ["M9", 45.58, 265.2], ["M9", 45.58, 271.2], ["M9", 45.58, 277.2], ["M9", 50.98, 265.2], ["M9", 50.98, 271.2], ["M9", 50.98, 277.2], ["M9", 56.38, 265.2], ["M9", 56.38, 271.2], ["M9", 56.38, 277.2], ["M9", 45.58, 308.4], ["M9", 45.58, 314.4], ["M9", 45.58, 320.4], ["M9", 50.98, 308.4], ["M9", 50.98, 314.4], ["M9", 50.98, 320.4], ["M9", 56.38, 308.4], ["M9", 56.38, 314.4], ["M9", 56.38, 320.4], ["M9", 45.58, 351.6], ["M9", 45.58, 357.6], ["M9", 45.58, 363.6], ["M9", 50.98, 351.6], ["M9", 50.98, 357.6], ["M9", 50.98, 363.6], ["M9", 56.38, 351.6], ["M9", 56.38, 357.6], ["M9", 56.38, 363.6], ["M9", 88.78, 6.0], ["M9", 88.78, 12.0], ["M9", 88.78, 18.0], ["M9", 94.18, 6.0], ["M9", 94.18, 12.0], ["M9", 94.18, 18.0], ["M9", 99.58, 6.0], ["M9", 99.58, 12.0], ["M9", 99.58, 18.0], ["M9", 88.78, 49.2], ["M9", 88.78, 55.2], ["M9", 88.78, 61.2], ["M9", 94.18, 49.2], ["M9", 94.18, 55.2], ["M9", 94.18, 61.2], ["M9", 99.58, 49.2], ["M9", 99.58, 55.2], ["M9", 99.58, 61.2], ["M9", 88.78, 92.4], ["M9", 88.78, 98.4], ["M9", 88.78, 104.4], ["M9", 94.18, 92.4], ["M9", 94.18, 98.4], ["M9", 94.18, 104.4], ["M9", 99.58, 92.4], ["M9", 99.58, 98.4], ["M9", 99.58, 104.4], ["M9", 88.78, 135.6], ["M9", 88.78, 141.6], ["M9", 88.78, 147.6], ["M9", 94.18, 135.6], ["M9", 94.18, 141.6], ["M9", 94.18, 147.6], ["M9", 99.58, 135.6], ["M9", 99.58, 141.6], ["M9", 99.58, 147.6], ["M9", 88.78, 178.8], ["M9", 88.78, 184.8], ["M9", 88.78, 190.8], ["M9", 94.18, 178.8], ["M9", 94.18, 184.8], ["M9", 94.18, 190.8], ["M9", 99.58, 178.8], ["M9", 99.58, 184.8], ["M9", 99.58, 190.8], ["M9", 88.78, 222.0], ["M9", 88.78, 228.0], ["M9", 88.78, 234.0], ["M9", 94.18, 222.0], ["M9", 94.18, 228.0], ["M9", 94.18, 234.0], ["M9", 99.58, 222.0], ["M9", 99.58, 228.0], ["M9", 99.58, 234.0], ["M9", 88.78, 265.2], ["M9", 88.78, 271.2], ["M9", 88.78, 277.2], ["M9", 94.18, 265.2], ["M9", 94.18, 271.2], ["M9", 94.18, 277.2], ["M9", 99.58, 265.2], ["M9", 99.58, 271.2], ["M9", 99.58, 277.2], ["M9", 88.78, 308.4], ["M9", 88.78, 314.4], ["M9", 88.78, 320.4], ["M9", 94.18, 308.4], ["M9", 94.18, 314.4], ["M9", 94.18, 320.4], ["M9", 99.58, 308.4], ["M9", 99.58, 314.4], ["M9", 99.58, 320.4], ["M9", 88.78, 351.6], ["M9", 88.78, 357.6], ["M9", 88.78, 363.6], ["M9", 94.18, 351.6], ["M9", 94.18, 357.6], ["M9", 94.18, 363.6], ["M9", 99.58, 351.6], ["M9", 99.58, 357.6], ["M9", 99.58, 363.6], ["M9", 131.98, 6.0], ["M9", 131.98, 12.0], ["M9", 131.98, 18.0], ["M9", 137.38, 6.0], ["M9", 137.38, 12.0], ["M9", 137.38, 18.0], ["M9", 142.78, 6.0], ["M9", 142.78, 12.0], ["M9", 142.78, 18.0], ["M9", 131.98, 49.2], ["M9", 131.98, 55.2], ["M9", 131.98, 61.2], ["M9", 137.38, 49.2], ["M9", 137.38, 55.2], ["M9", 137.38, 61.2], ["M9", 142.78, 49.2], ["M9", 142.78, 55.2], ["M9", 142.78, 61.2], ["M9", 131.98, 92.4], ["M9", 131.98, 98.4], ["M9", 131.98, 104.4], ["M9", 137.38, 92.4], ["M9", 137.38, 98.4], ["M9", 137.38, 104.4], ["M9", 142.78, 92.4], ["M9", 142.78, 98.4], ["M9", 142.78, 104.4], ["M9", 131.98, 135.6], ["M9", 131.98, 141.6], ["M9", 131.98, 147.6], ["M9", 137.38, 135.6], ["M9", 137.38, 141.6], ["M9", 137.38, 147.6], ["M9", 142.78, 135.6], ["M9", 142.78, 141.6], ["M9", 142.78, 147.6], ["M9", 131.98, 178.8], ["M9", 131.98, 184.8], ["M9", 131.98, 190.8], ["M9", 137.38, 178.8], ["M9", 137.38, 184.8], ["M9", 137.38, 190.8], ["M9", 142.78, 178.8], ["M9", 142.78, 184.8], ["M9", 142.78, 190.8], ["M9", 131.98, 222.0], ["M9", 131.98, 228.0], ["M9", 131.98, 234.0], ["M9", 137.38, 222.0], ["M9", 137.38, 228.0], ["M9", 137.38, 234.0], ["M9", 142.78, 222.0], ["M9", 142.78, 228.0], ["M9", 142.78, 234.0], ["M9", 131.98, 265.2], ["M9", 131.98, 271.2], ["M9", 131.98, 277.2], ["M9", 137.38, 265.2], ["M9", 137.38, 271.2], ["M9", 137.38, 277.2], ["M9", 142.78, 265.2], ["M9", 142.78, 271.2], ["M9", 142.78, 277.2], ["M9", 131.98, 308.4], ["M9", 131.98, 314.4], ["M9", 131.98, 320.4], ["M9", 137.38, 308.4], ["M9", 137.38, 314.4], ["M9", 137.38, 320.4], ["M9", 142.78, 308.4], ["M9", 142.78, 314.4], ["M9", 142.78, 320.4], ["M9", 131.98, 351.6], ["M9", 131.98, 357.6], ["M9", 131.98, 363.6], ["M9", 137.38, 351.6], ["M9", 137.38, 357.6], ["M9", 137.38, 363.6], ["M9", 142.78, 351.6], ["M9", 142.78, 357.6], ["M9", 142.78, 363.6], ["M9", 175.18, 6.0], ["M9", 175.18, 12.0], ["M9", 175.18, 18.0], ["M9", 180.58, 6.0], ["M9", 180.58, 12.0], ["M9", 180.58, 18.0], ["M9", 185.98, 6.0], ["M9", 185.98, 12.0], ["M9", 185.98, 18.0], ["M9", 175.18, 49.2], ["M9", 175.18, 55.2], ["M9", 175.18, 61.2], ["M9", 180.58, 49.2], ["M9", 180.58, 55.2], ["M9", 180.58, 61.2], ["M9", 185.98, 49.2], ["M9", 185.98, 55.2], ["M9", 185.98, 61.2], ["M9", 175.18, 92.4], ["M9", 175.18, 98.4], ["M9", 175.18, 104.4], ["M9", 180.58, 92.4], ["M9", 180.58, 98.4], ["M9", 180.58, 104.4], ["M9", 185.98, 92.4], ["M9", 185.98, 98.4], ["M9", 185.98, 104.4], ["M9", 175.18, 135.6], ["M9", 175.18, 141.6], ["M9", 175.18, 147.6], ["M9", 180.58, 135.6], ["M9", 180.58, 141.6], ["M9", 180.58, 147.6], ["M9", 185.98, 135.6], ["M9", 185.98, 141.6], ["M9", 185.98, 147.6], ["M9", 175.18, 178.8], ["M9", 175.18, 184.8], ["M9", 175.18, 190.8], ["M9", 180.58, 178.8], ["M9", 180.58, 184.8], ["M9", 180.58, 190.8], ["M9", 185.98, 178.8], ["M9", 185.98, 184.8], ["M9", 185.98, 190.8], ["M9", 175.18, 222.0], ["M9", 175.18, 228.0], ["M9", 175.18, 234.0], ["M9", 180.58, 222.0], ["M9", 180.58, 228.0], ["M9", 180.58, 234.0], ["M9", 185.98, 222.0], ["M9", 185.98, 228.0], ["M9", 185.98, 234.0], ["M9", 175.18, 265.2], ["M9", 175.18, 271.2], ["M9", 175.18, 277.2], ["M9", 180.58, 265.2], ["M9", 180.58, 271.2], ["M9", 180.58, 277.2], ["M9", 185.98, 265.2], ["M9", 185.98, 271.2], ["M9", 185.98, 277.2], ["M9", 175.18, 308.4], ["M9", 175.18, 314.4], ["M9", 175.18, 320.4], ["M9", 180.58, 308.4], ["M9", 180.58, 314.4], ["M9", 180.58, 320.4], ["M9", 185.98, 308.4], ["M9", 185.98, 314.4], ["M9", 185.98, 320.4], ["M9", 175.18, 351.6], ["M9", 175.18, 357.6], ["M9", 175.18, 363.6], ["M9", 180.58, 351.6], ["M9", 180.58, 357.6], ["M9", 180.58, 363.6], ["M9", 185.98, 351.6], ["M9", 185.98, 357.6], ["M9", 185.98, 363.6], ["M9", 218.38, 6.0], ["M9", 218.38, 12.0], ["M9", 218.38, 18.0], ["M9", 223.78, 6.0], ["M9", 223.78, 12.0], ["M9", 223.78, 18.0], ["M9", 229.18, 6.0], ["M9", 229.18, 12.0], ["M9", 229.18, 18.0], ["M9", 218.38, 49.2], ["M9", 218.38, 55.2], ["M9", 218.38, 61.2], ["M9", 223.78, 49.2], ["M9", 223.78, 55.2], ["M9", 223.78, 61.2], ["M9", 229.18, 49.2], ["M9", 229.18, 55.2], ["M9", 229.18, 61.2], ["M9", 218.38, 92.4], ["M9", 218.38, 98.4], ["M9", 218.38, 104.4], ["M9", 223.78, 92.4], ["M9", 223.78, 98.4], ["M9", 223.78, 104.4], ["M9", 229.18, 92.4], ["M9", 229.18, 98.4], ["M9", 229.18, 104.4], ["M9", 218.38, 135.6], ["M9", 218.38, 141.6], ["M9", 218.38, 147.6], ["M9", 223.78, 135.6], ["M9", 223.78, 141.6], ["M9", 223.78, 147.6], ["M9", 229.18, 135.6], ["M9", 229.18, 141.6], ["M9", 229.18, 147.6], ["M9", 218.38, 178.8], ["M9", 218.38, 184.8], ["M9", 218.38, 190.8], ["M9", 223.78, 178.8], ["M9", 223.78, 184.8], ["M9", 223.78, 190.8], ["M9", 229.18, 178.8], ["M9", 229.18, 184.8], ["M9", 229.18, 190.8], ["M9", 218.38, 222.0], ["M9", 218.38, 228.0], ["M9", 218.38, 234.0], ["M9", 223.78, 222.0], ["M9", 223.78, 228.0], ["M9", 223.78, 234.0], ["M9", 229.18, 222.0], ["M9", 229.18, 228.0], ["M9", 229.18, 234.0], ["M9", 218.38, 265.2], ["M9", 218.38, 271.2], ["M9", 218.38, 277.2], ["M9", 223.78, 265.2], ["M9", 223.78, 271.2], ["M9", 223.78, 277.2], ["M9", 229.18, 265.2], ["M9", 229.18, 271.2], ["M9", 229.18, 277.2], ["M9", 218.38, 308.4], ["M9", 218.38, 314.4], ["M9", 218.38, 320.4], ["M9", 223.78, 308.4], ["M9", 223.78, 314.4], ["M9", 223.78, 320.4], ["M9", 229.18, 308.4], ["M9", 229.18, 314.4], ["M9", 229.18, 320.4], ["M9", 218.38, 351.6], ["M9", 218.38, 357.6], ["M9", 218.38, 363.6], ["M9", 223.78, 351.6], ["M9", 223.78, 357.6], ["M9", 223.78, 363.6], ["M9", 229.18, 351.6], ["M9", 229.18, 357.6], ["M9", 229.18, 363.6], ["M9", 261.58, 6.0], ["M9", 261.58, 12.0], ["M9", 261.58, 18.0], ["M9", 266.98, 6.0], ["M9", 266.98, 12.0], ["M9", 266.98, 18.0], ["M9", 272.38, 6.0], ["M9", 272.38, 12.0], ["M9", 272.38, 18.0], ["M9", 261.58, 49.2], ["M9", 261.58, 55.2], ["M9", 261.58, 61.2], ["M9", 266.98, 49.2], ["M9", 266.98, 55.2], ["M9", 266.98, 61.2], ["M9", 272.38, 49.2], ["M9", 272.38, 55.2], ["M9", 272.38, 61.2], ["M9", 261.58, 92.4], ["M9", 261.58, 98.4], ["M9", 261.58, 104.4], ["M9", 266.98, 92.4], ["M9", 266.98, 98.4], ["M9", 266.98, 104.4], ["M9", 272.38, 92.4], ["M9", 272.38, 98.4], ["M9", 272.38, 104.4], ["M9", 261.58, 135.6], ["M9", 261.58, 141.6], ["M9", 261.58, 147.6], ["M9", 266.98, 135.6], ["M9", 266.98, 141.6], ["M9", 266.98, 147.6], ["M9", 272.38, 135.6], ["M9", 272.38, 141.6], ["M9", 272.38, 147.6], ["M9", 261.58, 178.8], ["M9", 261.58, 184.8], ["M9", 261.58, 190.8], ["M9", 266.98, 178.8], ["M9", 266.98, 184.8], ["M9", 266.98, 190.8], ["M9", 272.38, 178.8], ["M9", 272.38, 184.8], ["M9", 272.38, 190.8], ["M9", 261.58, 222.0], ["M9", 261.58, 228.0], ["M9", 261.58, 234.0], ["M9", 266.98, 222.0], ["M9", 266.98, 228.0], ["M9", 266.98, 234.0], ["M9", 272.38, 222.0], ["M9", 272.38, 228.0], ["M9", 272.38, 234.0], ["M9", 261.58, 265.2], ["M9", 261.58, 271.2], ["M9", 261.58, 277.2], ["M9", 266.98, 265.2], ["M9", 266.98, 271.2], ["M9", 266.98, 277.2], ["M9", 261.58, 308.4], ["M9", 261.58, 314.4], ["M9", 261.58, 320.4], ["M9", 266.98, 308.4], ["M9", 266.98, 314.4], ["M9", 266.98, 320.4], ["M9", 261.58, 351.6], ["M9", 261.58, 357.6], ["M9", 261.58, 363.6], ["M9", 266.98, 351.6], ["M9", 266.98, 357.6], ["M9", 266.98, 363.6], ["M9", 304.78, 6.0], ["M9", 304.78, 12.0], ["M9", 304.78, 18.0], ["M9", 310.18, 6.0], ["M9", 310.18, 12.0], ["M9", 310.18, 18.0], ["M9", 315.58, 6.0], ["M9", 315.58, 12.0], ["M9", 315.58, 18.0], ["M9", 304.78, 49.2], ["M9", 304.78, 55.2], ["M9", 304.78, 61.2], ["M9", 310.18, 49.2], ["M9", 310.18, 55.2], ["M9", 310.18, 61.2], ["M9", 315.58, 49.2], ["M9", 315.58, 55.2], ["M9", 315.58, 61.2], ["M9", 304.78, 92.4], ["M9", 304.78, 98.4], ["M9", 304.78, 104.4], ["M9", 310.18, 92.4], ["M9", 310.18, 98.4], ["M9", 310.18, 104.4], ["M9", 315.58, 92.4], ["M9", 315.58, 98.4], ["M9", 315.58, 104.4], ["M9", 304.78, 135.6], ["M9", 304.78, 141.6], ["M9", 304.78, 147.6], ["M9", 310.18, 135.6], ["M9", 310.18, 141.6], ["M9", 310.18, 147.6], ["M9", 315.58, 135.6], ["M9", 315.58, 141.6], ["M9", 315.58, 147.6], ["M9", 304.78, 178.8], ["M9", 304.78, 184.8], ["M9", 304.78, 190.8], ["M9", 310.18, 178.8], ["M9", 310.18, 184.8], ["M9", 310.18, 190.8], ["M9", 315.58, 178.8], ["M9", 315.58, 184.8], ["M9", 315.58, 190.8], ["M9", 304.78, 222.0], ["M9", 304.78, 228.0], ["M9", 304.78, 234.0], ["M9", 310.18, 222.0], ["M9", 310.18, 228.0], ["M9", 310.18, 234.0], ["M9", 315.58, 222.0], ["M9", 315.58, 228.0], ["M9", 315.58, 234.0], ["M9", 347.98, 6.0], ["M9", 347.98, 12.0], ["M9", 347.98, 18.0], ["M9", 353.38, 6.0], ["M9", 353.38, 12.0], ["M9", 353.38, 18.0], ["M9", 358.78, 6.0], ["M9", 358.78, 12.0], ["M9", 358.78, 18.0], ["M9", 347.98, 49.2], ["M9", 347.98, 55.2], ["M9", 347.98, 61.2], ["M9", 353.38, 49.2], ["M9", 353.38, 55.2], ["M9", 353.38, 61.2], ["M9", 358.78, 49.2], ["M9", 358.78, 55.2], ["M9", 358.78, 61.2], ["M9", 347.98, 92.4], ["M9", 347.98, 98.4], ["M9", 347.98, 104.4], ["M9", 353.38, 92.4], ["M9", 353.38, 98.4], ["M9", 353.38, 104.4], ["M9", 358.78, 92.4], ["M9", 358.78, 98.4], ["M9", 358.78, 104.4], ["M9", 347.98, 135.6], ["M9", 347.98, 141.6], ["M9", 347.98, 147.6], ["M9", 353.38, 135.6], ["M9", 353.38, 141.6], ["M9", 353.38, 147.6], ["M9", 358.78, 135.6], ["M9", 358.78, 141.6], ["M9", 358.78, 147.6], ["M9", 347.98, 178.8], ["M9", 347.98, 184.8], ["M9", 347.98, 190.8], ["M9", 353.38, 178.8], ["M9", 353.38, 184.8], ["M9", 353.38, 190.8], ["M9", 358.78, 178.8], ["M9", 358.78, 184.8], ["M9", 358.78, 190.8], ["M9", 347.98, 222.0], ["M9", 347.98, 228.0], ["M9", 347.98, 234.0], ["M9", 353.38, 222.0], ["M9", 353.38, 228.0], ["M9", 353.38, 234.0], ["M9", 358.78, 222.0], ["M9", 358.78, 228.0], ["M9", 358.78, 234.0], ["M9", 391.18, 6.0], ["M9", 391.18, 12.0], ["M9", 391.18, 18.0], ["M9", 396.58, 6.0], ["M9", 396.58, 12.0], ["M9", 396.58, 18.0], ["M9", 401.98, 6.0], ["M9", 401.98, 12.0], ["M9", 401.98, 18.0], ["M9", 391.18, 49.2], ["M9", 391.18, 55.2], ["M9", 391.18, 61.2], ["M9", 396.58, 49.2], ["M9", 396.58, 55.2], ["M9", 396.58, 61.2], ["M9", 401.98, 49.2], ["M9", 401.98, 55.2], ["M9", 401.98, 61.2], ["M9", 391.18, 92.4], ["M9", 391.18, 98.4], ["M9", 391.18, 104.4], ["M9", 396.58, 92.4], ["M9", 396.58, 98.4], ["M9", 396.58, 104.4], ["M9", 401.98, 92.4], ["M9", 401.98, 98.4], ["M9", 401.98, 104.4], ["M9", 391.18, 135.6], ["M9", 391.18, 141.6], ["M9", 391.18, 147.6], ["M9", 396.58, 135.6], ["M9", 396.58, 141.6], ["M9", 396.58, 147.6], ["M9", 401.98, 135.6], ["M9", 401.98, 141.6], ["M9", 401.98, 147.6], ["M9", 391.18, 178.8], ["M9", 391.18, 184.8], ["M9", 391.18, 190.8], ["M9", 396.58, 178.8], ["M9", 396.58, 184.8], ["M9", 396.58, 190.8], ["M9", 401.98, 178.8], ["M9", 401.98, 184.8], ["M9", 401.98, 190.8], ["M9", 391.18, 222.0], ["M9", 391.18, 228.0], ["M9", 391.18, 234.0], ["M9", 396.58, 222.0], ["M9", 396.58, 228.0], ["M9", 396.58, 234.0], ["M9", 401.98, 222.0], ["M9", 401.98, 228.0], ["M9", 401.98, 234.0]]
sources.VSS = [["M9", 5.08, 27.6], ["M9", 5.08, 33.6], ["M9", 5.08, 39.6], ["M9", 10.48, 27.6], ["M9", 10.48, 33.6], ["M9", 10.48, 39.6], ["M9", 5.08, 70.8], ["M9", 5.08, 76.8], ["M9", 5.08, 82.8], ["M9", 10.48, 70.8], ["M9", 10.48, 76.8], ["M9", 10.48, 82.8], ["M9", 5.08, 114.0], ["M9", 5.08, 120.0], ["M9", 5.08, 126.0], ["M9", 10.48, 114.0], ["M9", 10.48, 120.0], ["M9", 10.48, 126.0], ["M9", 5.08, 157.2], ["M9", 5.08, 163.2], ["M9", 5.08, 169.2], ["M9", 10.48, 157.2], ["M9", 10.48, 163.2], ["M9", 10.48, 169.2], ["M9", 5.08, 200.4], ["M9", 5.08, 206.4], ["M9", 5.08, 212.4], ["M9", 10.48, 200.4], ["M9", 10.48, 206.4], ["M9", 10.48, 212.4], ["M9", 5.08, 243.6], ["M9", 5.08, 249.6], ["M9", 5.08, 255.6], ["M9", 10.48, 243.6], ["M9", 10.48, 249.6], ["M9", 10.48, 255.6], ["M9", 5.08, 286.8], ["M9", 5.08, 292.8], ["M9", 5.08, 298.8], ["M9", 10.48, 286.8], ["M9", 10.48, 292.8], ["M9", 10.48, 298.8], ["M9", 5.08, 330.0], ["M9", 5.08, 336.0], ["M9", 5.08, 342.0], ["M9", 10.48, 330.0], ["M9", 10.48, 336.0], ["M9", 10.48, 342.0], ["M9", 42.88, 27.6], ["M9", 42.88, 33.6], ["M9", 42.88, 39.6], ["M9", 48.28, 27.6], ["M9", 48.28, 33.6], ["M9", 48.28, 39.6], ["M9", 53.68, 27.6], ["M9", 53.68, 33.6], ["M9", 53.68, 39.6], ["M9", 42.88, 70.8], ["M9", 42.88, 76.8], ["M9", 42.88, 82.8], ["M9", 48.28, 70.8], ["M9", 48.28, 76.8], ["M9", 48.28, 82.8], ["M9", 53.68, 70.8], ["M9", 53.68, 76.8], ["M9", 53.68, 82.8], ["M9", 42.88, 114.0], ["M9", 42.88, 120.0], ["M9", 42.88, 126.0], ["M9", 48.28, 114.0], ["M9", 48.28, 120.0], ["M9", 48.28, 126.0], ["M9", 53.68, 114.0], ["M9", 53.68, 120.0], ["M9", 53.68, 126.0], ["M9", 42.88, 157.2], ["M9", 42.88, 163.2], ["M9", 42.88, 169.2], ["M9", 48.28, 157.2], ["M9", 48.28, 163.2], ["M9", 48.28, 169.2], ["M9", 53.68, 157.2], ["M9", 53.68, 163.2], ["M9", 53.68, 169.2], ["M9", 42.88, 200.4], ["M9", 42.88, 206.4], ["M9", 42.88, 212.4], ["M9", 48.28, 200.4], ["M9", 48.28, 206.4], ["M9", 48.28, 212.4], ["M9", 53.68, 200.4], ["M9", 53.68, 206.4], ["M9", 53.68, 212.4], ["M9", 42.88, 243.6], ["M9", 42.88, 249.6], ["M9", 42.88, 255.6], ["M9", 48.28, 243.6], ["M9", 48.28, 249.6], ["M9", 48.28, 255.6], ["M9", 53.68, 243.6], ["M9", 53.68, 249.6], ["M9", 53.68, 255.6], ["M9", 42.88, 286.8], ["M9", 42.88, 292.8], ["M9", 42.88, 298.8], ["M9", 48.28, 286.8], ["M9", 48.28, 292.8], ["M9", 48.28, 298.8], ["M9", 53.68, 286.8], ["M9", 53.68, 292.8], ["M9", 53.68, 298.8], ["M9", 42.88, 330.0], ["M9", 42.88, 336.0], ["M9", 42.88, 342.0], ["M9", 48.28, 330.0], ["M9", 48.28, 336.0], ["M9", 48.28, 342.0], ["M9", 53.68, 330.0], ["M9", 53.68, 336.0], ["M9", 53.68, 342.0], ["M9", 86.08, 27.6], ["M9", 86.08, 33.6], ["M9", 86.08, 39.6], ["M9", 91.48, 27.6], ["M9", 91.48, 33.6], ["M9", 91.48, 39.6], ["M9", 96.88, 27.6], ["M9", 96.88, 33.6], ["M9", 96.88, 39.6], ["M9", 86.08, 70.8], ["M9", 86.08, 76.8], ["M9", 86.08, 82.8], ["M9", 91.48, 70.8], ["M9", 91.48, 76.8], ["M9", 91.48, 82.8], ["M9", 96.88, 70.8], ["M9", 96.88, 76.8], ["M9", 96.88, 82.8], ["M9", 86.08, 114.0], ["M9", 86.08, 120.0], ["M9", 86.08, 126.0], ["M9", 91.48, 114.0], ["M9", 91.48, 120.0], ["M9", 91.48, 126.0], ["M9", 96.88, 114.0], ["M9", 96.88, 120.0], ["M9", 96.88, 126.0], ["M9", 86.08, 157.2], ["M9", 86.08, 163.2], ["M9", 86.08, 169.2], ["M9", 91.48, 157.2], ["M9", 91.48, 163.2], ["M9", 91.48, 169.2], ["M9", 96.88, 157.2], ["M9", 96.88, 163.2], ["M9", 96.88, 169.2], ["M9", 86.08, 200.4], ["M9", 86.08, 206.4], ["M9", 86.08, 212.4], ["M9", 91.48, 200.4], ["M9", 91.48, 206.4], ["M9", 91.48, 212.4], ["M9", 96.88, 200.4], ["M9", 96.88, 206.4], ["M9", 96.88, 212.4], ["M9", 86.08, 243.6], ["M9", 86.08, 249.6], ["M9", 86.08, 255.6], ["M9", 91.48, 243.6], ["M9", 91.48, 249.6], ["M9", 91.48, 255.6], ["M9", 96.88, 243.6], ["M9", 96.88, 249.6], ["M9", 96.88, 255.6], ["M9", 86.08, 286.8], ["M9", 86.08, 292.8], ["M9", 86.08, 298.8], ["M9", 91.48, 286.8], ["M9", 91.48, 292.8], ["M9", 91.48, 298.8], ["M9", 96.88, 286.8], ["M9", 96.88, 292.8], ["M9", 96.88, 298.8], ["M9", 86.08, 330.0], ["M9", 86.08, 336.0], ["M9", 86.08, 342.0], ["M9", 91.48, 330.0], ["M9", 91.48, 336.0], ["M9", 91.48, 342.0], ["M9", 96.88, 330.0], ["M9", 96.88, 336.0], ["M9", 96.88, 342.0], ["M9", 129.28, 27.6], ["M9", 129.28, 33.6], ["M9", 129.28, 39.6], ["M9", 134.68, 27.6], ["M9", 134.68, 33.6], ["M9", 134.68, 39.6], ["M9", 140.08, 27.6], ["M9", 140.08, 33.6], ["M9", 140.08, 39.6], ["M9", 129.28, 70.8], ["M9", 129.28, 76.8], ["M9", 129.28, 82.8], ["M9", 134.68, 70.8], ["M9", 134.68, 76.8], ["M9", 134.68, 82.8], ["M9", 140.08, 70.8], ["M9", 140.08, 76.8], ["M9", 140.08, 82.8], ["M9", 129.28, 114.0], ["M9", 129.28, 120.0], ["M9", 129.28, 126.0], ["M9", 134.68, 114.0], ["M9", 134.68, 120.0], ["M9", 134.68, 126.0], ["M9", 140.08, 114.0], ["M9", 140.08, 120.0], ["M9", 140.08, 126.0], ["M9", 129.28, 157.2], ["M9", 129.28, 163.2], ["M9", 129.28, 169.2], ["M9", 134.68, 157.2], ["M9", 134.68, 163.2], ["M9", 134.68, 169.2], ["M9", 140.08, 157.2], ["M9", 140.08, 163.2], ["M9", 140.08, 169.2], ["M9", 129.28, 200.4], ["M9", 129.28, 206.4], ["M9", 129.28, 212.4], ["M9", 134.68, 200.4], ["M9", 134.68, 206.4], ["M9", 134.68, 212.4], ["M9", 140.08, 200.4], ["M9", 140.08, 206.4], ["M9", 140.08, 212.4], ["M9", 129.28, 243.6], ["M9", 129.28, 249.6], ["M9", 129.28, 255.6], ["M9", 134.68, 243.6], ["M9", 134.68, 249.6], ["M9", 134.68, 255.6], ["M9", 140.08, 243.6], ["M9", 140.08, 249.6], ["M9", 140.08, 255.6], ["M9", 129.28, 286.8], ["M9", 129.28, 292.8], ["M9", 129.28, 298.8], ["M9", 134.68, 286.8], ["M9", 134.68, 292.8], ["M9", 134.68, 298.8], ["M9", 140.08, 286.8], ["M9", 140.08, 292.8], ["M9", 140.08, 298.8], ["M9", 129.28, 330.0], ["M9", 129.28, 336.0], ["M9", 129.28, 342.0], ["M9", 134.68, 330.0], ["M9", 134.68, 336.0], ["M9", 134.68, 342.0], ["M9", 140.08, 330.0], ["M9", 140.08, 336.0], ["M9", 140.08, 342.0], ["M9", 172.48, 27.6], ["M9", 172.48, 33.6], ["M9", 172.48, 39.6], ["M9", 177.88, 27.6], ["M9", 177.88, 33.6], ["M9", 177.88, 39.6], ["M9", 183.28, 27.6], ["M9", 183.28, 33.6], ["M9", 183.28, 39.6], ["M9", 172.48, 70.8], ["M9", 172.48, 76.8], ["M9", 172.48, 82.8], ["M9", 177.88, 70.8], ["M9", 177.88, 76.8], ["M9", 177.88, 82.8], ["M9", 183.28, 70.8], ["M9", 183.28, 76.8], ["M9", 183.28, 82.8], ["M9", 172.48, 114.0], ["M9", 172.48, 120.0], ["M9", 172.48, 126.0], ["M9", 177.88, 114.0], ["M9", 177.88, 120.0], ["M9", 177.88, 126.0], ["M9", 183.28, 114.0], ["M9", 183.28, 120.0], ["M9", 183.28, 126.0], ["M9", 172.48, 157.2], ["M9", 172.48, 163.2], ["M9", 172.48, 169.2], ["M9", 177.88, 157.2], ["M9", 177.88, 163.2], ["M9", 177.88, 169.2], ["M9", 183.28, 157.2], ["M9", 183.28, 163.2], ["M9", 183.28, 169.2], ["M9", 172.48, 200.4], ["M9", 172.48, 206.4], ["M9", 172.48, 212.4], ["M9", 177.88, 200.4], ["M9", 177.88, 206.4], ["M9", 177.88, 212.4], ["M9", 183.28, 200.4], ["M9", 183.28, 206.4], ["M9", 183.28, 212.4], ["M9", 172.48, 243.6], ["M9", 172.48, 249.6], ["M9", 172.48, 255.6], ["M9", 177.88, 243.6], ["M9", 177.88, 249.6], ["M9", 177.88, 255.6], ["M9", 183.28, 243.6], ["M9", 183.28, 249.6], ["M9", 183.28, 255.6], ["M9", 172.48, 286.8], ["M9", 172.48, 292.8], ["M9", 172.48, 298.8], ["M9", 177.88, 286.8], ["M9", 177.88, 292.8], ["M9", 177.88, 298.8], ["M9", 183.28, 286.8], ["M9", 183.28, 292.8], ["M9", 183.28, 298.8], ["M9", 172.48, 330.0], ["M9", 172.48, 336.0], ["M9", 172.48, 342.0], ["M9", 177.88, 330.0], ["M9", 177.88, 336.0], ["M9", 177.88, 342.0], ["M9", 183.28, 330.0], ["M9", 183.28, 336.0], ["M9", 183.28, 342.0], ["M9", 215.68, 27.6], ["M9", 215.68, 33.6], ["M9", 215.68, 39.6], ["M9", 221.08, 27.6], ["M9", 221.08, 33.6], ["M9", 221.08, 39.6], ["M9", 226.48, 27.6], ["M9", 226.48, 33.6], ["M9", 226.48, 39.6], ["M9", 215.68, 70.8], ["M9", 215.68, 76.8], ["M9", 215.68, 82.8], ["M9", 221.08, 70.8], ["M9", 221.08, 76.8], ["M9", 221.08, 82.8], ["M9", 226.48, 70.8], ["M9", 226.48, 76.8], ["M9", 226.48, 82.8], ["M9", 215.68, 114.0], ["M9", 215.68, 120.0], ["M9", 215.68, 126.0], ["M9", 221.08, 114.0], ["M9", 221.08, 120.0], ["M9", 221.08, 126.0], ["M9", 226.48, 114.0], ["M9", 226.48, 120.0], ["M9", 226.48, 126.0], ["M9", 215.68, 157.2], ["M9", 215.68, 163.2], ["M9", 215.68, 169.2], ["M9", 221.08, 157.2], ["M9", 221.08, 163.2], ["M9", 221.08, 169.2], ["M9", 226.48, 157.2], ["M9", 226.48, 163.2], ["M9", 226.48, 169.2], ["M9", 215.68, 200.4], ["M9", 215.68, 206.4], ["M9", 215.68, 212.4], ["M9", 221.08, 200.4], ["M9", 221.08, 206.4], ["M9", 221.08, 212.4], ["M9", 226.48, 200.4], ["M9", 226.48, 206.4], ["M9", 226.48, 212.4], ["M9", 215.68, 243.6], ["M9", 215.68, 249.6], ["M9", 215.68, 255.6], ["M9", 221.08, 243.6], ["M9", 221.08, 249.6], ["M9", 221.08, 255.6], ["M9", 226.48, 243.6], ["M9", 226.48, 249.6], ["M9", 226.48, 255.6], ["M9", 215.68, 286.8], ["M9", 215.68, 292.8], ["M9", 215.68, 298.8], ["M9", 221.08, 286.8], ["M9", 221.08, 292.8], ["M9", 221.08, 298.8], ["M9", 226.48, 286.8], ["M9", 226.48, 292.8], ["M9", 226.48, 298.8], ["M9", 215.68, 330.0], ["M9", 215.68, 336.0], ["M9", 215.68, 342.0], ["M9", 221.08, 330.0], ["M9", 221.08, 336.0], ["M9", 221.08, 342.0], ["M9", 226.48, 330.0], ["M9", 226.48, 336.0], ["M9", 226.48, 342.0], ["M9", 258.88, 27.6], ["M9", 258.88, 33.6], ["M9", 258.88, 39.6], ["M9", 264.28, 27.6], ["M9", 264.28, 33.6], ["M9", 264.28, 39.6], ["M9", 269.68, 27.6], ["M9", 269.68, 33.6], ["M9", 269.68, 39.6], ["M9", 258.88, 70.8], ["M9", 258.88, 76.8], ["M9", 258.88, 82.8], ["M9", 264.28, 70.8], ["M9", 264.28, 76.8], ["M9", 264.28, 82.8], ["M9", 269.68, 70.8], ["M9", 269.68, 76.8], ["M9", 269.68, 82.8], ["M9", 258.88, 114.0], ["M9", 258.88, 120.0], ["M9", 258.88, 126.0], ["M9", 264.28, 114.0], ["M9", 264.28, 120.0], ["M9", 264.28, 126.0], ["M9", 269.68, 114.0], ["M9", 269.68, 120.0], ["M9", 269.68, 126.0], ["M9", 258.88, 157.2], ["M9", 258.88, 163.2], ["M9", 258.88, 169.2], ["M9", 264.28, 157.2], ["M9", 264.28, 163.2], ["M9", 264.28, 169.2], ["M9", 269.68, 157.2], ["M9", 269.68, 163.2], ["M9", 269.68, 169.2], ["M9", 258.88, 200.4], ["M9", 258.88, 206.4], ["M9", 258.88, 212.4], ["M9", 264.28, 200.4], ["M9", 264.28, 206.4], ["M9", 264.28, 212.4], ["M9", 269.68, 200.4], ["M9", 269.68, 206.4], ["M9", 269.68, 212.4], ["M9", 258.88, 243.6], ["M9", 258.88, 249.6], ["M9", 258.88, 255.6], ["M9", 264.28, 243.6], ["M9", 264.28, 249.6], ["M9", 264.28, 255.6], ["M9", 269.68, 243.6], ["M9", 269.68, 249.6], ["M9", 269.68, 255.6], ["M9", 258.88, 286.8], ["M9", 258.88, 292.8], ["M9", 258.88, 298.8], ["M9", 264.28, 286.8], ["M9", 264.28, 292.8], ["M9", 264.28, 298.8], ["M9", 269.68, 286.8], ["M9", 269.68, 292.8], ["M9", 269.68, 298.8], ["M9", 258.88, 330.0], ["M9", 258.88, 336.0], ["M9", 258.88, 342.0], ["M9", 264.28, 330.0], ["M9", 264.28, 336.0], ["M9", 264.28, 342.0], ["M9", 269.68, 330.0], ["M9", 269.68, 336.0], ["M9", 269.68, 342.0], ["M9", 302.08, 27.6], ["M9", 302.08, 33.6], ["M9", 302.08, 39.6], ["M9", 307.48, 27.6], ["M9", 307.48, 33.6], ["M9", 307.48, 39.6], ["M9", 312.88, 27.6], ["M9", 312.88, 33.6], ["M9", 312.88, 39.6], ["M9", 302.08, 70.8], ["M9", 302.08, 76.8], ["M9", 302.08, 82.8], ["M9", 307.48, 70.8], ["M9", 307.48, 76.8], ["M9", 307.48, 82.8], ["M9", 312.88, 70.8], ["M9", 312.88, 76.8], ["M9", 312.88, 82.8], ["M9", 302.08, 114.0], ["M9", 302.08, 120.0], ["M9", 302.08, 126.0], ["M9", 307.48, 114.0], ["M9", 307.48, 120.0], ["M9", 307.48, 126.0], ["M9", 312.88, 114.0], ["M9", 312.88, 120.0], ["M9", 312.88, 126.0], ["M9", 302.08, 157.2], ["M9", 302.08, 163.2], ["M9", 302.08, 169.2], ["M9", 307.48, 157.2], ["M9", 307.48, 163.2], ["M9", 307.48, 169.2], ["M9", 312.88, 157.2], ["M9", 312.88, 163.2], ["M9", 312.88, 169.2], ["M9", 302.08, 200.4], ["M9", 302.08, 206.4], ["M9", 302.08, 212.4], ["M9", 307.48, 200.4], ["M9", 307.48, 206.4], ["M9", 307.48, 212.4], ["M9", 312.88, 200.4], ["M9", 312.88, 206.4], ["M9", 312.88, 212.4], ["M9", 345.28, 27.6], ["M9", 345.28, 33.6], ["M9", 345.28, 39.6], ["M9", 350.68, 27.6], ["M9", 350.68, 33.6], ["M9", 350.68, 39.6], ["M9", 356.08, 27.6], ["M9", 356.08, 33.6], ["M9", 356.08, 39.6], ["M9", 345.28, 70.8], ["M9", 345.28, 76.8], ["M9", 345.28, 82.8], ["M9", 350.68, 70.8], ["M9", 350.68, 76.8], ["M9", 350.68, 82.8], ["M9", 356.08, 70.8], ["M9", 356.08, 76.8], ["M9", 356.08, 82.8], ["M9", 345.28, 114.0], ["M9", 345.28, 120.0], ["M9", 345.28, 126.0], ["M9", 350.68, 114.0], ["M9", 350.68, 120.0], ["M9", 350.68, 126.0], ["M9", 356.08, 114.0], ["M9", 356.08, 120.0], ["M9", 356.08, 126.0], ["M9", 345.28, 157.2], ["M9", 345.28, 163.2], ["M9", 345.28, 169.2], ["M9", 350.68, 157.2], ["M9", 350.68, 163.2], ["M9", 350.68, 169.2], ["M9", 356.08, 157.2], ["M9", 356.08, 163.2], ["M9", 356.08, 169.2], ["M9", 345.28, 200.4], ["M9", 345.28, 206.4], ["M9", 345.28, 212.4], ["M9", 350.68, 200.4], ["M9", 350.68, 206.4], ["M9", 350.68, 212.4], ["M9", 356.08, 200.4], ["M9", 356.08, 206.4], ["M9", 356.08, 212.4], ["M9", 388.48, 27.6], ["M9", 388.48, 33.6], ["M9", 388.48, 39.6], ["M9", 393.88, 27.6], ["M9", 393.88, 33.6], ["M9", 393.88, 39.6], ["M9", 399.28, 27.6], ["M9", 399.28, 33.6], ["M9", 399.28, 39.6], ["M9", 388.48, 70.8], ["M9", 388.48, 76.8], ["M9", 388.48, 82.8], ["M9", 393.88, 70.8], ["M9", 393.88, 76.8], ["M9", 393.88, 82.8], ["M9", 399.28, 70.8], ["M9", 399.28, 76.8], ["M9", 399.28, 82.8], ["M9", 388.48, 114.0], ["M9", 388.48, 120.0], ["M9", 388.48, 126.0], ["M9", 393.88, 114.0], ["M9", 393.88, 120.0], ["M9", 393.88, 126.0], ["M9", 399.28, 114.0], ["M9", 399.28, 120.0], ["M9", 399.28, 126.0], ["M9", 388.48, 157.2], ["M9", 388.48, 163.2], ["M9", 388.48, 169.2], ["M9", 393.88, 157.2], ["M9", 393.88, 163.2], ["M9", 393.88, 169.2], ["M9", 399.28, 157.2], ["M9", 399.28, 163.2], ["M9", 399.28, 169.2], ["M9", 388.48, 200.4], ["M9", 388.48, 206.4], ["M9", 388.48, 212.4], ["M9", 393.88, 200.4], ["M9", 393.88, 206.4], ["M9", 393.88, 212.4], ["M9", 399.28, 200.4], ["M9", 399.28, 206.4], ["M9", 399.28, 212.4]]
