set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set prefix $::env(REPORTS_DIR)/${stage}_$::env(SIGNOFF_MODE)_$corner

# one corner a session, as sign-off reads it
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# summary
set summary [open $prefix.summary w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
}
set unit [[ord::get_db_block] getDbUnitsPerMicron]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$cell_area / $unit / $unit}]]"
close $summary

# paths
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -format full_clock > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# congestion, from a global route of the placed cells
if {$corner eq "slow"} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $prefix.congestion.rpt -verbose
  set markers 0
  if {[file exists $prefix.congestion.rpt]} {
    set report [open $prefix.congestion.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  set route [open $prefix.summary a]
  puts $route "congested_gcells $markers"
  close $route
}
