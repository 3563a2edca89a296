# bad input for the scan path check: scan_out[2] gated, ahead of its output
# buffer, by a functional flop's data net
read_db $::env(CASE_FROM)
set block [ord::get_db_block]

set port_net [[$block findBTerm {scan_out[2]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set input [$buffer findITerm A]
set chain_net [$input getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 4}]]]
set data_net [[$flop findITerm D] getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R] scan_mask]
set gated [odb::dbNet_create $block scan_mask_out]
[$gate findITerm A] connect $chain_net
[$gate findITerm B] connect $data_net
[$gate findITerm Y] connect $gated
$input disconnect
$input connect $gated
puts "scan_out\[2\] gated by [$data_net getName] at [$buffer getName]/A"

write_db $::env(CASE_DB)
