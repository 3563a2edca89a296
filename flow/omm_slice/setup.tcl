source $::env(PLATFORM_DIR)/setRC.tcl

# the tree is routed on m5 and above, whose resistance is a third of the
# platform's clock estimate
set_wire_rc -clock -layer M5
