source $::env(FLOW_DIR)/lib/floorplan.tcl

lassign [core_box] core_left core_bottom core_right core_top
set halo_y $::env(MACRO_ROWS_HALO_Y)

# data macros
# two columns against the west and east edges with their pin edges facing the
# centre; the west column holds the low 256 bits of both pairs, pair 0 nearer
# the pin edge
lassign [macro_size [find_macro fakeram7_64x256 {g_pair\[0\].u_west.*}]] data_width data_height
set upper_y [expr {$core_top - $data_height}]
set lower_y [expr {$upper_y - 2 * $halo_y - $data_height}]
set east_x [expr {$core_right - $data_width}]
set west $::env(WEST_COLUMN_ORIENTATION)
set east $::env(EAST_COLUMN_ORIENTATION)
place_macro_fixed [find_macro fakeram7_64x256 {g_pair\[0\].u_west.*}] $core_left $lower_y $west
place_macro_fixed [find_macro fakeram7_64x256 {g_pair\[1\].u_west.*}] $core_left $upper_y $west
place_macro_fixed [find_macro fakeram7_64x256 {g_pair\[0\].u_east.*}] $east_x $lower_y $east
place_macro_fixed [find_macro fakeram7_64x256 {g_pair\[1\].u_east.*}] $east_x $upper_y $east

# tag macro
# centred at the pin edge, with a few rows below it for the input registers
set tag [find_macro fakeram7_128x64 u_tag.*]
lassign [macro_size $tag] tag_width tag_height
set tag_x [expr {($core_left + $core_right - $tag_width) / 2}]
set tag_y [expr {$core_bottom + 5.4}]
place_macro_fixed $tag $tag_x $tag_y R0

# pins
# all on the south edge, which faces the band at the top; the fill side runs
# west of the clock and the request and return side east of it
set pins {}
set order [open $::env(FLOW_DIR)/omm_slice/pin_order.txt]
while {[gets $order port] >= 0} {
  if {![string match "#*" $port]} {
    lappend pins {*}[port_bits $port]
  }
}
close $order
if {[llength $pins] != [llength [[ord::get_db_block] getBTerms]]} {
  error "floorplan: [llength $pins] pins in the order, [llength [[ord::get_db_block] getBTerms]] ports"
}
place_pins_south $pins M5 [expr {$core_left + 2}] [expr {$core_right - 2}]
