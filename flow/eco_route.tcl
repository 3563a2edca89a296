set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc report_state {file when} {
  puts $file "$when setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $file "$when hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $file "$when setup_violations [sta::endpoint_violation_count max]"
  puts $file "$when hold_violations [sta::endpoint_violation_count min]"
  puts $file "$when slew_violations [sta::max_slew_violation_count]"
  puts $file "$when capacitance_violations [sta::max_capacitance_violation_count]"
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

# the extracted wires are read for each corner, and before the constraints,
# which take the built tree's mean arrival
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
report_state $report before

# the nets that the repair changes are estimated from placement, and the
# others keep their extracted wires; without a source the changed nets get
# no wire at all (EST-0027)
est::set_parasitics_src placement

# cells before the repair
set block [ord::get_db_block]
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
# removing a buffer took the global route's segments from under a routed
# pin and stopped the repair with GRT-0703 (slice route 3), so buffers stay
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -verbose -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
report_state $report repaired

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires
# a detailed route that keeps the untouched nets' wires stopped twelve
# minutes in with DRT-1231 on the pin of a net that the repair had not
# touched (data_tag[2] SI), so every wire is routed again from the guides,
# which global routing renews for the changed nets only
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts $report "wires_cleared $cleared"
flush $report

# route
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts $report "router_violations $markers"
if {$markers > 0} {
  utl::error FLW 921 "eco: $markers router violations after the repair round"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 922 "eco: nets left unrouted after the repair round"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
close $report
