# the derived Liberty files in place of the kit's, for the flow's list of one
# corner (SLOW, FAST or TYPICAL); a macro's view is kept as it is
proc eco_libs {corner} {
  set found {}
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    set derived $::env(KIT_UPDATE_DIR)/lib/[file tail $library]
    if {[string match "omm_slice_*.lib" [file tail $library]]} {
      # the top's ECO times the slices by the slice ECO's views
      set derived $::env(ECO_SLICE_VIEWS)/[file tail $library]
      if {![file exists $derived]} {
        error "eco: the slice ECO has no view [file tail $library]"
      }
      lappend found $derived
    } elseif {[file exists $derived]} {
      lappend found $derived
    } elseif {[string match "*asap7sc7p5t_*" [file tail $library]]} {
      error "eco: the derived kit has no [file tail $library]"
    } else {
      lappend found $library
    }
  }
  return $found
}

# {banned master: replacement or -}
proc eco_banned {} {
  set banned [dict create]
  set file [open $::env(KIT_UPDATE_DIR)/banned_cells.txt]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 2} continue
    dict set banned [lindex $line 0] [lindex $line 1]
  }
  close $file
  if {[dict size $banned] == 0} {
    error "eco: no banned cells in $::env(KIT_UPDATE_DIR)/banned_cells.txt"
  }
  return $banned
}

# the derived layer RC of the level
proc eco_layer_rc {} {
  source $::env(KIT_UPDATE_DIR)/$::env(DESIGN_NAME)/setup.tcl
}

