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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the top's scan outputs are tied low in the RTL"

# Bumps on the M9 straps, at 43.2 um on every other strap of each rail, the
# VSS rows half a pitch above the VDD rows, and none over the notch
[power]
sources.VDD = [["M9", 8.28, 12.0], ["M9", 8.28, 55.2], ["M9", 8.28, 98.4], ["M9", 8.28, 141.6], ["M9", 8.28, 184.8], ["M9", 8.28, 228.0], ["M9", 8.28, 271.2], ["M9", 8.28, 314.4], ["M9", 8.28, 357.6], ["M9", 51.48, 12.0], ["M9", 51.48, 55.2], ["M9", 51.48, 98.4], ["M9", 51.48, 141.6], ["M9", 51.48, 184.8], ["M9", 51.48, 228.0], ["M9", 51.48, 271.2], ["M9", 51.48, 314.4], ["M9", 51.48, 357.6], ["M9", 94.68, 12.0], ["M9", 94.68, 55.2], ["M9", 94.68, 98.4], ["M9", 94.68, 141.6], ["M9", 94.68, 184.8], ["M9", 94.68, 228.0], ["M9", 94.68, 271.2], ["M9", 94.68, 314.4], ["M9", 94.68, 357.6], ["M9", 137.88, 12.0], ["M9", 137.88, 55.2], ["M9", 137.88, 98.4], ["M9", 137.88, 141.6], ["M9", 137.88, 184.8], ["M9", 137.88, 228.0], ["M9", 137.88, 271.2], ["M9", 137.88, 314.4], ["M9", 137.88, 357.6], ["M9", 181.08, 12.0], ["M9", 181.08, 55.2], ["M9", 181.08, 98.4], ["M9", 181.08, 141.6], ["M9", 181.08, 184.8], ["M9", 181.08, 228.0], ["M9", 181.08, 271.2], ["M9", 181.08, 314.4], ["M9", 181.08, 357.6], ["M9", 224.28, 12.0], ["M9", 224.28, 55.2], ["M9", 224.28, 98.4], ["M9", 224.28, 141.6], ["M9", 224.28, 184.8], ["M9", 224.28, 228.0], ["M9", 224.28, 271.2], ["M9", 224.28, 314.4], ["M9", 224.28, 357.6], ["M9", 267.48, 12.0], ["M9", 267.48, 55.2], ["M9", 267.48, 98.4], ["M9", 267.48, 141.6], ["M9", 267.48, 184.8], ["M9", 267.48, 228.0], ["M9", 310.68, 12.0], ["M9", 310.68, 55.2], ["M9", 310.68, 98.4], ["M9", 310.68, 141.6], ["M9", 310.68, 184.8], ["M9", 310.68, 228.0], ["M9", 353.88, 12.0], ["M9", 353.88, 55.2], ["M9", 353.88, 98.4], ["M9", 353.88, 141.6], ["M9", 353.88, 184.8], ["M9", 353.88, 228.0]]
sources.VSS = [["M9", 5.08, 33.6], ["M9", 5.08, 76.8], ["M9", 5.08, 120.0], ["M9", 5.08, 163.2], ["M9", 5.08, 206.4], ["M9", 5.08, 249.6], ["M9", 5.08, 292.8], ["M9", 5.08, 336.0], ["M9", 48.28, 33.6], ["M9", 48.28, 76.8], ["M9", 48.28, 120.0], ["M9", 48.28, 163.2], ["M9", 48.28, 206.4], ["M9", 48.28, 249.6], ["M9", 48.28, 292.8], ["M9", 48.28, 336.0], ["M9", 91.48, 33.6], ["M9", 91.48, 76.8], ["M9", 91.48, 120.0], ["M9", 91.48, 163.2], ["M9", 91.48, 206.4], ["M9", 91.48, 249.6], ["M9", 91.48, 292.8], ["M9", 91.48, 336.0], ["M9", 134.68, 33.6], ["M9", 134.68, 76.8], ["M9", 134.68, 120.0], ["M9", 134.68, 163.2], ["M9", 134.68, 206.4], ["M9", 134.68, 249.6], ["M9", 134.68, 292.8], ["M9", 134.68, 336.0], ["M9", 177.88, 33.6], ["M9", 177.88, 76.8], ["M9", 177.88, 120.0], ["M9", 177.88, 163.2], ["M9", 177.88, 206.4], ["M9", 177.88, 249.6], ["M9", 177.88, 292.8], ["M9", 177.88, 336.0], ["M9", 221.08, 33.6], ["M9", 221.08, 76.8], ["M9", 221.08, 120.0], ["M9", 221.08, 163.2], ["M9", 221.08, 206.4], ["M9", 221.08, 249.6], ["M9", 221.08, 292.8], ["M9", 221.08, 336.0], ["M9", 264.28, 33.6], ["M9", 264.28, 76.8], ["M9", 264.28, 120.0], ["M9", 264.28, 163.2], ["M9", 264.28, 206.4], ["M9", 307.48, 33.6], ["M9", 307.48, 76.8], ["M9", 307.48, 120.0], ["M9", 307.48, 163.2], ["M9", 307.48, 206.4], ["M9", 350.68, 33.6], ["M9", 350.68, 76.8], ["M9", 350.68, 120.0], ["M9", 350.68, 163.2], ["M9", 350.68, 206.4]]
