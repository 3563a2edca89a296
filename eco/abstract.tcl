# Kit update ECO, views for the level above: the flow's abstract script
# (flow/abstract.tcl: one corner a session, LEF at the slow one) on the ECO's
# database and its parasitics extracted with the derived rules, with the
# derived Liberty in place of the kit's. RESULTS_DIR is the ECO's folder.
source [file dirname [info script]]/common.tcl
foreach corner {slow typical fast} {
  set ::env([string toupper $corner]_LIB_FILES) [eco_libs $corner]
}
source [file dirname [info script]]/../flow/abstract.tcl
