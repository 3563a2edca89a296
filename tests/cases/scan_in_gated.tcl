# bad input for the scan path check: scan_in[1], past its input buffer, is
# xored into the data of a functional flop
read_db $::env(CASE_FROM)
set block [ord::get_db_block]

set port_net [[$block findBTerm {scan_in[1]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_net [[$buffer findITerm Y] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 3}]]]
set data [$flop findITerm D]
set data_net [$data getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster XOR2xp5_ASAP7_75t_R] scan_leak]
set gated [odb::dbNet_create $block scan_leak_out]
[$gate findITerm A] connect $data_net
[$gate findITerm B] connect $scan_net
[$gate findITerm Y] connect $gated
$data disconnect
$data connect $gated
puts "scan_in\[1\] ([$scan_net getName]) xored into [$flop getName]/D"

write_db $::env(CASE_DB)
