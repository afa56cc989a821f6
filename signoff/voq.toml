# voq sign-off configuration
include = "signoff/voq.limits.toml"
design = "designs/voq.json"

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
lef = "build/voq_port/views/voq_port.lef"
gds = "build/voq_port/6_final.gds"
lib = { slow = "build/voq_port/views/voq_port_slow.lib", typical = "build/voq_port/views/voq_port_typical.lib", fast = "build/voq_port/views/voq_port_fast.lib" }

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
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "mac_rst_n0", "mac_rst_n1", "mac_rst_n2", "mac_rst_n3"]
modes = ["func"]
reason = "each raw reset is released through a reset synchronizer of its own domain, at the top or inside a partition"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "mac_rst_n0", "mac_rst_n1", "mac_rst_n2", "mac_rst_n3"]
modes = ["shift"]
reason = "test_mode routes each reset port past its synchronizer, and the tester holds the resets high while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and the top's scan outputs are tied low in the RTL"
