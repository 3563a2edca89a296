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

# legalize only the listed instances: every other placed cell is locked
# around detailed_placement and set PLACED again after it
proc eco_legalize {block changed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
