source [file dirname [info script]]/common.tcl
set dir $::env(ECO_DIR)
set report [open $::env(ECO_REPORTS)/1_swap.rpt w]

read_db $dir/0_closed.odb
# the legalizer's reach of the flow's route stage
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set banned [eco_banned]

# the fill goes first, so that the room it held counts as free; it is placed
# again after routing
remove_fillers

# every placed cell's box by row, and the rows' extents, before the swap
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set extents [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend extents [$box yMin] [list [$box xMin] [$box xMax]]
}
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$inst getName]]
  if {[$box yMax] - [$box yMin] <= $row_height} {
    dict lappend boxes [$box yMin] $entry
    continue
  }
  foreach y [dict keys $extents] {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend boxes $y $entry
    }
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $extents] {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend boxes $y [list [$box xMin] [$box xMax] blockage]
    }
  }
}

set swapped [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  set twin [dict get $banned $master]
  set new [$db findMaster $twin]
  if {$twin eq "-" || $new eq "NULL"} {
    utl::error FLW 931 "eco: [$inst getName] is a banned $master with no replacement in the database"
  }
  if {![$inst swapMaster $new]} {
    utl::error FLW 932 "eco: swapMaster of [$inst getName] from $master to $twin failed"
  }
  dict set swapped [$inst getName] [list $master $twin {*}[$inst getLocation]]
  dict incr by_master "$master -> $twin"
}
puts $report "swapped [dict size $swapped]"
dict for {pair count} $by_master {
  puts $report "  $pair: $count"
}

# a wider cell that overlaps nothing at its origin stays there, and counts
# as placed for the next ones
proc fits_in_place {inst} {
  global boxes extents
  set box [$inst getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [$box xMax]
  set inside 0
  foreach extent [expr {[dict exists $extents $y] ? [dict get $extents $y] : {}}] {
    if {[lindex $extent 0] <= $low && $high <= [lindex $extent 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set name [$inst getName]
  foreach other [expr {[dict exists $boxes $y] ? [dict get $boxes $y] : {}}] {
    if {[lindex $other 2] ne $name && [lindex $other 0] < $high && [lindex $other 1] > $low} {
      return 0
    }
  }
  dict lappend boxes $y [list $low $high $name]
  return 1
}
set moving [dict create]
set kept 0
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  if {[fits_in_place $inst]} {
    incr kept
  } else {
    dict set moving $name 1
  }
}
puts $report "kept_in_place $kept"
puts $report "legalized [dict size $moving]"

set moved [eco_legalize $block $moving]
check_placement -verbose
set file [open $dir/1_swap.txt w]
dict for {name swap} $swapped {
  puts $file "$name [join $swap]"
}
close $file
# every cell that the legalization moved, swapped or pushed aside, at its
# closed place, and how far
set file [open $dir/1_moved.txt w]
set pushed 0
set farthest 0
dict for {name origin} $moved {
  lassign $origin x y
  lassign [[$block findInst $name] getLocation] nx ny
  set distance [expr {abs($nx - $x) + abs($ny - $y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {![dict exists $swapped $name]} {
    incr pushed
  }
  puts $file "$name $x $y"
}
close $file
puts $report "pushed_aside $pushed"
puts $report "left_to_legalizer $::eco_legalize_fallback"
puts $report "farthest_move_um [format %.3f [expr {$farthest / double([$block getDbUnitsPerMicron])}]]"
puts $report "banned_left [eco_banned_count $block $banned]"
close $report
write_db $dir/1_swap.odb
