source [file dirname [info script]]/common.tcl
foreach corner {slow typical fast} {
  set ::env([string toupper $corner]_LIB_FILES) [eco_libs $corner]
}
source [file dirname [info script]]/../flow/views/abstract.tcl
