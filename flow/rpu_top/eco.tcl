# Modra-RPU top changes on the routed design

# Changes to the routed top go here as commands on its database, so that
# make rebuilds the frozen design first and then applies them.
