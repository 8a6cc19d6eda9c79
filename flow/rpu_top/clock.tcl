# Modra-RPU top clock tree

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# The partitions' clock pins are sinks of the top's tree. Their timing views
# carry each partition's own insertion delay, which the builder balances
# against the top's registers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
