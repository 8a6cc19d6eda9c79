# Top function mode with half the cycle as setup uncertainty

source constraints/rpu_top_func.sdc

# 400 ps of the 833 ps cycle leaves the longest paths short, so the flat
# timing check must fail on setup
set_clock_uncertainty -setup 400 [get_clocks clk]
