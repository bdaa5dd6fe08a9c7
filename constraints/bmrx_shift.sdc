source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# in shift mode every clock mux passes scan_clk in place of its functional clock
set_case_analysis 1 [get_ports scan_mode]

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

# scan ports, scan_clk
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan -max 3000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# functional ports, scan_clk
# the tester drives and strobes these on scan_clk too, and the resets reach only their synchronizers, clocked by scan_clk
set test_inputs [get_ports {rst_core_n rst_sched_n rst_apb_n conv_data[*] conv_valid sd_data[*] sd_valid
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set test_outputs [get_ports {eq_* sd_ready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan -max 3000 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 3000 $test_outputs
set_output_delay {*}$scan -min 0 $test_outputs
