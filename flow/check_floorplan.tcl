set design $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

# the chain checks, and buffered_nets, which the pin checks use too
source [file join [file dirname [info script]] scan_chains.tcl]

# targets
if {$design eq "omm_slice"} {
  set targets [dict create max_layer M6 pin_layer M5 supply_layers {M6} \
    halo_x 2.0 halo_y 1.5 start_utilization {53.0 55.0} placed_utilization 70 \
    west_orientation MY east_orientation R0]
} else {
  set targets [dict create max_layer M7 pin_layer M7 supply_layers {M8 M9} \
    halo_x 1.0 halo_y 1.0 start_utilization {20 50} placed_utilization 60 \
    aspect {1.58 1.62} channel 12.0 band 60.0]
}

# routing layers
check max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $targets max_layer]}] \
  "flow $::env(MAX_ROUTING_LAYER), target [dict get $targets max_layer]"
check min_routing_layer [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "flow $::env(MIN_ROUTING_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
set missing {}
foreach layer [dict get $targets supply_layers] {
  if {$layer ni $supply_layers} {
    lappend missing $layer
  }
}
check supply_layers [expr {![llength $missing]}] "straps on [lsort -dictionary $supply_layers]"
if {$design eq "omm_slice"} {
  set highest [lindex [lsort -dictionary $supply_layers] end]
  check supply_top_layer [expr {$highest eq "M6"}] "highest supply layer $highest"
}

# pins
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend wrong_side [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ne [dict get $targets pin_layer]} {
        lappend wrong_layer [$bterm getName]
      }
      dict set pin_x [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
check pin_side [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off the south edge [lrange $wrong_side 0 4]"
check pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off [dict get $targets pin_layer]"

set order {}
set file [open $::env(FLOW_DIR)/$design/pin_order.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "group *" $line]} continue
  if {[dict exists $pin_x $line]} {
    lappend order $line
  } else {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first "$line\[" $name] == 0} {
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits($line) [list $index $name]
      }
    }
    if {![info exists bits($line)]} {
      check pin_order 0 "$line is in the order but is no port"
      continue
    }
    foreach bit [lsort -integer -index 0 $bits($line)] {
      lappend order [lindex $bit 1]
    }
  }
}
close $file
set out_of_order {}
set previous -1
foreach pin $order {
  set x [dict get $pin_x $pin]
  if {$x <= $previous} {
    lappend out_of_order $pin
  }
  set previous $x
}
check pin_order [expr {![llength $out_of_order] && [llength $order] == [dict size $pin_x]}] \
  "[llength $order] of [dict size $pin_x] pins in the order, [llength $out_of_order] out of place [lrange $out_of_order 0 3]"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  check macro_placed [expr {[$inst getPlacementStatus] eq "FIRM"}] "[$inst getName] [$inst getPlacementStatus]"
}

# the side of a macro that holds its signal pins, from the placed shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  set least 1e30
  foreach {side distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}

