source $::env(FLOW_DIR)/lib/floorplan.tcl

lassign [die_box] die_left die_bottom die_right die_top
set block [ord::get_db_block]

# slices
# two rows of four with one band between them; the south row is mirrored so
# that every slice's pin edge faces the band
set channel 10.8
set edge_x 16.2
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
# the top's logic sits in the band and in the strips beside the rows: the rows
# of the margins and of the channels between slices are removed, so the port
# registers don't gather at the pins and the wires that cross a row have room
set unit [$block getDbUnitsPerMicron]
set band_low [expr {round($band_bottom * $unit)}]
set band_high [expr {round($north_y * $unit)}]
set rows_low [expr {round($south_y * $unit)}]
set rows_high [expr {round(($north_y + $slice_height) * $unit)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} continue
  if {[$box yMin] >= $rows_low && [$box yMax] <= $rows_high} {
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {(round($edge_x * $unit) - $halo - [$box xMin]) / $site_width}]
    set east_x [expr {[$box xMax] - $sites * $site_width}]
    foreach {side x} [list west [$box xMin] east $east_x] {
      odb::dbRow_create $block [$row getName]_$side $site $x [$box yMin] \
        [$row getOrient] HORIZONTAL $sites $site_width
    }
  }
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
