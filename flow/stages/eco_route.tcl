# Routing of the engineering change, in a session of its own: the level's
# eco_route.tcl routes the nets that 6_eco_cells.odb lists and writes
# 6_eco_routed.odb with the router's report

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/6_eco_cells.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/$design/eco_route.tcl