if {$design eq "omm_slice"} {
  check west_orientation [expr {$::env(WEST_COLUMN_ORIENTATION) eq [dict get $targets west_orientation]}] \
    "flow $::env(WEST_COLUMN_ORIENTATION), target [dict get $targets west_orientation]"
  check east_orientation [expr {$::env(EAST_COLUMN_ORIENTATION) eq [dict get $targets east_orientation]}] \
    "flow $::env(EAST_COLUMN_ORIENTATION), target [dict get $targets east_orientation]"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set west [string match *u_west* $name]
      set column [expr {$west ? "west" : "east"}]
      set edge_ok [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
      check data_macro_column $edge_ok "$name against the $column edge"
      set facing [pin_side $inst]
      set want [expr {$west ? "east" : "west"}]
      check data_macro_facing [expr {$facing eq $want}] "$name pins face $facing, [$inst getOrient]"
      check data_macro_orientation [expr {[$inst getOrient] eq [dict get $targets ${column}_orientation]}] \
        "$name [$inst getOrient]"
    } else {
      check tag_macro_at_pin_edge [expr {[um [expr {[$box yMin] - [$core yMin]}]] < 10.0}] \
        "$name [format %.2f [um [expr {[$box yMin] - [$core yMin]}]]] um above the core's south edge"
    }
  }
} else {
  set width [um [$die dx]]
  set height [um [$die dy]]
  lassign [dict get $targets aspect] low high
  check aspect_ratio [expr {$width / $height >= $low && $width / $height <= $high}] \
    "[format %.3f [expr {$width / $height}]] ($width by $height um)"
  set south {}
  set north {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] < $core_centre_y} {
      lappend south [list [$box xMin] $inst]
    } else {
      lappend north [list [$box xMin] $inst]
    }
  }
  check slice_rows [expr {[llength $south] == 4 && [llength $north] == 4}] \
    "[llength $north] north, [llength $south] south"
  foreach row {south north} want {MX R0} facing {north south} {
    set previous ""
    foreach item [lsort -integer -index 0 [set $row]] {
      set inst [lindex $item 1]
      check slice_orientation [expr {[$inst getOrient] eq $want}] "[$inst getName] [$inst getOrient] in the $row row"
      check slice_facing_band [expr {[pin_side $inst] eq $facing}] "[$inst getName] pins face [pin_side $inst]"
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        check channel [expr {$gap <= [dict get $targets channel] && $gap >= 0}] \
          "[format %.2f $gap] um between [$previous getName] and [$inst getName]"
      }
      set previous $inst
    }
  }
  set band [um [expr {[[[lindex [lsort -integer -index 0 $north] 0 1] getBBox] yMin] - \
    [[[lindex [lsort -integer -index 0 $south] 0 1] getBBox] yMax]}]]
  check band [expr {$band >= [dict get $targets band]}] "[format %.2f $band] um between the rows"
}

# halos
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
check halo_setting [expr {$halo_x >= [dict get $targets halo_x] && $halo_y >= [dict get $targets halo_y]}] \
  "$halo_x by $halo_y um"
set intruders {}
set kept_out 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo_x * $unit)}]
  set y1 [expr {[$box yMin] - round($halo_y * $unit)}]
  set x2 [expr {[$box xMax] + round($halo_x * $unit)}]
  set y2 [expr {[$box yMax] + round($halo_y * $unit)}]
  set clipped [expr {(min($x2, [$core xMax]) - max($x1, [$core xMin])) * double(min($y2, [$core yMax]) - max($y1, [$core yMin]))}]
  set kept_out [expr {$kept_out + $clipped}]
  lappend halos [list $x1 $y1 $x2 $y2]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend intruders [$inst getName]
    }
  }
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
if {$stage ne "2_floorplan"} {
  check keep_out [expr {![llength $intruders]}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 3]"
}

# utilization
# over the rows, which the flow cuts at the halos and, at the top, leaves only
# in the band; the core less the macros and their halos is printed beside it
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [$box dx] * double([$box dy])}]
}
set outside [expr {([$core dx] * double([$core dy]) - $kept_out) / $unit / $unit}]
set utilization [expr {100.0 * $cell_area / $free}]
if {$stage eq "2_floorplan"} {
  lassign [dict get $targets start_utilization] low high
  check start_utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f $utilization]% of [format %.0f [expr {$free / $unit / $unit}]] um2 of rows ([format %.0f $outside] um2 outside the halos)"
} else {
  check placed_utilization [expr {$utilization <= [dict get $targets placed_utilization]}] \
    "[format %.1f $utilization]% of [format %.0f [expr {$free / $unit / $unit}]] um2 of rows ([format %.0f $outside] um2 outside the halos)"
}

# scan chains, and the synchronisers' stages in them
if {$stage ne "2_floorplan"} {
  chain_checks $block [dict merge $targets [chain_targets $design]]
}

puts "$failures failures"
if {$failures} {
  exit 1
}
