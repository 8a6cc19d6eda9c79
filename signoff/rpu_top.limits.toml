# Modra-RPU top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own planned size of 16,000 cells (partitions are hardened)
cells = 32000

# 3% per rail, shared: 2% for the top grid, 1% inside each partition
[limits]
ir_drop_pct = 2.0

# M1-M7 for signals, M8-M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# command, data and reset from host DMA across the die
[[timing.port]]
name = ["cmd_*", "dat_new_*", "dat_old_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# parity from the adjacent stripe cache
[[timing.port]]
name = ["par_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# P'/Q' to the adjacent stripe cache
[[timing.port]]
name = ["pqo_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# completion to host DMA
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# every port in every mode: drive, load, and the scan and shift-mode budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate: one sector update every 16 cycles, from the workload run
[[goal]]
figure = "bench_sector_cycles"
max = 16.0

# Outline at RTL freeze. Partitions sized to 53% (bank) and 52% (scoreboard)
# at sign-off from their signed-off cell and macro areas give a 11,612 um2
# bank and a 6,862 um2 scoreboard. Three banks in a row with 10.8 um
# channels and the 68.3 um link band under the notch, in a 3:2 box, give
# 463.7 x 309.1 um.
[[goal]]
figure = "die_area_um2"
max = 143400
