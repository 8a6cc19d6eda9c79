# Delta bank changes on the routed design

# Changes to the routed bank go here as commands on its database, so that
# make rebuilds the frozen design first and then applies them.
