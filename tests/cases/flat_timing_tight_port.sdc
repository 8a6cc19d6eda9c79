# Top function mode with 100 ps more of the parity port's input budget

source constraints/rpu_top_func.sdc

# 400 ps in place of 300 ps from the outside leaves the parity port's paths
# short, so the flat timing check must fail on setup from those ports. The
# budget counts from the reference register that at_mean_arrival gave the
# constraints above.
set_input_delay {*}$outside -max 400 [get_ports {par_valid par_entry par_beat par_p par_q}]
