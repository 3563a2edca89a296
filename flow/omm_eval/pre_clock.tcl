# the slices are left off the tree while it is built and hung on it afterwards:
# their placed views give the clock pin a tree path of 2 ns, and with them on
# it the builder delayed every register of the top by as much
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "omm_slice"} {
    [$inst findITerm clk] disconnect
  }
}

# clock gates
# the builder clocks each gate ahead of its registers by what it takes for the
# subtree under it, and delays the ungated registers to match: on top 25 the
# grouper's beat gates, with 280 registers each, had their clock pins 280 to
# 360 ps ahead of the registers that launch their enables, behind nine delay
# buffers on the register tree, and split to 20 or 24 registers a gate they
# still sat 206 to 217 ps ahead (top 30's first two trees). Each gate is
# therefore split by location into copies that drive at most 24 registers
# each, with the same clock, enable and test enable, every gate becomes the
# library's ICGx4 in SLVT, which drives its registers with no buffer under it,
# and the builder takes the gates as plain sinks, with no insertion delay of
# their own (CTS_ARGS in config.mk), so that a gate is clocked with the
# registers that launch its enable and its registers come the gate's delay
# after them. Taken off the tree and hung on it by hand, 630 gates on a tree
# of 1,927 registers found too few points of the right time within reach and
# came 127 ps off on average (top 30's third tree)
set block [ord::get_db_block]
set limit 24
# an ICGx4 drives its registers with no buffer, and the clock pin slew limit
# of 60 ps at the typical corner held where a gate's registers lay within a
# half perimeter of about 30 um: on the routed top 36, 281 of its 630 gates
# went over it, 272 of them with registers spread over 40 to 167 um and none
# within 30 um, and 5,779 clock pins with them (up to 282.8 ps). Each copy
# therefore also keeps its registers within 30 um: on top 36's placed database
# its 156 gates then become 1,846, against 630
set span [expr {30 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

proc gate_sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# split a list of {iterm x y} by location into groups of at most limit, each
# within a half perimeter of span (database units)
proc split_by_location {items limit span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  if {$count > $limit} {
    # halves whose sizes are multiples of the limit where possible
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {($groups / 2) * $limit}]
  } else {
    set first [expr {$count / 2}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $first end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[gate_sink_location $iterm]]
    }
  }
  $gate swapMaster $gate_master
  set groups [split_by_location $sinks $limit $span]
  if {[llength $groups] < 2} continue
  set master $gate_master
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_split$index
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  # the original keeps the first group; it moves to that group's middle
  set sum_x 0
  set sum_y 0
  foreach item [lindex $groups 0] {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
utl::info FLW 915 "clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}] of at most $limit registers"
detailed_placement

