# the swap changes no wire, so timing reads the closed database's extracted
# wires: extracted from the swapped database, whose legalized cells had left
# some wires' ends, nets came out with no connection and the SPEF could not
# be read
source [file dirname [info script]]/common.tcl
set dir $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)
# the first round repairs the swapped database on the closed wires; a round
# after the route (ECO_ROUND = post) repairs the routed database on its own
# wires, where the rerouted nets' detours first show
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : "swap"}]
if {$round eq "swap"} {
  lassign {1_swap 0_closed 2 3_groute} source wires prefix target
} elseif {$round eq "post"} {
  lassign {5_routed 5_routed 4 5_groute} source wires prefix target
} else {
  error "eco: unknown ECO_ROUND $round"
}
set report [open $reports/${prefix}_repair.rpt w]

proc report_state {file when} {
  foreach corner {slow fast} {
    puts $file "$when $corner setup_wns_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
    puts $file "$when $corner hold_wns_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
  }
  puts $file "$when setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $file "$when setup_violations [sta::endpoint_violation_count max]"
  puts $file "$when hold_violations [sta::endpoint_violation_count min]"
  puts $file "$when slew_violations [sta::max_slew_violation_count]"
  puts $file "$when capacitance_violations [sta::max_capacitance_violation_count]"
  puts $file "$when instances [llength [[ord::get_db_block] getInsts]]"
  flush $file
}

proc worst_paths {path} {
  foreach {corner kind} {slow max fast min slow min} {
    report_checks -corner $corner -path_delay $kind -fields {slew cap fanout} -digits 1 >> $path
  }
  report_check_types -max_slew -max_capacitance -violators >> $path
}

# design, derived Liberty and derived layer RC
define_corners slow fast
foreach corner {slow fast} {
  foreach library [eco_libs $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $dir/$source.odb
eco_layer_rc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set banned [eco_banned]
set_dont_use [concat $::env(DONT_USE_CELLS) [dict keys $banned]]

# the global router takes each net's pins as they stand when its incremental
# window opens, and at the end reroutes only the nets whose pins have moved.
# The swap was legalized in the session before, so each swapped cell that
# moved there is put back at its closed origin for the opening, and its nets
# get new guides with the repair's
set block [ord::get_db_block]
remove_fillers
set swapped [dict create]
set moved [dict create]
if {$round eq "swap"} {
  set file [open $dir/1_swap.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) \S+ \S+ (-?\d+) (-?\d+)$} $line -> name x y]} {
      dict set swapped $name [list $x $y]
    }
  }
  close $file
  # the cells that the swap's legalization moved, the swapped ones and their
  # neighbours pushed aside, at their closed places
  set file [open $dir/1_moved.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
      dict set moved $name [list $x $y]
    } elseif {[string trim $line] ne ""} {
      error "eco: unparsed line in 1_moved.txt: $line"
    }
  }
  close $file
}
# a moved cell whose pins all still touch their nets' guides is not put back
# for the opening, so that those nets keep the guides that the closed route
# took. Put back, every pushed flop's nets came out of the incremental route
# round the macros (net3735 from 105 to 287 um of guide, clock leaf nets up
# to three times their closed length, slice ECO 5)
proc pins_in_guides {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set inside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
set replayed {}
set kept_guides 0
dict for {name origin} $moved {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  if {$location ne $origin && [pins_in_guides $inst]} {
    incr kept_guides
    continue
  }
  if {$location ne $origin} {
    $inst setLocation {*}$origin
    lappend replayed $inst $location
  }
}
global_route -start_incremental
foreach {inst location} $replayed {
  $inst setLocation {*}$location
}

# the wires extracted with the derived rules, at each corner, before the
# constraints, which take the built tree's mean arrival
foreach corner {slow fast} {
  read_spef -corner $corner $dir/$wires.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
report_state $report before
file delete $reports/${prefix}_paths_before.rpt $reports/${prefix}_paths_after.rpt
worst_paths $reports/${prefix}_paths_before.rpt

# the nets that the repair changes are estimated from placement, and the
# others keep their extracted wires
est::set_parasitics_src placement

# each instance's master and place, and each net's pins, before the repair;
# the swapped cells count as changed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# repair with allowed cells only; buffers stay, since removing one takes
# global-route segments from under a routed pin (GRT-0703, slice route 3)
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_state $report design
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal
report_state $report setup
repair_timing -hold -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
report_state $report hold
worst_paths $reports/${prefix}_paths_after.rpt

# legalize the new and resized cells only; the swapped cells were legalized
# with the swap
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set repair_moved [eco_legalize $block $changed]
check_placement -verbose

# a net loses its wire if its pins changed, or if any cell on it is new,
# resized, moved or swapped
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now || [dict exists $swapped $name] || [dict exists $moved $name]} {
    dict set touched $name 1
  }
}
set cleared 0
set unrouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {!$reroute} continue
  dict set unrouted $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
set resized 0
dict for {name before} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $before 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $report "cells_swapped [dict size $swapped]"
puts $report "cells_moved_by_swap [expr {[llength $replayed] / 2 + $kept_guides}]"
puts $report "cells_moved_keeping_guides $kept_guides"
# a new cell is timed where the repair put it, so its move counts as well:
# load_slew5500 went 17.8 um to the legalizer's place (slice ECO 5)
set unit [$block getDbUnitsPerMicron]
set farthest 0
set farthest_new 0
set new_far 0
dict for {name origin} $repair_moved {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
  if {[dict exists $cells_before $name]} {
    set farthest [expr {max($farthest, $distance)}]
    continue
  }
  set farthest_new [expr {max($farthest_new, $distance)}]
  if {$distance > 5 * $unit} {
    puts "eco: new cell $name moved [format %.3f [expr {$distance / double($unit)}]] um by the legalization"
    incr new_far
  }
}
puts $report "cells_moved_by_repair_legalization [dict size $repair_moved]"
puts $report "repair_legalization_left_to_legalizer $::eco_legalize_fallback"
puts $report "repair_legalization_farthest_move_um [format %.3f [expr {$farthest / double($unit)}]]"
puts $report "repair_legalization_farthest_new_cell_um [format %.3f [expr {$farthest_new / double($unit)}]]"
puts $report "repair_legalization_new_cells_over_5um $new_far"
puts $report "cells_added $added"
puts $report "cells_resized_by_repair $resized"
puts $report "cells_touched [dict size $touched]"
puts $report "wires_cleared $cleared"
puts $report "banned_left [eco_banned_count $block $banned]"
flush $report

