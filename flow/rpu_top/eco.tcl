# Modra-RPU top changes on the routed design

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, which stops the drop analysis of the bump-fed grid (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
