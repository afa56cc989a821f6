# voq_port sign-off configuration
include = "signoff/voq_port.limits.toml"
design = "designs/voq_port.json"

[files]
synth = "build/voq_port/synth.v"
odb = "build/voq_port/6_final.odb"
gds = "build/voq_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_port_func.sdc", "constraints/voq_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_port_shift.sdc", "constraints/voq_port.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The top's memories, for the bench that tests the partition in place
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

# Ports left constant or unread
[[allow]]
what = "constant_output"
names = [
  "backlog[2]", "backlog[3]", "backlog[6]", "backlog[7]", "backlog[10]", "backlog[11]", "backlog[14]", "backlog[15]",
  "backlog[18]", "backlog[19]", "backlog[22]", "backlog[23]", "backlog[26]", "backlog[27]", "backlog[30]", "backlog[31]",
  "backlog[34]", "backlog[35]", "backlog[38]", "backlog[39]", "backlog[42]", "backlog[43]", "backlog[46]", "backlog[47]",
  "backlog[50]", "backlog[51]", "backlog[54]", "backlog[55]", "backlog[58]", "backlog[59]", "backlog[62]", "backlog[63]",
  "frm_queue[1]",
]
reason = "with two classes no queue has class bit 1 set, so the backlog bits of those queue numbers and bit 1 of the frame's queue stay low"

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]", "deq_cells"]
reason = "registers hold at most 18 bits, and a dequeue always lowers the fill count by a whole frame of four cell slots, since a flush pads a partial frame's count to four"

# Port budgets
# The MAC inputs reach the top's pins 1.15 ns after mac_clk and cross its
# west strip through one buffer and 15 um of wire, about 50 ps more.
[[timing.port]]
name = ["mac_valid", "mac_queue*", "mac_data*"]
modes = ["func"]
input_ns = [0.0, 1.20]

# Enqueue, dequeue and register requests leave a flop of the top and are
# registered on entry, so 264 ps of the 864 ps path are kept inside.
[[timing.port]]
name = ["enq_*", "deq_*", "cfg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

# frm_ready comes from the arbiter's grant logic and selects the next beat
# of 512 flops inside, so it gets 364 ps inside for its buffer tree.
# The beats leave a flop at the pin and are caught by the arbiter's flop
# after up to 250 um of wire and a five-way select, given 600 ps outside.
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.60]

# backlog and register responses also leave a flop at the pin and cross the
# spine to a flop of the top, like the beats.
[[timing.port]]
name = ["backlog*", "cfg_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossings
# Synthesis merges the top bit of the write pointer's Gray code with the same
# bit of its binary count, so that register crosses under its binary name.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.write_pointer[6]", "u_fifo.read_gray*"]
reason = "the FIFO pointers cross in Gray code, one bit changing per step; around a core reset the read pointer jumps to the crossed write pointer, and a cell written or dropped in that MAC cycle is one that the reset discards"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.block*", "u_mac_reset.hold2*", "u_ingress.drop_toggle*"]
reason = "the reset indications and the full-drop toggle are single bits that hold for several cycles of the sampling clock"
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "each raw reset is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mac_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset port past its synchronizer, and the tester holds the resets high while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and scan_out is tied low in the RTL"
