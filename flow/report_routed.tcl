set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set prefix $::env(REPORTS_DIR)/${stage}_$::env(SIGNOFF_MODE)_$corner

# one corner a session, with the extracted parasitics read before the
# constraints, which take the tree's mean arrival
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# summary
set summary [open $prefix.summary w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
set cell_area 0.0
set cells 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  if {[string match "hold*" [$inst getName]]} {
    incr hold_buffers
  }
}
set unit [[ord::get_db_block] getDbUnitsPerMicron]
puts $summary "cells $cells"
puts $summary "hold_buffers $hold_buffers"
puts $summary "cell_area_um2 [format %.1f [expr {$cell_area / $unit / $unit}]]"
close $summary

# paths
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_clock_skew > $prefix.skew.rpt
report_clock_latency -include_internal_latency > $prefix.latency.rpt
