set block [ord::get_db_block]

# slice clock pins
# a slice's registers sit its own insertion behind its clock pin, so each pin
# is fed from the point of the top's tree whose arrival is that much ahead of
# the top's registers, through a buffer of its own at the pin; the builder
# itself put the slices on its macro tree and delayed every register to match
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

set insertion 0
set view [open $::env(MACRO_LIBS_SLOW)]
foreach line [split [read $view] "\n"] {
  if {[regexp {timing_type : max_clock_tree_path} $line]} {
    set found 1
  } elseif {[info exists found] && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    set insertion [expr {max($insertion, $value)}]
    unset found
  }
}
close $view
set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $insertion}]
utl::info FLW 908 "clock: registers at [format %.1f $mean] ps, slice insertion [format %.1f $insertion] ps, slice pins aimed at [format %.1f $target] ps"

set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[[$output getNet] getSigType] ne "CLOCK"} continue
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_pin_error pin [$inst getName]/Y] vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} continue
  lappend taps [list [$output getNet] {*}[$inst getLocation] [expr {[dict get $arrivals core_clk slow] * 1e12}]]
}

# a buffer beside the tap drives the wire to the slice, so that the tree's net
# takes one small load rather than the wire; the two buffers and the wire take
# about 50 ps and 0.4 ps a micron
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "omm_slice"} continue
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set least 1e30
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set miss [expr {abs($arrival + 50 + 0.4 * $distance - $target)}]
    if {$miss < $least} {
      set least $miss
      set best [list $net $distance $arrival $tap_x $tap_y]
    }
  }
  lassign $best net distance arrival tap_x tap_y
  set name [$inst getName]_clock
  set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
  set wire_net [odb::dbNet_create $block ${name}_wire]
  $wire_net setSigType CLOCK
  [$tap_buffer findITerm A] connect $net
  [$tap_buffer findITerm Y] connect $wire_net
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block $name]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 907 "clock: [$inst getName] from [$net getName] at [format %.1f $arrival] ps, [format %.1f $distance] um away"
}
detailed_placement

# gated subtrees
# the builder puts a subtree of two buffers under each gate whatever it is
# told, and the gate's registers then came 72 ps after its clock pin: hold
# repair after the tree put in 17,982 buffers and still missed by 68 ps at the
# fast corner, on scan and data paths from ungated registers into gated ones
# (top 32). The buffers under each gate, 2,441 with the builder's dummy loads,
# are removed, so that its ICGx4 drives its 24 registers itself; hold after
# the repair then missed by 39 ps, with 18,013 buffers (top 34)
proc gated_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      # the builder's dummy loads drive nothing and go too
      if {$next eq "NULL"} {
        lappend found $inst
        continue
      }
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "clock: [$inst getName] inverts under a clock gate"
      }
      lappend found $inst
      lappend found {*}[gated_buffers $next]
    }
  }
  return $found
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set buffers [gated_buffers $output]
  if {![llength $buffers]} continue
  set sinks {}
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0} {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr removed [llength $buffers]
}
utl::info FLW 919 "clock: $removed buffers removed from under the clock gates"

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair
source $::env(PROJECT_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "omm_slice"} {
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_pin_error pin [$inst getName]_clock/A] vertices] 0] rise]
    if {[dict exists $arrivals core_clk slow]} {
      utl::info FLW 909 "clock: [$inst getName]_clock/A at [format %.1f [expr {[dict get $arrivals core_clk slow] * 1e12}]] ps"
    } else {
      utl::warn FLW 910 "clock: [$inst getName]_clock/A has no arrival: $arrivals"
    }
  }
}

# shift chains in the order of the tree
source [file join [file dirname [info script]] scan_order.tcl]
restitch_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 fill_clk} \
  $::env(REPORTS_DIR)/4_scan_chains.txt
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_setup_before_repair.rpt

# repair on one thread, as at placement: setup by sizing and the swap of our
# own, then hold at both corners
if {$::env(CLOCK_TREE_REPAIR)} {
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/vt_swap.tcl
  # the split gates' enables drive up to 12 copies across the band, so slew
  # and load are repaired first; without it the setup repair's first pass
  # had made no step after 40 minutes (top 30's fourth tree)
  repair_design
  estimate_parasitics -placement
  set threads [thread_count]
  set_thread_count 1
  # clock reconvergence pessimism removal is off while the repair runs: with
  # it every register's clock path made a tag of its own, 130,396 tags in
  # 62,503 groups against 5,468 in 47 without it, and a timing update took
  # four times as long (top 25's tree); without it the slack reads about
  # 12 ps worse, so the repair errs towards doing more
  sta::set_crpr_enabled 0
  repair_timing -setup -setup_margin 0 -sequence "sizeup,buffer,clone" -skip_vt_swap -skip_crit_vt_swap \
    -repair_tns 100 -max_passes 200
  swap_critical_to_slvt 4 3000 30
  estimate_parasitics -placement
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  sta::set_crpr_enabled 1
  set_thread_count $threads
  detailed_placement
  check_placement -verbose
  report_checks -path_delay min -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_hold_after_repair.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_setup_after_repair.rpt
}
