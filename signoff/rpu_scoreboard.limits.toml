# Ordering scoreboard partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 19,000 cells
cells = 38000

# 1% of the 3% per rail, the top grid takes the rest
[limits]
ir_drop_pct = 1.0

# partitions route and strap on M1-M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# attribute SRAM power assumed by the specification
[power]
macro_mw.fakeram7_64x28 = 1.0

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift, 250 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]
