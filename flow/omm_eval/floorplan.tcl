source $::env(FLOW_DIR)/lib/floorplan.tcl

lassign [die_box] die_left die_bottom die_right die_top
set block [ord::get_db_block]

# slices
# two rows of four with one band between them; the south row is mirrored so
# that every slice's pin edge faces the band
set channel 11.88
set edge_x 11.988
set south_y 8.1
lassign [macro_size [$block findInst u_slice_0]] slice_width slice_height
set band_bottom [expr {$south_y + $slice_height}]
set north_y [expr {$die_top - 3.24 - $slice_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge_x + $column * ($slice_width + $channel)}]
  place_macro_fixed [$block findInst u_slice_$column] $x $north_y R0
  place_macro_fixed [$block findInst u_slice_[expr {$column + 4}]] $x $south_y MX
}

# keep-outs
# the top's logic sits in the band only: the rows of the margins, of the
# channels between slices and of the west and east edges beside the slices are
# removed, so the port registers don't gather at the pins and the wires that
# cross a row have room. Rows beside the slices took 6,509 cells (1,046 um2,
# most of them the grouper's) up to 90 um from the band, and their wires to it,
# with no layer across the slices but M7, left global routing stuck at 2,700
# congested cells (top 29); the band alone holds the cells at about 36%
set unit [$block getDbUnitsPerMicron]
set band_low [expr {round($band_bottom * $unit)}]
set band_high [expr {round($north_y * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} continue
  odb::dbRow_destroy $row
}

# pins
# every pin on the south edge in the committed order; each hit position spans
# the edge below its index lane, the clock and reset pins face the middle
# channel, and the fill and test pins take the east end
set middle_x [expr {$edge_x + 2 * $slice_width + 1.5 * $channel}]
set groups {}
set order [open $::env(FLOW_DIR)/omm_eval/pin_order.txt]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[regexp {^group (\S+)} $line -> group]} {
    lappend groups $group
    dict set pins_of $group {}
    continue
  }
  dict lappend pins_of $group $line
}
close $order

set west_start $edge_x
set west_end [expr {$middle_x - 4}]
set east_start [expr {$middle_x + 4}]
set east_end 419.96
set west_width [expr {($west_end - $west_start) / 4}]
set east_width [expr {($east_end - $east_start) / 4}]
foreach group $groups {
  if {[regexp {^position_([0-7])$} $group -> position]} {
    if {$position < 4} {
      set start [expr {$west_start + $position * $west_width + 0.5}]
      set end [expr {$start + $west_width - 1.0}]
    } else {
      set start [expr {$east_start + ($position - 4) * $east_width + 0.5}]
      set end [expr {$start + $east_width - 1.0}]
    }
  } elseif {$group eq "middle"} {
    set start [expr {$middle_x - 3}]
    set end [expr {$middle_x + 3}]
  } else {
    set start [expr {$east_end + 3}]
    set end [expr {$die_right - $edge_x}]
  }
  place_pins_south [dict get $pins_of $group] M7 $start $end
}
