# bad input for the scan path check: one scan flop of the slice takes its scan
# enable from its own data net
read_db $::env(CASE_FROM)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set inst [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

set enable [$inst findITerm SE]
$enable disconnect
$enable connect [[$inst findITerm D] getNet]
puts "[$inst getName]/SE moved to its data net [[[$inst findITerm D] getNet] getName]"

write_db $::env(CASE_DB)
