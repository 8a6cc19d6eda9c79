# Delta bank port delays

# Budgets count from the mean clock arrival at the bank's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# parity link, timed across the boundary in one cycle
set_input_delay {*}$outside -max $input_budget [get_ports {pl_valid pl_half pl_slot pl_beat pl_p pl_q}]

# result link, timed across the boundary in one cycle
set_output_delay {*}$outside -max $output_budget [get_ports {rl_valid rl_p rl_q}]

# allocation link
set_input_delay {*}$outside -max $input_budget [get_ports {al_valid al_slot al_coef}]

# data link
set_input_delay {*}$outside -max $input_budget [get_ports {dl_valid dl_kind dl_slot dl_beat dl_data}]
set_output_delay {*}$outside -max $output_budget [get_ports dl_credit]

# delta ready and dropped beats
set_output_delay {*}$outside -max $output_budget [get_ports {rd_valid rd_slot er_valid er_slot}]

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out]

# hold at every port
# Every input but scan_en comes from a register of the top or of another
# partition. The fastest flop that any level may hold is DFFHQNx1 in SLVT,
# since the top's change swaps cells to SLVT: its QN falls 22.3 ps after
# the clock at the fast corner's smallest table point, 21.1 ps after the 5%
# early derate, so 20 ps is the shortest arrival. scan_en comes from a pin.
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -min 0 [all_outputs]
