# Layer parasitics: the platform's, plus M8 and M9 for the supply straps

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# drop analysis (PSM-0021); the values are the extraction rules'.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01

# Clock nets: the tree is routed on M4 and M5, whose resistance (M5: 19 ohm/um in the extraction
# rules) lies far below the platform's clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5
