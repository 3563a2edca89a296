set failures 0

proc figure {name measured limit passed} {
  global failures
  puts [format "%-44s %-24s %-22s %s" $name $measured $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr failures
  }
}

# a figure that is printed beside the held ones and judged by nothing
proc reported {name measured} {
  puts [format "%-44s %-24s %-22s %s" $name $measured - INFO]
}

proc finish {} {
  global failures
  puts "$failures failures"
  exit [expr {$failures ? 1 : 0}]
}

proc open_database {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  read_db $path
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc square_microns {dbu2} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($dbu2) / $unit / $unit}]
}

# logic cells: taps, fill and decap are left out
proc logic_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc percent {value} {
  return [format %.1f%% $value]
}

# latency of a clock pin's rising edge, midway between early and late, in ps
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {1e12 * ([lindex $times 0] + [lindex $times 1]) / 2}]
}

# sign-off writes a flat layout's names with their slashes, under a divider of
# its own, which the reader must be given
proc read_parasitics {spef args} {
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {[*]D_NET*} $line]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
