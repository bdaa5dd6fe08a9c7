include = "signoff/bmrx_fast.limits.toml"
name = "bmrx_mend"

# release 3.4: the 3.3 function with the floor over the whole interval and a marker queue of 16 bursts,
# laid out anew by the grade's stages in 1.0's outline and pins, then given 3.1's spare clusters and
# balanced chains; the sources, netlist, constraints and layout are all built by make signoff-mend. The
# design file gives clk_core 0.80001 ns, as at 3.0 to 3.3, while the constraints time 800 ps.
design = "build/mend/src/design.json"

# The 3.4 bench compiles into one model source of about 720,000 lines, which the C++ compiler did not
# finish within the sign-off command's 60 minutes (the coverage model in run r32), so every tool's
# time-out is tripled.
patience = 3

# the layout to judge; -D layout=build/mend/pnr/7_eco judges the routed database before the spare stage
[vars]
layout = "build/mend/pnr/mend"

[files]
synth = "build/mend/synth/bmrx.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/fast/constraints/bmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/constraints/bmrx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the DSP's bumps stand 54 um apart for each rail, VDD and VSS on alternating
# columns 27 um apart; each bump's 16 um pad lands on every M9 strap of its
# rail beneath it, so each gives nine feed points (three straps, three rows);
# the plan, section "Supply feed points", gives the reason
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 27.81, 21.0], ["M9", 27.81, 27.0], ["M9", 27.81, 33.0], ["M9", 33.21, 21.0],
    ["M9", 33.21, 27.0], ["M9", 33.21, 33.0], ["M9", 38.61, 21.0], ["M9", 38.61, 27.0],
    ["M9", 38.61, 33.0], ["M9", 81.81, 21.0], ["M9", 81.81, 27.0], ["M9", 81.81, 33.0],
    ["M9", 87.21, 21.0], ["M9", 87.21, 27.0], ["M9", 87.21, 33.0], ["M9", 92.61, 21.0],
    ["M9", 92.61, 27.0], ["M9", 92.61, 33.0], ["M9", 135.81, 21.0], ["M9", 135.81, 27.0],
    ["M9", 135.81, 33.0], ["M9", 141.21, 21.0], ["M9", 141.21, 27.0], ["M9", 141.21, 33.0],
    ["M9", 146.61, 21.0], ["M9", 146.61, 27.0], ["M9", 146.61, 33.0], ["M9", 27.81, 75.0],
    ["M9", 27.81, 81.0], ["M9", 27.81, 87.0], ["M9", 33.21, 75.0], ["M9", 33.21, 81.0],
    ["M9", 33.21, 87.0], ["M9", 38.61, 75.0], ["M9", 38.61, 81.0], ["M9", 38.61, 87.0],
    ["M9", 81.81, 75.0], ["M9", 81.81, 81.0], ["M9", 81.81, 87.0], ["M9", 87.21, 75.0],
    ["M9", 87.21, 81.0], ["M9", 87.21, 87.0], ["M9", 92.61, 75.0], ["M9", 92.61, 81.0],
    ["M9", 92.61, 87.0], ["M9", 135.81, 75.0], ["M9", 135.81, 81.0], ["M9", 135.81, 87.0],
    ["M9", 141.21, 75.0], ["M9", 141.21, 81.0], ["M9", 141.21, 87.0], ["M9", 146.61, 75.0],
    ["M9", 146.61, 81.0], ["M9", 146.61, 87.0]]
sources.VSS = [
    ["M9", 3.51, 21.0], ["M9", 3.51, 27.0], ["M9", 3.51, 33.0], ["M9", 8.91, 21.0],
    ["M9", 8.91, 27.0], ["M9", 8.91, 33.0], ["M9", 52.11, 21.0], ["M9", 52.11, 27.0],
    ["M9", 52.11, 33.0], ["M9", 57.51, 21.0], ["M9", 57.51, 27.0], ["M9", 57.51, 33.0],
    ["M9", 62.91, 21.0], ["M9", 62.91, 27.0], ["M9", 62.91, 33.0], ["M9", 106.11, 21.0],
    ["M9", 106.11, 27.0], ["M9", 106.11, 33.0], ["M9", 111.51, 21.0], ["M9", 111.51, 27.0],
    ["M9", 111.51, 33.0], ["M9", 116.91, 21.0], ["M9", 116.91, 27.0], ["M9", 116.91, 33.0],
    ["M9", 160.11, 21.0], ["M9", 160.11, 27.0], ["M9", 160.11, 33.0], ["M9", 165.51, 21.0],
    ["M9", 165.51, 27.0], ["M9", 165.51, 33.0], ["M9", 3.51, 75.0], ["M9", 3.51, 81.0],
    ["M9", 3.51, 87.0], ["M9", 8.91, 75.0], ["M9", 8.91, 81.0], ["M9", 8.91, 87.0],
    ["M9", 52.11, 75.0], ["M9", 52.11, 81.0], ["M9", 52.11, 87.0], ["M9", 57.51, 75.0],
    ["M9", 57.51, 81.0], ["M9", 57.51, 87.0], ["M9", 62.91, 75.0], ["M9", 62.91, 81.0],
    ["M9", 62.91, 87.0], ["M9", 106.11, 75.0], ["M9", 106.11, 81.0], ["M9", 106.11, 87.0],
    ["M9", 111.51, 75.0], ["M9", 111.51, 81.0], ["M9", 111.51, 87.0], ["M9", 116.91, 75.0],
    ["M9", 116.91, 81.0], ["M9", 116.91, 87.0], ["M9", 160.11, 75.0], ["M9", 160.11, 81.0],
    ["M9", 160.11, 87.0], ["M9", 165.51, 75.0], ["M9", 165.51, 81.0], ["M9", 165.51, 87.0]]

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
from = ["u_apb.request", "u_apb.ack", "u_apb.pclk_half_reset", "u_fifo.write_gray", "u_fifo.read_gray"]
reason = "the APB request and acknowledge toggles, the pclk half's reset as the core half sees it, and the descriptor FIFO's Gray pointers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.ack_rdata", "u_apb.ack_error", "u_fifo.entries"]
reason = "held APB request and response data, used only after its toggle has passed a synchronizer (the response changes otherwise only while the pclk half is in reset and captures nothing), and FIFO words, read only below the synchronized write pointer"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word-aligned and the block ignores the protection type, as the interface specification states"

# the first flop of each chain takes scan_in; in func it carries no data but keeps the converter's budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.32]

# goals of the release; setup has none beyond being met at every corner in both modes, as at 3.0 to 3.3
[[goal]]
figure = "period_ns"
max = 0.80001

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009

# hand-off views of release 3.4
[[rebuilt]]
committed = "views/3.4/*.lef"
built = "build/mend/views/*.lef"

[[rebuilt]]
committed = "views/3.4/*.lib"
built = "build/mend/views/*.lib"

[[rebuilt]]
committed = "views/3.4/*.sdc"
built = "build/mend/views/*.sdc"
