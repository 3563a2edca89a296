# global routing of a placed database with the route stage's settings, to
# compare placements before the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_STAGE).odb $::env(PROBE_STAGE).sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(PROBE_STAGE)_congestion.rpt
