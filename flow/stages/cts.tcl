# Clock tree stage

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/3_place.odb {slow fast}
set_dont_use $dont_use

# Build the tree
repair_clock_inverters
source $::env(FLOW_DIR)/$design/clock.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement

# Read the constraints again with the tree built, so that clocks propagate
# and port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt

# Repair setup, then hold in function mode
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Repair hold in shift mode too, where each flop's scan input is the QN of
# its neighbour with no logic between them
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)

# Legalize
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary 4_cts
save_stage 4_cts
