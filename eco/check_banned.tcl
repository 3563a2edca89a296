source [file dirname [info script]]/common.tcl
read_db $::env(CHECK_DB)
set banned [eco_banned]
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr counts $master
    incr total
  }
}
puts "check-banned: $::env(CHECK_DB)"
puts "check-banned: [llength [[ord::get_db_block] getInsts]] instances, [dict size $banned] banned masters"
dict for {master count} $counts {
  puts [format "  %-32s %6d" $master $count]
}
if {$total > 0} {
  puts "check-banned: FAIL, $total banned instances remain"
  exit 1
}
puts "check-banned: PASS, no banned instance"
