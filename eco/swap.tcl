# Kit update ECO, step 1: every instance of a banned master takes the allowed
# cell of the same function and footprint family (banned_cells.txt: an SLVT
# flop, latch or clock gate its LVT twin, a smallest inverter or buffer the
# next drive up), and only the swapped cells are legalized. Reads the copy of
# the closed database, ECO_DIR/0_closed.odb; writes ECO_DIR/1_swap.odb and
# ECO_DIR/1_swap.txt (the swapped instances, which the repair step reroutes).
source [file dirname [info script]]/common.tcl
set dir $::env(ECO_DIR)
set report [open $::env(ECO_REPORTS)/1_swap.rpt w]

read_db $dir/0_closed.odb
# the legalizer's reach of the flow's route stage
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set banned [eco_banned]

set swapped [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} continue
  set twin [dict get $banned $master]
  set new [$db findMaster $twin]
  if {$twin eq "-" || $new eq "NULL"} {
    utl::error FLW 931 "eco: [$inst getName] is a banned $master with no replacement in the database"
  }
  if {![$inst swapMaster $new]} {
    utl::error FLW 932 "eco: swapMaster of [$inst getName] from $master to $twin failed"
  }
  dict set swapped [$inst getName] "$master $twin"
  dict incr by_master "$master -> $twin"
}
puts $report "swapped [dict size $swapped]"
dict for {pair count} $by_master {
  puts $report "  $pair: $count"
}

# the wider cells need room: the fill is placed again after routing
remove_fillers
eco_legalize $block $swapped
check_placement -verbose
set moved 0
set file [open $dir/1_swap.txt w]
dict for {name pair} $swapped {
  puts $file "$name $pair"
}
close $file
puts $report "banned_left [eco_banned_count $block $banned]"
close $report
write_db $dir/1_swap.odb
