source [file dirname [info script]]/figures.tcl

set limit 12.0

set block [open_database $::env(CHECK_DB)]
set level [$block getName]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
if {![llength $slices]} {
  error "no macro in $::env(CHECK_DB)"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) > max($low1, $low2)}]
}

# a gap is plain when no row of cells lies in it
proc plain {x1 y1 x2 y2} {
  global rows
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {[overlaps $x1 $x2 $rx1 $rx2] && [overlaps $y1 $y2 $ry1 $ry2]} {
      return 0
    }
  }
  return 1
}

# the gap from each slice to the nearest slice or die edge on each side,
# measured from the placed outlines
set seen {}
foreach slice $slices {
  lassign $slice name box
  lassign $box x1 y1 x2 y2
  foreach side {west east south north} {
    set neighbour "die edge"
    switch $side {
      west {set gap [expr {$x1 - [lindex $die_box 0]}]}
      east {set gap [expr {[lindex $die_box 2] - $x2}]}
      south {set gap [expr {$y1 - [lindex $die_box 1]}]}
      north {set gap [expr {[lindex $die_box 3] - $y2}]}
    }
    foreach other $slices {
      lassign $other other_name other_box
      if {$other_name eq $name} continue
      lassign $other_box ox1 oy1 ox2 oy2
      set facing [expr {$side in {west east} ? [overlaps $y1 $y2 $oy1 $oy2] : [overlaps $x1 $x2 $ox1 $ox2]}]
      if {!$facing} continue
      switch $side {
        west {set distance [expr {$x1 - $ox2}]}
        east {set distance [expr {$ox1 - $x2}]}
        south {set distance [expr {$y1 - $oy2}]}
        north {set distance [expr {$oy1 - $y2}]}
      }
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
        set neighbour $other_name
      }
    }
    if {$neighbour ne "die edge"} {
      set key [lsort [list $name $neighbour]]
      if {$key in $seen} continue
      lappend seen $key
    }
    switch $side {
      west {set region [list [expr {$x1 - $gap}] $y1 $x1 $y2]}
      east {set region [list $x2 $y1 [expr {$x2 + $gap}] $y2]}
      south {set region [list $x1 [expr {$y1 - $gap}] $x2 $y1]}
      north {set region [list $x1 $y2 $x2 [expr {$y2 + $gap}]]}
    }
    set label [expr {$neighbour eq "die edge" ? "${name}_${side}_edge" : "${name}_$neighbour"}]
    set width [format %.3f [microns $gap]]
    if {[plain {*}$region]} {
      figure ${level}_channel_$label "$width um" "at most $limit um" [expr {[microns $gap] <= $limit}]
    } else {
      reported ${level}_rows_between_$label "$width um"
    }
  }
}

finish
