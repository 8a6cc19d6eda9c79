# Delta bank function mode with a tight clock slew limit

source constraints/rpu_bank_func.sdc

# No clock tree meets 5 ps, so the clock slew check must fail on every pin
set_max_transition -clock_path 5 [get_clocks clk]
