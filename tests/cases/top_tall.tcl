# bad input for the outline check: the band 6.48 um taller, with the die and
# the north row of slices raised by as much, which gives a 1.567:1 outline
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set rise [expr {round(6.48 * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rise}]]

foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $rise}]
  $inst setPlacementStatus FIRM
}

write_db $::env(CASE_DB)
