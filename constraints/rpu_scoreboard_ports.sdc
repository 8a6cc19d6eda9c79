# Ordering scoreboard port delays

# Budgets count from the mean clock arrival at the scoreboard's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# update link
set_input_delay {*}$outside -max $input_budget [get_ports {up_valid up_stripe up_strip up_tag up_coef}]
set_output_delay {*}$outside -max $output_budget [get_ports up_credit]

# allocation link
set_output_delay {*}$outside -max $output_budget [get_ports {al_valid al_entry al_coef}]

# parity enable and last beat
set_output_delay {*}$outside -max $output_budget [get_ports {fe_valid fe_entry}]
set_input_delay {*}$outside -max $input_budget [get_ports {lb_valid lb_entry}]

# delta ready
set_input_delay {*}$outside -max $input_budget [get_ports {rd_valid rd_slot}]

# error link
set_input_delay {*}$outside -max $input_budget [get_ports {er_valid er_code er_source er_entry er_info}]
set_output_delay {*}$outside -max $output_budget [get_ports er_credit]

# completion stream
set_output_delay {*}$outside -max $output_budget [get_ports {cp_valid cp_data}]
set_input_delay {*}$outside -max $input_budget [get_ports cp_credit]

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]

# hold at every port
# Every input but scan_en and scan_in comes from a register of the top or
# of another partition. The fastest flop that any level may hold is
# DFFHQNx1 in SLVT, since the top's change swaps cells to SLVT: its QN falls
# 22.3 ps after the clock at the fast corner's smallest table point, 21.1 ps
# after the 5% early derate, so 20 ps is the shortest arrival. scan_en and
# scan_in come straight from pins of the block.
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -min 0 [all_outputs]