proc eco_banned_count {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# legalize only the listed instances, each at the nearest place in its own
# row or the ten rows above and below that it can take by pushing at most 40
# neighbours in the row aside. The legalizer alone, with
# every other cell locked, took each cell to the nearest free gap: swapped
# hold and port buffers went up to 57 um, and their nets came out of the route
# long enough to fail setup by 600 ps and slew on 194 pins (slice ECO 3).
# Returns {name {x y}} of every instance that moved, listed or pushed, at its
# place before; a listed cell that finds no such place is left to the
# legalizer, and counted in ::eco_legalize_fallback
set ::eco_push_sites 32
set ::eco_push_cells 40
proc eco_legalize {block changed} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  # the rows' extents by yMin, with their origin and orientation
  set extents [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend extents [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  # every placed cell and blockage by row: {low high name movable}; the listed
  # cells are taken out, to be put back one by one
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $changed [$inst getName]]} continue
    set box [$inst getBBox]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"}]
    if {$movable} {
      set movable [eco_push_weight $inst]
    }
    if {[$box yMax] - [$box yMin] <= $row_height} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $movable]
      continue
    }
    foreach y [dict keys $extents] {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName] 0]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $extents] {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] blockage 0]
      }
    }
  }
  foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
  }
  set ys [lsort -integer [dict keys $extents]]
  set unit [$block getDbUnitsPerMicron]

  # the cells on a port's net go first, since a port's pin can't follow them:
  # taken by name, the port buffers at a corner came last and found the
  # corner's rows filled by the swapped hold buffers (slice ECO 4)
  set first_names {}
  set other_names {}
  foreach name [lsort [dict keys $changed]] {
    set inst [$block findInst $name]
    set on_port 0
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
          set on_port 1
          break
        }
      }
    }
    if {$on_port} {
      lappend first_names $name
    } else {
      lappend other_names $name
    }
  }
  set moved [dict create]
  set fallback [dict create]
  foreach name [concat $first_names $other_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    # the row nearest the cell's place
    set near [lindex $ys 0]
    foreach y $ys {
      if {abs($y - $y0) < abs($near - $y0)} {
        set near $y
      }
    }
    set best {}
    set index [lsearch -exact $ys $near]
    # within 20 um and ten rows first, then within 60 um and thirty rows
    foreach {reach rows_span} {20 10 60 30} {
    if {$best ne ""} break
    set steps 0
    for {set step 1} {$step <= $rows_span} {incr step} {
      lappend steps -$step $step
    }
    foreach step $steps {
      set y [lindex $ys [expr {$index + $step}]]
      if {$y eq "" || $index + $step < 0} continue
      # a row farther than the best place so far can't do better
      if {$best ne "" && abs($y - $y0) >= [lindex $best 0]} continue
      foreach extent [dict get $extents $y] {
        lassign $extent low high orient
        set start [expr {$low + round(double($x0 - $low) / $site_width) * $site_width}]
        # the row's cells within reach
        set cells [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
        set first [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $cells [expr {$x0 - $reach * $unit}]])}]
        set last [lsearch -sorted -integer -index 0 -bisect $cells [expr {$x0 + $reach * $unit}]]
        set clipped [list [expr {$first > 0}] [expr {$last < [llength $cells] - 1}]]
        set cells [lrange $cells $first $last]
        for {set k [expr {-$::eco_push_sites}]} {$k <= $::eco_push_sites} {incr k} {
          set x [expr {$start + $k * $site_width}]
          if {$x < $low || $x + $width > $high} continue
          set cost [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best ne "" && $cost >= [lindex $best 0]} continue
          set pushes [eco_pushes $cells $x [expr {$x + $width}] $low $high $clipped]
          if {$pushes eq "fail"} continue
          set offset_pushes {}
          foreach {cell shift} $pushes {
            set cost [expr {$cost + abs($shift) * [lindex $cells $cell 3]}]
            lappend offset_pushes [expr {$cell + $first}] $shift
          }
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient $offset_pushes]
          }
        }
      }
    }
    }
    if {$best eq ""} {
      dict set fallback $name 1
      continue
    }
    lassign $best cost x y orient pushes
    dict set moved $name [list $x0 $y0]
    set cells [dict get $rows $y]
    set shifted [dict create]
    foreach {index shift} $pushes {
      dict set shifted $index $shift
    }
    set updated {}
    set position 0
    foreach cell $cells {
      if {[dict exists $shifted $position]} {
        set shift [dict get $shifted $position]
        lassign $cell low high other movable
        set neighbour [$block findInst $other]
        lassign [$neighbour getLocation] nx ny
        if {![dict exists $moved $other]} {
          dict set moved $other [list $nx $ny]
        }
        $neighbour setLocation [expr {$nx + $shift}] $ny
        set cell [list [expr {$low + $shift}] [expr {$high + $shift}] $other $movable]
      }
      lappend updated $cell
      incr position
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend updated [list $x [expr {$x + $width}] $name 1]
    dict set rows $y [lsort -integer -index 0 $updated]
  }
  set ::eco_legalize_fallback [dict size $fallback]
  if {[dict size $fallback]} {
    # the rest by the legalizer, every other cell locked
    foreach name [dict keys $fallback] {
      set inst [$block findInst $name]
      dict set moved $name [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $fallback [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  return $moved
}

# a cell on a clock net is pushed aside only where nothing else will do, and
# a cell that drives one never: its clock net is routed again among the routed
# signal nets, and pushed as freely as the others (slice ECO 4), the rerouted
# nets missed the clock slew and port-register skew limits. Flops held in
# place as well (ECO 5's first swap), 91 cells found no place within reach and
# went up to 44 um. Returns the cost of a unit of push, 0 for none
proc eco_push_weight {inst} {
  set weight 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set weight 200
  }
  return $weight
}

# the pushes that free [low, high) in a row's sorted cells: {index shift ...},
# or fail where a fixed cell, the row's end or the bound on pushes is met.
# A cell whose middle is left of the new cell's middle goes left, else right
proc eco_pushes {cells low high row_low row_high clipped} {
  set middle [expr {($low + $high) / 2.0}]
  set pushes {}
  # right
  set edge $high
  set count 0
  set index 0
  foreach cell $cells {
    lassign $cell cell_low cell_high name movable
    if {$cell_high <= $low || ($cell_low + $cell_high) / 2.0 < $middle} {
      incr index
      continue
    }
    if {$cell_low >= $edge} break
    if {!$movable || [incr count] > $::eco_push_cells} {
      return fail
    }
    lappend pushes $index [expr {$edge - $cell_low}]
    set edge [expr {$edge + $cell_high - $cell_low}]
    if {$edge > $row_high} {
      return fail
    }
    incr index
    if {$index == [llength $cells] && [lindex $clipped 1]} {
      # the chain runs out of the window: cells beyond it are not known
      return fail
    }
  }
  # left
  set edge $low
  set count 0
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $cells $index] cell_low cell_high name movable
    if {$cell_low >= $high || ($cell_low + $cell_high) / 2.0 >= $middle} continue
    if {$cell_high <= $edge} break
    if {!$movable || [incr count] > $::eco_push_cells} {
      return fail
    }
    lappend pushes $index [expr {$edge - $cell_high}]
    set edge [expr {$edge - $cell_high + $cell_low}]
    if {$edge < $row_low || ($index == 0 && [lindex $clipped 0])} {
      return fail
    }
  }
  return $pushes
}
