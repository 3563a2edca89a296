# write-stage registers
# each register of the grouper's write stage takes one wire from its lane and
# drives the compares, and wire length alone leaves it at the edge of its loads
# nearest the lane, up to 180 um from them; it is moved with its inverters to
# the middle of its loads, so that the wire from the lane, which has the whole
# cycle, is on its input
set block [ord::get_db_block]

proc write_stage_loads {net} {
  set loads {}
  set followers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend followers $inst
      lassign [write_stage_loads [[$inst findITerm Y] getNet]] more more_followers
      lappend loads {*}$more
      lappend followers {*}$more_followers
    } else {
      lappend loads $inst
    }
  }
  return [list $loads $followers]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match u_grouper/in_* [$inst getName]] || [$inst findITerm QN] eq "NULL"} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  lassign [write_stage_loads $net] loads followers
  if {![llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  foreach cell [concat [list $inst] $followers] {
    $cell setLocation $x $y
  }
  incr moved
}
utl::info FLW 912 "write stage: $moved registers moved to their loads"

# the test controls' trees by the placed loads
source [file join [file dirname [info script]] enable_trees.tcl]
