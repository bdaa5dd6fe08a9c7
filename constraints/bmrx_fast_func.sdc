# functional mode of the 1.25 GHz grade: the constraints of bmrx with clk_core at 800 ps
set core_period 800
source constraints/bmrx_func.sdc
