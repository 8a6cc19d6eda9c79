# Ordering scoreboard, scan shift mode

set clock_period 4000
source constraints/rpu_common.sdc

# Derate the attribute SRAM by 10%, because its Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Hold scan_en high to shift every chain and open every clock gate.
set_case_analysis 1 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan shift leaves half its period on each side of the boundary.
set input_budget 2000
set output_budget 2000

source constraints/rpu_scoreboard_ports.sdc
