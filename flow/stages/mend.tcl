# Mending of the router violations that the engineering change's routing
# leaves: the level's mend.tcl writes 6_eco.odb and its extraction,
# 6_eco.spef

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/6_eco_routed.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/$design/mend.tcl
