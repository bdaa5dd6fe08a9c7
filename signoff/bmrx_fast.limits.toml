kind = "block"
kit = "asap7"

# planned 49,000; synthesis may reach 1.5 times this figure
cells = 65400

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power of the 1.125 GHz grade scaled by 1.25/1.125, since the macros' power is switching power
[power]
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeram_256x64 = 1.12

# setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "clk_sched"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# converter data, west edge
[[timing.port]]
name = "conv_*"
modes = ["func"]
input_ns = [0.0, 0.32]

# equalizer data, east edge
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# slot descriptors, north edge
[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# APB4, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload, samples per clk_core cycle for each component
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# outline fixed at the RTL freeze: 56% starting utilization at aspect 1.6:1 gave a die of 169.776 x 108.000 um
[[goal]]
figure = "die_area_um2"
max = 18336.0
