source [file dirname [info script]]/figures.tcl

# the floorplan's pin places
set pin_layer M7
set middle_half_width 3.0
set positions_end 419.96
set east_start 422.96

set block [open_database $::env(CHECK_DB)]
set level [$block getName]
set die [$block getDieArea]

# pins sit on the layer's tracks, so a pin may stand up to one pitch off the
# place that the floorplan asked for
set snap [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]

# placed pins
set x_of [dict create]
set off_edge {}
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge $name
    continue
  }
  foreach box $boxes {
    if {[$box yMin] != [$die yMin]} {
      lappend off_edge $name
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
      lappend off_layer $name
    }
  }
  set box [lindex $boxes 0]
  dict set x_of $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pins [dict size $x_of]
set off_edge [lsort -unique $off_edge]
set off_layer [lsort -unique $off_layer]
figure ${level}_pins_on_south_edge "[expr {$pins - [llength $off_edge]}] of $pins" all [expr {![llength $off_edge]}]
figure ${level}_pins_on_$pin_layer "[expr {$pins - [llength $off_layer]}] of $pins" all [expr {![llength $off_layer]}]
foreach name [lrange $off_edge 0 4] {
  puts "  off the south edge: $name"
}

# committed order
set path $::env(PIN_ORDER)
set order {}
set group_of [dict create]
set file [open $path]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[regexp {^group (\S+)$} $line -> group]} continue
  if {![info exists group]} {
    error "$path: $line comes before the first group"
  }
  lappend order $line
  dict set group_of $line $group
}
close $file

set missing {}
foreach name $order {
  if {![dict exists $x_of $name]} {
    lappend missing $name
  }
}
set unlisted {}
dict for {name x} $x_of {
  if {![dict exists $group_of $name]} {
    lappend unlisted $name
  }
}
figure ${level}_order_entries_without_port [llength $missing] 0 [expr {![llength $missing]}]
figure ${level}_ports_not_in_order [llength $unlisted] 0 [expr {![llength $unlisted]}]
figure ${level}_order_entries_repeated [expr {[llength $order] - [dict size $group_of]}] 0 \
  [expr {[llength $order] == [dict size $group_of]}]

set out_of_order {}
set previous ""
foreach name $order {
  if {![dict exists $x_of $name]} continue
  if {$previous ne "" && [dict get $x_of $name] <= [dict get $x_of $previous]} {
    lappend out_of_order "$name after $previous"
  }
  set previous $name
}
figure ${level}_pins_out_of_order [llength $out_of_order] 0 [expr {![llength $out_of_order]}]
foreach pair [lrange $out_of_order 0 4] {
  puts "  out of order: $pair"
}

# the middle channel of the row along the pin edge
set south_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    lappend south_row [list [$box xMin] [$box xMax]]
  }
}
if {[llength $south_row] != 4} {
  error "[llength $south_row] slices in the south row, not 4"
}
set south_row [lsort -integer -index 0 $south_row]
set channel_west [microns [lindex $south_row 1 1]]
set channel_east [microns [lindex $south_row 2 0]]
set middle [expr {($channel_west + $channel_east) / 2}]
reported ${level}_middle_channel "[format %.3f $channel_west] to [format %.3f $channel_east] um"

# groups against their stretches of the edge
set misplaced [dict create]
foreach name $order {
  if {![dict exists $x_of $name]} continue
  set x [dict get $x_of $name]
  set group [dict get $group_of $name]
  if {$group eq "middle"} {
    set placed [expr {abs($x - $middle) <= $middle_half_width + $snap}]
  } elseif {[regexp {^position_([0-7])$} $group -> position]} {
    set placed [expr {$position < 4 ? $x < $channel_west : $x > $channel_east && $x <= $positions_end}]
  } elseif {$group eq "east"} {
    set placed [expr {$x >= $east_start - $snap}]
  } else {
    error "$path: unknown group $group"
  }
  if {!$placed} {
    dict lappend misplaced $group $name
  }
}
figure ${level}_middle_pins_off_centre [llength [dict get [dict merge {middle {}} $misplaced] middle]] \
  "0 beyond [format %.3f [expr {$middle_half_width + $snap}]] um" [expr {![dict exists $misplaced middle]}]
# the hit and result positions are held by their order alone; a few of them
# reach into the middle channel
set stray {}
foreach position {0 1 2 3 4 5 6 7} {
  if {[dict exists $misplaced position_$position]} {
    lappend stray {*}[dict get $misplaced position_$position]
  }
}
reported ${level}_hit_result_pins_in_middle_channel "[llength $stray] [join [lrange $stray 0 3]]"
figure ${level}_east_pins_west_of_[format %.0f $east_start]_um \
  [llength [dict get [dict merge {east {}} $misplaced] east]] 0 [expr {![dict exists $misplaced east]}]

# clocks and resets
foreach {name where} {clk middle rst_n middle fill_clk east fill_rst_n east} {
  if {![dict exists $x_of $name]} {
    figure ${level}_${name}_x "no pin" $where 0
    continue
  }
  set x [dict get $x_of $name]
  if {$where eq "middle"} {
    set reach [expr {$middle_half_width + $snap}]
    set limit "[format %.3f [expr {$middle - $reach}]] to [format %.3f [expr {$middle + $reach}]] um"
    set placed [expr {abs($x - $middle) <= $reach}]
  } else {
    set limit "at least [format %.3f [expr {$east_start - $snap}]] um"
    set placed [expr {$x >= $east_start - $snap}]
  }
  figure ${level}_${name}_x "[format %.3f $x] um" $limit $placed
}

finish
