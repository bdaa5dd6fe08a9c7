# deliberate bad input for the placed-design check: the func constraints
# with a pattern that matches nothing and an output left without a delay
source constraints/bmrx_func.sdc
set_input_delay 100 -clock clk_core [get_ports conv_nonexistent]
set_false_path -to [get_ports eq_valid]
