include = "signoff/bmrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bmrx.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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
