set stage $::env(SWAP_STAGE)
set report [open $::env(REPORTS_DIR)/6_slew_swap.rpt w]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return $drivers
}

proc state {file when} {
  puts $file "$when setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $file "$when hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $file "$when slew_violations [sta::max_slew_violation_count]"
  flush $file
}

# faster flavours
# the routed repair round leaves a few pins just over the slew limit once
# every wire is routed again; each driver of such a pin takes the next faster
# flavour of its cell, which has the same footprint and pins, so no wire moves
state $report before
set hold_before [sta::worst_slack_cmd min]
set swapped {}
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
for {set round 0} {$round < 2} {incr round} {
  dict for {name inst} [slew_drivers] {
    set master [[$inst getMaster] getName]
    set faster [[ord::get_db] findMaster [string map $flavours $master]]
    if {$faster eq "NULL" || [$faster getName] eq $master} {
      puts $report "kept $name $master"
      continue
    }
    $inst swapMaster $faster
    lappend swapped [list $inst $master]
    puts $report "swapped $name $master [$faster getName]"
  }
}
state $report after

# a swap that breaks hold is undone, and the pins stay for sign-off to list
set hold_after [sta::worst_slack_cmd min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach item [lreverse $swapped] {
    lassign $item inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts $report "undone: hold [format %.1f [sta::time_sta_ui $hold_after]] ps"
  state $report undone
}
close $report
utl::info FLW 930 "slew: [llength $swapped] drivers swapped for a faster flavour"

write_db $::env(RESULTS_DIR)/$stage.odb
