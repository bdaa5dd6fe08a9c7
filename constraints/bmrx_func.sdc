source /opt/signoff/sdc.tcl

# clocks
# clk_core's period is core_period when a grade's constraints set it first, and 888.9 ps otherwise
if {![info exists core_period]} {
  set core_period 888.9
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sched -period 4000 [get_ports clk_sched]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_sched]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sched pclk}]

# in functional mode the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off in functional mode, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# converter and equalizer ports, clk_core
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 320 [get_ports {conv_data[*] conv_valid}]
set_input_delay {*}$core -min 0 [get_ports {conv_data[*] conv_valid}]
set_output_delay {*}$core -max 400 [get_ports {eq_*}]
set_output_delay {*}$core -min 0 [get_ports {eq_*}]

# scan chain inputs and outputs of the six clk_core chains
# they carry shift data only, so in functional mode each gets the budget of its chain's domain
set_input_delay {*}$core -max 320 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# slot descriptor port, clk_sched
set sched [at_mean_arrival clk_sched]
set_input_delay {*}$sched -max 1800 [get_ports {sd_data[*] sd_valid}]
set_input_delay {*}$sched -min 0 [get_ports {sd_data[*] sd_valid}]
set_output_delay {*}$sched -max 1800 [get_ports sd_ready]
set_output_delay {*}$sched -min 0 [get_ports sd_ready]
# the clk_sched scan chain runs from scan_in[6] to scan_out[6]
set_input_delay {*}$sched -max 1800 [get_ports {scan_in[6]}]
set_input_delay {*}$sched -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$sched -max 1800 [get_ports {scan_out[6]}]
set_output_delay {*}$sched -min 0 [get_ports {scan_out[6]}]

# APB port, pclk
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
# the pclk scan chain runs from scan_in[7] to scan_out[7]
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# clk_core and clk_sched are asynchronous and meet only in the descriptor FIFO's Gray pointers and in
# synchronizers, so their paths are bounded to one core period instead of being timed between unrelated edges
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_sched]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_sched] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks, the synchronizers take care of it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sched]
set_false_path -hold -from [get_clocks clk_sched] -to [get_clocks clk_core]

# clk_core and pclk are asynchronous and meet only in the APB request and acknowledge toggles, their held
# data and synchronizers, so their paths are bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks, the synchronizers take care of it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# resets, asynchronous
set resets [get_ports {rst_core_n rst_sched_n rst_apb_n}]
# the reset inputs have no clock and enter two-flop synchronizers in every domain that they reach,
# so they are bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from $resets
# the synchronizers make hold at the reset inputs meaningless
set_false_path -hold -from $resets
