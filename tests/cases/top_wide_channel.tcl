# bad input for the channel check: the east column of slices moved 3 um
# east, which widens the channel west of it to 13.8 um
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set shift [expr {round(3.0 * [$block getDbUnitsPerMicron])}]

foreach name {u_slice_3 u_slice_7} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}

write_db $::env(CASE_DB)
