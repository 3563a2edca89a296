set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc report_state {file when} {
  puts $file "$when setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $file "$when setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $file "$when hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $file "$when setup_violations [sta::endpoint_violation_count max]"
  puts $file "$when hold_violations [sta::endpoint_violation_count min]"
  puts $file "$when slew_violations [sta::max_slew_violation_count]"
  puts $file "$when capacitance_violations [sta::max_capacitance_violation_count]"
  puts $file "$when instances [llength [[ord::get_db_block] getInsts]]"
  flush $file
}

# design and wires
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $results/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# the extracted wires for each corner, before the constraints, which take the
# built tree's mean arrival
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
report_state $report before

# the nets that the repair changes are estimated from placement, and the
# others keep their extracted wires
est::set_parasitics_src placement

# each instance's master and place, and each net's pins, before the repair
set block [ord::get_db_block]
remove_fillers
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

# repair; buffers stay, since removing one takes global-route segments from
# under a routed pin (GRT-0703, slice route 3)
global_route -start_incremental
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_state $report design
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
  -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal
report_state $report setup
repair_timing -hold -verbose -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
report_state $report hold

# legalize the new and resized cells only, each where it can stand by pushing
# its row neighbours aside (the kit update's legalizer, eco/common.tcl): the
# legalizer alone, every other cell locked, took cells to the nearest free gap,
# up to 57 um away on the slice's ECO
source $::env(PROJECT_DIR)/eco/common.tcl
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set legalized [eco_legalize $block $changed]
set farthest 0
dict for {name origin} $legalized {
  if {![dict exists $cells_before $name]} continue
  lassign [[$block findInst $name] getLocation] x y
  set farthest [expr {max($farthest, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
}
puts $report "legalization_moved [dict size $legalized]"
puts $report "legalization_left_to_legalizer $::eco_legalize_fallback"
puts $report "legalization_farthest_move_um [format %.3f [expr {$farthest / double([$block getDbUnitsPerMicron])}]]"
check_placement -verbose

# a net loses its wire if its pins changed, or if any cell on it is new,
# resized or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {!$reroute} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
write_db $results/5_4_eco_repaired.odb
puts $report "cells_changed [dict size $changed_cells]"
puts $report "wires_cleared $cleared"
flush $report

# route: global routing renews the changed nets' guides, and the detailed
# router routes the nets without wires and works on the violations left
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# the router can find a pin with no access point beside a new or resized
# cell on a net that was not touched (DRT-1231, top 38's first round): that
# cell's nets lose their wires too, and the route starts again
for {set attempt 1} {1} {incr attempt} {
  file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt == 5} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts $report "route_attempt $attempt pins_without_access [expr {[llength $pins] / 2}]"
  flush $report
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
# the top's route already ends with violations, so they are counted here
# and judged by sign-off's routing and drc checks
puts $report "router_violations $markers"
if {![design_is_routed -verbose]} {
  utl::error FLW 923 "eco: nets left unrouted after the top's repair round"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
close $report
