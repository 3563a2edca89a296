# bad input for the pin check: two hit bits swapped, the clock moved to the
# east end and a result bit moved to the north edge
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc centre {name} {
  global block unit
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {[$box yMin] / double($unit)}]]
}

proc move {name x y} {
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.32} -force_to_die_boundary
}

lassign [centre {hit_data[0]}] x0 y0
lassign [centre {hit_data[1]}] x1 y1
move {hit_data[0]} $x1 $y1
move {hit_data[1]} $x0 $y0
move clk 480.0 0.0
lassign [centre {result_data[5]}] x y
move {result_data[5]} $x [expr {[[$block getDieArea] yMax] / double($unit)}]

write_db $::env(CASE_DB)
