proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the bits of a port, least significant first
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  set prefix "$name\["
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first $prefix $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# the one instance of a master whose name, without escapes, matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# x and y are the lower left corner of the placed outline, snapped by place_macro
proc place_macro_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# pins on the south edge, spread evenly over a span, in the order given
proc place_pins_south {pins layer x_start x_end} {
  set tech [ord::get_db_tech]
  set width [microns [[$tech findLayer $layer] getWidth]]
  set count [llength $pins]
  set pitch [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0}]
  set y [lindex [die_box] 1]
  set index 0
  foreach pin $pins {
    set x [expr {$x_start + $index * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {10 * $width}]] -force_to_die_boundary
    incr index
  }
  return $pitch
}
