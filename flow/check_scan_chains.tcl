# the chains of one database alone (flow/scan_chains.tcl), at any stage:
# CHECK_STAGE names the flow's result, or CHECK_DB and CHECK_SDC a database
# of a case
set design $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(RESULTS_DIR)/$stage.sdc"}]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $db_file
read_sdc $sdc_file
set block [ord::get_db_block]
set failures 0

proc check {name passed detail} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

source [file join [file dirname [info script]] scan_chains.tcl]
puts "$design $db_file"
chain_checks $block [chain_targets $design]

puts "$failures failures"
if {$failures} {
  exit 1
}
