source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

# the pins are placed, so the flow skips this placement; a plain one gives the
# flops the places that the chains are ordered by
global_placement -skip_io -density $::env(PLACE_DENSITY)

# chains 0 to 7 take the core clock's flops and chain 8 the fill clock's; the
# slices' chains pass through the top's pins in the RTL
# the scan pins are at the east end, so each chain runs along the band and back
# and starts and ends there; chains by columns ended up to 400 um from their
# pins, too far for the port budget that func mode gives scan_out
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
scan_stitch [list \
  [list core_clk $core_inputs $core_outputs] \
  [list fill_clk {scan_in[8]} {scan_out[8]}]] \
  {rst_n fill_rst_n} $::env(REPORTS_DIR)/scan_chains.txt scan_order_east

scan_buffer_enable scan_en 32
