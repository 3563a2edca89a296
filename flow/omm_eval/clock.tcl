set block [ord::get_db_block]

# slice clock pins
# each slice gets a buffer of its own at its clock pin, fed from the leaf net of
# the top's tree nearest that pin, so that it is clocked at the level of the
# band's registers that face it; the placed views put 540 fF on the pin, which
# slowed every register on a shared leaf by 800 ps
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set leaves {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clkbuf_leaf_[0-9]+_clk$} [[$iterm getInst] getName]]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "omm_slice"} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set least 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $net
    }
  }
  set name [$inst getName]_clock
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 907 "clock: [$inst getName] from [$best getName], [format %.1f [expr {$least / 1000.0}]] um from its buffer"
}
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
# test_mode reaches every synchronous reset through the bypass gates; func
# holds it at 0 and shift runs at 10 ns, so the flow, which times neither mode,
# holds it too rather than repair 1.5 ns paths from a static pin
set_case_analysis 0 [get_ports test_mode]
# scan_en changes only between shifts, which run at 10 ns, and func holds it at
# 0; its paths stay for hold, and their setup at the core period, which no mode
# has, is left out
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# only hold is repaired here for now: setup repair spent over 25 minutes on the
# grouper's write path and the slices' scan outputs through their placed
# views, which sizing can't mend, and took the worst slack only from -777 to
# -628 ps
repair_timing_helper -hold
detailed_placement
check_placement -verbose
