# bad input for the utilization and outline checks: the slice's floorplan
# before its height was cut by five rows: the die and core 1.35 um taller, and
# the data macro columns still against the north edge
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set rise [expr {round(1.35 * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rise}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $rise}]
  $inst setPlacementStatus FIRM
}

write_db $::env(CASE_DB)
