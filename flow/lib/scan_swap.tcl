source $::env(FLOW_DIR)/lib/scan.tcl

# scan_replace crashes on this kit, so the flops are swapped by odb
scan_swap_flops
