include = "signoff/bmrx.limits.toml"
design = "design.json"

# the layout to judge; -D layout=build/pnr/3_2_stitch judges an earlier stage
[vars]
layout = "build/pnr/7_eco"

[files]
synth = "build/synth/bmrx.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/bmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmrx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[power]
workload = "test=workload"

# test ports and functional ports in shift mode, strobed by the tester on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the last flop of each chain drives scan_out; in func it carries no data but keeps the east-port budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sched_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset input enters a two-flop synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_fifo.write_gray", "u_fifo.read_gray"]
reason = "the APB request and acknowledge toggles and the descriptor FIFO's Gray pointers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.ack_rdata", "u_apb.ack_error", "u_fifo.entries"]
reason = "held APB request and response data, used only after its toggle has passed a synchronizer, and FIFO words, read only below the synchronized write pointer"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word-aligned and the block ignores the protection type, as the interface specification states"
