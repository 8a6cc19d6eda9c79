# Reroute stage: repair against extraction and the whole level routed
# again, at a level whose settings folder holds reroute.tcl. The level's
# script writes 5_reroute.odb and its extraction, 5_reroute.spef.

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/$design/reroute.tcl
