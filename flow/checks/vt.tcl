source [file dirname [info script]]/figures.tcl

set limit 35.0

# flavours by cell name
proc count_flavours {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set unit [$block getDbUnitsPerMicron]
  set counts [dict create level [$block getName] cells 0 slvt_cells 0 area 0.0 slvt_area 0.0 unknown {} slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "omm_slice"} {
      dict incr counts slices
    }
    if {![logic_cell $master]} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
      dict lappend counts unknown $name
      continue
    }
    set cell_area [expr {double([$master getWidth]) / $unit * [$master getHeight] / $unit}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $cell_area}]
    if {$flavour eq "SL"} {
      dict incr counts slvt_cells
      dict set counts slvt_area [expr {[dict get $counts slvt_area] + $cell_area}]
    }
  }
  if {![dict get $counts cells]} {
    error "no logic cell in $path"
  }
  return $counts
}

# the count is held, as the limit is a share of cells; area is printed beside it
proc judge {label counts} {
  global limit
  set cells [dict get $counts cells]
  set slvt [dict get $counts slvt_cells]
  set by_count [expr {100.0 * $slvt / $cells}]
  set by_area [expr {100.0 * [dict get $counts slvt_area] / [dict get $counts area]}]
  reported ${label}_logic_cells $cells
  figure ${label}_slvt_share_of_cells "[percent $by_count] ($slvt)" "at most $limit%" [expr {$by_count <= $limit}]
  reported ${label}_slvt_share_of_area "[percent $by_area] ([format %.0f [dict get $counts slvt_area]] um2)"
}

set levels {}
foreach path $::env(CHECK_DBS) {
  set counts [count_flavours $path]
  set level [dict get $counts level]
  judge $level $counts
  set unknown [lsort -unique [dict get $counts unknown]]
  figure ${level}_cells_of_unknown_flavour [llength $unknown] 0 [expr {![llength $unknown]}]
  dict set levels $level $counts
}

# the whole design, each slice counted once for every copy
if {[dict exists $levels omm_eval] && [dict exists $levels omm_slice]} {
  set top [dict get $levels omm_eval]
  set slice [dict get $levels omm_slice]
  set copies [dict get $top slices]
  set total [dict create]
  foreach key {cells slvt_cells area slvt_area} {
    dict set total $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
  }
  reported all_levels_slice_copies $copies
  judge all_levels $total
}

finish
