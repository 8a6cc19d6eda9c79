# Modra-RPU top, scan shift mode

set clock_period 4000
source constraints/rpu_common.sdc

# Hold scan_en high to shift every chain and open every clock gate.
set_case_analysis 1 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, at the host's budgets
set_input_delay {*}$outside -max 420 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 380 [all_outputs]

# hold at every port
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
