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
set replayed {}
dict for {name origin} $moved {
  set inst [$block findInst $name]
  set location [$inst getLocation]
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
puts $report "cells_moved_by_swap [expr {[llength $replayed] / 2}]"
set farthest 0
dict for {name origin} $repair_moved {
  set inst [$block findInst $name]
  if {![dict exists $cells_before $name]} continue
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
}
puts $report "cells_moved_by_repair_legalization [dict size $repair_moved]"
puts $report "repair_legalization_left_to_legalizer $::eco_legalize_fallback"
puts $report "repair_legalization_farthest_move_um [format %.3f [expr {$farthest / double([$block getDbUnitsPerMicron])}]]"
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
puts $report "nets_without_wire [dict size $unrouted]"
puts $report "wires_lost_in_global_route $lost"
close $report
# a few nets through the congested cells lose their wires and are routed with
# the touched ones (4 in the slice's round after its route); many mean that
# the global router rerouted a region, as on eco_1
if {$lost > 50} {
  utl::error FLW 937 "eco: $lost untouched nets lost their wires in the incremental global route"
}
write_db $dir/$target.odb