# global routing renews the touched nets' guides, which the database keeps
# for the detailed router's session (eco/route.tcl). Left to clear its
# overflow, the incremental route rips up and reroutes every net through a
# congested cell and destroys their wires too (2,689 untouched nets on eco_1),
# so its overflow is left to the detailed router
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

set lost 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [dict exists $unrouted [$net getName]]} continue
  if {$lost < 20} {
    puts "eco: [$net getName] lost its wire in global routing"
  }
  incr lost
}

# guides of the nets to be routed
# the incremental route leads a touched net round the macros where the pin
# strip at the south edge is congested, and the detailed router follows it
# (net5499 at 375 um of wire for pins 82 um apart, slice ECO 5). A net whose
# guides run over twice its pins' extent plus 20 um gets a direct tree in
# their place: a trunk along its pins' longer side at their median, five
# gcells wide on the layers of that direction, a branch from each pin to the
# trunk on the other layers, and a box round each pin on every layer. Its pin
# access guides on M1 are kept. The pins' whole box as guide stalled the
# router's guide tiles rounds, which route each guide as one worker (51
# violations left after 21 minutes of the round, slice ECO 6)
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set grid_xs [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
set grid_ys [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
set layers {}
set horizontal {}
set vertical {}
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set above [$tech findRoutingLayer [expr {min($level + 1, $top)}]]
  lappend layers [list $layer $above]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [list $layer $above]
  } else {
    lappend vertical [list $layer $above]
  }
}
set margin 2
proc gcell {lines value} {
  return [expr {max(0, min([llength $lines] - 2, [lsearch -sorted -integer -bisect $lines $value]))}]
}
proc add_guide {net pairs column_low row_low column_high row_high} {
  upvar #0 grid_xs grid_xs grid_ys grid_ys margin margin guide_boxes guide_boxes
  set x0 [lindex $grid_xs [expr {max(0, $column_low - $margin)}]]
  set y0 [lindex $grid_ys [expr {max(0, $row_low - $margin)}]]
  set x1 [lindex $grid_xs [expr {min([llength $grid_xs] - 1, $column_high + $margin + 1)}]]
  set y1 [lindex $grid_ys [expr {min([llength $grid_ys] - 1, $row_high + $margin + 1)}]]
  foreach pair $pairs {
    lassign $pair layer above
    set key "[$layer getName] $x0 $y0 $x1 $y1"
    if {[dict exists $guide_boxes $key]} continue
    dict set guide_boxes $key 1
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $above $box 0
  }
}
set detours 0
set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  set xs {}
  set ys {}
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    set box [$iterm getBBox]
    lappend pins [list [gcell $grid_xs [$box xCenter]] [gcell $grid_ys [$box yCenter]]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
    set box [$bterm getBBox]
    lappend pins [list [gcell $grid_xs [$box xCenter]] [gcell $grid_ys [$box yCenter]]]
  }
  if {[llength $xs] < 2} continue
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set run 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {$run + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  if {$run <= 2 * $extent + 20 * $unit} continue
  incr detours
  if {$detours <= 20} {
    puts "eco: [$net getName] has [format %.1f [expr {$run / double($unit)}]] um of guide for [format %.1f [expr {$extent / double($unit)}]] um of pins"
  }

  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= $bottom} {
      odb::dbGuide_destroy $guide
    }
  }
  set columns_used [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set rows_used [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set guide_boxes [dict create]
  if {[lindex $columns_used end] - [lindex $columns_used 0] >= [lindex $rows_used end] - [lindex $rows_used 0]} {
    set trunk [lindex $rows_used [expr {[llength $rows_used] / 2}]]
    add_guide $net $horizontal [lindex $columns_used 0] $trunk [lindex $columns_used end] $trunk
    foreach pin $pins {
      lassign $pin column row
      add_guide $net $vertical $column [expr {min($row, $trunk)}] $column [expr {max($row, $trunk)}]
      add_guide $net $layers $column $row $column $row
    }
  } else {
    set trunk [lindex $columns_used [expr {[llength $columns_used] / 2}]]
    add_guide $net $vertical $trunk [lindex $rows_used 0] $trunk [lindex $rows_used end]
    foreach pin $pins {
      lassign $pin column row
      add_guide $net $horizontal [expr {min($column, $trunk)}] $row [expr {max($column, $trunk)}] $row
      add_guide $net $layers $column $row $column $row
    }
  }
  incr replaced
}
puts $report "nets_without_wire [dict size $unrouted]"
puts $report "wires_lost_in_global_route $lost"
puts $report "guides_over_twice_extent $detours"
puts $report "guides_replaced_by_direct_tree $replaced"
close $report
# a few nets through the congested cells lose their wires and are routed with
# the touched ones (4 in the slice's round after its route); many mean that
# the global router rerouted a region, as on eco_1
if {$lost > 50} {
  utl::error FLW 937 "eco: $lost untouched nets lost their wires in the incremental global route"
}
write_db $dir/$target.odb
