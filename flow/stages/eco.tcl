# Engineering change stage, at a level whose settings folder holds
# eco_route.tcl: the level's eco.tcl changes cells on the routed design and
# writes 6_eco_cells.odb with the list of nets to route, 6_eco_nets.txt

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/$design/eco.tcl
