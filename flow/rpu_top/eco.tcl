# Modra-RPU top changes on the routed design

# Repair against extraction in the same rounds as the delta bank: extract in
# a session of its own, repair slew, setup and hold, buffer the hold
# endpoints that repair leaves, and route the changed nets again.
set eco_rounds_script $::env(FLOW_DIR)/rpu_bank/eco.tcl
source $eco_rounds_script
