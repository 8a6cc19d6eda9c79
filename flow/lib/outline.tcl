# Top outline figures

# The row of three banks sets the top's width, with this margin from the die
# edge and these channels between partitions. The crossbar band above the row
# has the width that its wires and the par_ pins need.
set top_edge 5.4
set top_channel 10.8
set band_width 68.0
