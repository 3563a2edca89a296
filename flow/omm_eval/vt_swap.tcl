# cells on the worst setup paths take the super-low threshold flavour of their
# own footprint, in rounds, while the flavour's share of logic cells stays
# under the given percentage; the footprint is the same, so nothing moves
# a path's pins begin with its launch clock's tree once the tree is built,
# and a tree buffer swapped for one path moves the clock of every register
# below it: after top 48's tree the first round took the worst slack from
# -19.3 to -114.9 ps
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_critical_to_slvt {rounds paths share_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  set budget [expr {int($cells * $share_limit / 100.0) - $slvt}]

  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {[sta::Pin_is_top_level_port $pin]} continue
        set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
        if {$inst eq "NULL" || [drives_clock $inst]} continue
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name]} continue
        if {[string match ICG* $name] || [string match DFFHQx4* $name]} continue
        set master [$db findMaster $fast_name]
        if {$master eq "NULL" || $budget <= 0} continue
        $inst swapMaster $master
        incr swapped
        incr budget -1
      }
    }
    utl::info FLW 910 "slvt swap round $round: [llength $ends] failing ends read, $swapped cells swapped, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {$swapped == 0} break
  }
}
