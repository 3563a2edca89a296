source $::env(PLATFORM_DIR)/setRC.tcl

# the tree is routed on m5 and above, whose resistance is a third of the
# platform's clock estimate
set_wire_rc -clock -layer M5

# the platform leaves the supply layers without resistance, which stops the
# power analysis; these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
