source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

# the pins are placed, so the flow skips this placement; a plain one gives the
# flops the places that the chains are ordered by
global_placement -skip_io -density $::env(PLACE_DENSITY)

scan_stitch [list [list core_clk \
  [port_bits scan_in] \
  [port_bits scan_out]]] {} $::env(REPORTS_DIR)/scan_chains.txt

scan_buffer_enable scan_en 32
