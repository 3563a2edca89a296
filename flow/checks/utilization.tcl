source [file dirname [info script]]/figures.tcl

# the floorplan's halos and the start target, rounded to the whole percent
set halo_x 2.16
set halo_y 1.62
set low 53.5
set high 54.5

# the core less the macros and their halos, which may touch or overlap
proc free_area {block} {
  global halo_x halo_y
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max([$core xMin], [$box xMin] - round($halo_x * $unit))}] \
      [expr {max([$core yMin], [$box yMin] - round($halo_y * $unit))}] \
      [expr {min([$core xMax], [$box xMax] + round($halo_x * $unit))}] \
      [expr {min([$core yMax], [$box yMax] + round($halo_y * $unit))}]]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
          set height [expr {[lindex $ys [expr {$j + 1}]] - $y}]
          set covered [expr {$covered + double($width) * $height}]
          break
        }
      }
    }
  }
  return [list [expr {double([$core dx]) * [$core dy] - $covered}] [llength $boxes]]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return $area
}

# start
set block [open_database $::env(START_DB)]
set level [$block getName]
lassign [free_area $block] free macros
if {!$macros} {
  error "no macro in $::env(START_DB)"
}
set start [expr {100.0 * [cell_area $block] / $free}]
reported ${level}_free_area_um2 [format %.0f [square_microns $free]]
reported ${level}_cell_area_at_start_um2 [format %.0f [square_microns [cell_area $block]]]
figure ${level}_start_utilization [format %.2f%% $start] "$low% to $high%" [expr {$start >= $low && $start < $high}]

# final, over the same free area
set final_db [odb::dbDatabase_create]
if {![file exists $::env(CHECK_DB)]} {
  error "no database $::env(CHECK_DB)"
}
odb::read_db $final_db $::env(CHECK_DB)
set final_block [[$final_db getChip] getBlock]
lassign [free_area $final_block] final_free
if {$final_free != $free} {
  error "the free area changed from the floorplan to [file tail $::env(CHECK_DB)]"
}
set final [expr {100.0 * [cell_area $final_block] / $free}]
reported ${level}_cell_area_final_um2 [format %.0f [square_microns [cell_area $final_block]]]
reported ${level}_final_utilization "[format %.2f%% $final] ([file rootname [file tail $::env(CHECK_DB)]])"

finish
