# Modra-RPU top, function mode

set clock_period 833
source constraints/rpu_common.sdc

# Hold scan_en low to give every flop its functional input.
set_case_analysis 0 [get_ports scan_en]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command port
set_input_delay {*}$outside -max 420 [get_ports {cmd_valid cmd_data}]
set_output_delay {*}$outside -max 420 [get_ports cmd_credit]

# new data port
set_input_delay {*}$outside -max 420 [get_ports {dat_new_valid dat_new_entry dat_new_beat dat_new_data}]
set_output_delay {*}$outside -max 420 [get_ports dat_new_credit]

# old data port
set_input_delay {*}$outside -max 420 [get_ports {dat_old_valid dat_old_entry dat_old_beat dat_old_data}]
set_output_delay {*}$outside -max 420 [get_ports dat_old_credit]

# parity port
set_input_delay {*}$outside -max 300 [get_ports {par_valid par_entry par_beat par_p par_q}]
set_output_delay {*}$outside -max 300 [get_ports par_credit]

# result port
set_output_delay {*}$outside -max 300 [get_ports {pqo_valid pqo_entry pqo_beat pqo_p pqo_q}]
set_input_delay {*}$outside -max 300 [get_ports pqo_credit]

# completion port
set_output_delay {*}$outside -max 380 [get_ports {cpl_valid cpl_data}]
set_input_delay {*}$outside -max 420 [get_ports cpl_credit]

# reset
set_input_delay {*}$outside -max 420 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 420 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 380 [get_ports scan_out]

# hold at every port
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
