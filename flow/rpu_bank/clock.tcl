# Delta bank clock tree

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the tree. Nearly every register sits behind a
# clock gate, and the builder puts gates and SRAMs on one tree, so the SRAMs
# come out within the spread of the registers. Taken off and hung on the few
# free registers' leaves, they were clocked up to 300 ps late.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
