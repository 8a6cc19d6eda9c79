# Delta bank, function mode

set clock_period 833
source constraints/rpu_common.sdc

# Derate the delta SRAMs by 10%, because their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan_en low to give every flop its functional input.
set_case_analysis 0 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The top drives pl_ from its parity port register through the acceptance
# decision, the fan-out to four links and up to 240 um of repeated wire, about
# 510 ps at SS. The bank keeps 208 ps (833 - 25 - 600) for its input register.
set input_budget 600

# The top needs about 310 ps after rl_ for the wire, the bank select and the
# setup of its join register. The bank keeps 308 ps from its result register,
# because the output buffer and the wire to the port edge take up to 190 ps.
set output_budget 500

source constraints/rpu_bank_ports.sdc
