source [file dirname [info script]]/figures.tcl

# the specification states no skew or insertion figure, so the port registers
# are held to sign-off's bound on ASAP7 (5% of the period or 30 ps from the
# mean, whichever is larger) and clock pin slew at the typical corner to 60 ps
set port_share 0.05
set port_least 30.0
set slew_limit 60.0

set corner $::env(CHECK_CORNER)
# the kit's Liberty has timing groups on output pins, warned about in thousands
suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
set block [open_database $::env(CHECK_DB)]
set level [$block getName]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# parasitics
source $::env(SETUP_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_parasitics $::env(SPEF)
  reported ${level}_${corner}_parasitics [file tail $::env(SPEF)]
} else {
  estimate_parasitics -placement
  reported ${level}_${corner}_parasitics "estimated from placement"
}
# the clock pins have no arrivals until the timer has run once
sta::worst_slack_cmd max

# registers on port paths
set port_registers [dict create]
foreach inst [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [get_full_name $inst] 1
}
foreach inst [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled] {
  dict set port_registers [get_full_name $inst] 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set label ${level}_${name}_$corner
  set period [get_property $clock period]
  set latencies [dict create]
  set slews {}
  set unreached {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [latency $pin]
    if {$time eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set latencies [get_full_name [$pin instance]] $time
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set count [dict size $latencies]
  figure ${label}_registers_reached "$count of [expr {$count + [llength $unreached]}]" all \
    [expr {$count && ![llength $unreached]}]
  if {!$count} continue

  # a register on the clock port's own net has no tree above it
  set unbuffered 0
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$root getName]]] {
      if {[get_property $pin is_register_clock]} {
        incr unbuffered
      }
    }
  }
  figure ${label}_registers_on_the_root_net $unbuffered 0 [expr {!$unbuffered}]

  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  reported ${label}_insertion_mean_ps [format %.1f $mean]
  reported ${label}_insertion_max_ps [format %.1f $most]
  reported ${label}_skew_ps [format %.1f [expr {$most - $least}]]

  set bar [expr {max($port_share * $period, $port_least)}]
  set worst 0.0
  set worst_register ""
  set over 0
  set ports 0
  dict for {register time} $latencies {
    if {![dict exists $port_registers $register]} continue
    incr ports
    set offset [expr {abs($time - $mean)}]
    if {$offset > $bar} {
      incr over
    }
    if {$offset >= $worst} {
      set worst $offset
      set worst_register $register
    }
  }
  if {$ports} {
    figure ${label}_port_register_offset_ps "[format %.1f $worst] ($over of $ports over)" \
      "at most [format %.1f $bar]" [expr {$worst <= $bar}]
    puts "  worst port register: $worst_register"
  } else {
    reported ${label}_port_register_offset_ps "no port register"
  }

  if {$corner eq "typical"} {
    lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
    figure ${label}_clock_pin_slew_ps [format %.1f $slew] "at most $slew_limit" [expr {$slew <= $slew_limit}]
    puts "  worst clock pin slew: $pin"
  }
}

# macros and hardened blocks hang on the tree by their clock pins
foreach inst [get_cells -quiet *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![get_property $pin is_clock]} continue
    set time [latency $pin]
    if {$time ne ""} {
      reported ${level}_${corner}_[get_full_name $pin]_ps [format %.1f $time]
    }
  }
}

finish
