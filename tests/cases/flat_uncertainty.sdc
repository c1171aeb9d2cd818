# the top's constraints with 900 ps of uncertainty on clk, which no layout meets
source constraints/eci_func.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 900 [get_clocks clk]
