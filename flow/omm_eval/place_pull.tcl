# write-stage registers
# each register of the grouper's write stage takes one wire from its lane and
# drives the compares, and wire length alone leaves it at the edge of its loads
# nearest the lane, up to 180 um from them; it is moved to the middle of its
# loads, so that the wire from the lane, which has the whole cycle, is on its
# input. Each inverter or buffer that follows it goes to the middle of its own
# loads first: moved together to one point, the registers and their followers
# stood at 0.94 cell density in a strip 5 um tall (top 37)
set block [ord::get_db_block]

proc pull_to_loads {inst output} {
  set sum_x 0
  set sum_y 0
  set count 0
  set moved 0
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [$load getPlacementStatus] ne "FIRM"} {
      incr moved [pull_to_loads $load Y]
    }
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
  return $moved
}

set registers 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_grouper/in_* [$inst getName]] || [$inst findITerm QN] eq "NULL"} continue
  if {[[$inst findITerm QN] getNet] eq "NULL"} continue
  incr moved [pull_to_loads $inst QN]
  incr registers
}
utl::info FLW 912 "write stage: $registers registers and their followers, $moved cells, moved to their loads"

# the test controls' trees by the placed loads
source [file join [file dirname [info script]] enable_trees.tcl]
