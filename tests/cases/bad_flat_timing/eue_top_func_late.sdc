# Functional constraints with a setup margin that no path meets

source constraints/eue_top_func.sdc

# Take 2 ns of setup uncertainty on the core clock so that every core path fails
set_clock_uncertainty -setup 2000 [get_clocks clk]
