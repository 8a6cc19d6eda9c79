# Ordering scoreboard, function mode

set clock_period 833
source constraints/rpu_common.sdc

# Derate the attribute SRAM by 10%, because its Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Hold scan_en low to give every flop its functional input.
set_case_analysis 0 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is registered on both sides of the boundary. The allocation
# and ready lines pass a top register at the junction on their way to and
# from the banks, so no line runs further than the parity enable and
# last-beat lines to the crossbar junction, and the bank's budgets serve
# here too.
set input_budget 600
set output_budget 500

source constraints/rpu_scoreboard_ports.sdc
