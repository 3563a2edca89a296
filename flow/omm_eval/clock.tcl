set block [ord::get_db_block]

# slice insertion
# the builder itself put the slices on its macro tree and delayed every
# register to match, so they are hung on the clock here, each at its own
# insertion ahead of the top's registers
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
proc core_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return {}
  }
  return [expr {[dict get $arrivals core_clk slow] * 1e12}]
}

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# slices on the port's net
# the port's first buffer drives the tree's root at about 100 ps and the tree
# reaches the top's registers at about 424 ps, so with the slices' 260 ps of
# insertion their pins were aimed at 163 ps, which no point of the tree could
# give to a slice 250 um away: they came 213 to 294 ps in (top 38). Each slice
# is therefore fed from the port's first buffer, through a buffer beside it,
# the wire and a buffer at the pin, and the top's tree is moved behind a chain
# of buffers there until the slowest slice is in time. Each slice then takes
# the point of the chain that brings its pin to its aim
set port_net [[$block findBTerm clk] getNet]
set root {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set root_net [[$root findITerm Y] getNet]
set tree_head {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_head $iterm
  }
}
lassign [$root getLocation] root_x root_y

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "omm_slice"} continue
  set pin [$inst findITerm clk]
  lassign [clock_pin_center $pin] x y
  set name [$inst getName]_clock
  set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
  set wire_net [odb::dbNet_create $block ${name}_wire]
  $wire_net setSigType CLOCK
  [$tap_buffer findITerm A] connect $root_net
  [$tap_buffer findITerm Y] connect $wire_net
  $tap_buffer setLocation $root_x $root_y
  $tap_buffer setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block $name]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend slices [list [$inst getName] $tap_buffer]
}
estimate_parasitics -placement
# the mean also propagates the clocks, which arrivals on the tree need
set mean [mean_clock_arrival core_clk slow]
set port_arrival [core_arrival [$root getName]/Y]
if {$port_arrival eq ""} {
  utl::error FLW 921 "clock: no arrival at [$root getName]/Y"
}
set latest 0
set wire_delay {}
foreach slice $slices {
  lassign $slice name tap_buffer
  set delay [expr {[core_arrival $name/clk] - $port_arrival}]
  dict set wire_delay $name $delay
  set latest [expr {max($latest, $port_arrival + $delay)}]
}

set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chain_nets [list [list $root_net $port_arrival]]
set chain 0
while {$mean - $insertion < $latest + 5 && $chain < 16} {
  set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$chain]
  set net [odb::dbNet_create $block clknet_delay_$chain]
  $net setSigType CLOCK
  set driven [[lindex $tree_head 0] getNet]
  foreach iterm $tree_head {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set tree_head [list [$buffer findITerm A]]
  incr chain
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
}
set target [expr {$mean - $insertion}]
for {set index 0} {$index < $chain} {incr index} {
  lappend chain_nets [list [$block findNet clknet_delay_$index] [core_arrival clkbuf_delay_$index/Y]]
}
utl::info FLW 908 "clock: registers at [format %.1f $mean] ps behind $chain delay buffers, slice insertion [format %.1f $insertion] ps, slice pins aimed at [format %.1f $target] ps, the slowest slice at [format %.1f $latest] ps from the port's buffer"

foreach slice $slices {
  lassign $slice name tap_buffer
  set delay [dict get $wire_delay $name]
  set best {}
  set least 1e30
  foreach item $chain_nets {
    lassign $item net arrival
    set miss [expr {abs($arrival + $delay - $target)}]
    if {$miss < $least} {
      set least $miss
      set best $item
    }
  }
  lassign $best net arrival
  set input [$tap_buffer findITerm A]
  $input disconnect
  $input connect $net
  utl::info FLW 907 "clock: $name from [$net getName] at [format %.1f $arrival] ps, [format %.1f $delay] ps to its pin"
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
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_pin_error pin [$inst getName]/clk] vertices] 0] rise]
    if {[dict exists $arrivals core_clk slow]} {
      utl::info FLW 909 "clock: [$inst getName]/clk at [format %.1f [expr {[dict get $arrivals core_clk slow] * 1e12}]] ps, aimed at [format %.1f $target] ps"
    } else {
      utl::warn FLW 910 "clock: [$inst getName]/clk has no arrival: $arrivals"
    }
  }
}

# registers on the port paths
# sign-off holds the core clock's port registers within 45.5 ps of the mean
# arrival of all its registers. The port registers of the estimate are
# gathered here, both to bound the budget delays below and to bring early
# ones up to the mean
proc core_port_registers {inputs outputs} {
  set found [dict create]
  set cells [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
    [sta::get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || $master eq "omm_slice"} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set found [$inst getName] $inst
  }
  return $found
}

# each register's clock arrival at SS in ps, midway between early and late
proc register_arrivals {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {![dict exists $corners slow]} continue
    dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

proc clock_delay_buffers {inst count suffix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master [$inst getName]_$suffix$index]
    set next [odb::dbNet_create $block [$inst getName]_$suffix$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $clock_pin disconnect
  $clock_pin connect $net
}

# a BUFx4 with one clock pin to drive delays the clock by about 23 ps at SS
set delay_step 23.0
# the band that the estimate aims the port registers at, 15 ps inside
# sign-off's 45.5 ps for the routed wires
set port_band 30.0
set mean [mean_clock_arrival core_clk slow]
set port_registers [core_port_registers [concat $hit_inputs $result_inputs $request_inputs] \
  [concat $hit_outputs $result_outputs $request_outputs]]
set arrivals [register_arrivals]

# registers behind the inputs' budgets
# an input's delay counts from a register at the mean arrival, and the fill
# arbiter's request registers, clocked before it, missed their paths from
# fill_req_ready by up to 93.6 ps after top 41's tree, as did the reorder
# buffer's result gates from result_ready. Each register or clock gate that
# ends a failing path from an input takes its clock through buffers of its
# own, one for each 25 ps it is short and at most four, and no more than
# keep its port registers inside the band: top 49's result gates took their
# 52 registers 96 ps past the mean, which timing repair has to make up for
set skewed [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set inst [[sta::sta_to_db_pin [$path_end pin]] getInst]
  dict set skewed [$inst getName] [list $inst [sta::time_sta_ui [$path_end slack]]]
}
set added 0
set bounded 0
dict for {name item} $skewed {
  lassign $item inst slack
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set sinks [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
  }
  set latest {}
  foreach sink $sinks {
    if {![dict exists $port_registers [$sink getName]] || ![dict exists $arrivals [$sink getName]]} continue
    set arrival [dict get $arrivals [$sink getName]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set count [expr {min(4, int(ceil(-$slack / 25.0)))}]
  if {$latest ne ""} {
    set room [expr {int(floor(($mean + $port_band - $latest) / $delay_step))}]
    if {$room < $count} {
      set count [expr {max(0, $room)}]
      incr bounded
    }
  }
  if {$count == 0} continue
  clock_delay_buffers $inst $count skew
  incr added $count
}
utl::info FLW 925 "clock: [dict size $skewed] registers and gates behind the inputs' budgets, $added buffers, $bounded held to the port band"

# early port registers
# registers on early leaves stood up to 59.5 ps ahead of the mean after top
# 49's tree; each takes a delay buffer for each step that it lies below the band
estimate_parasitics -placement
set arrivals [register_arrivals]
set raised 0
dict for {name inst} $port_registers {
  if {![dict exists $arrivals $name]} continue
  set arrival [dict get $arrivals $name]
  if {$arrival >= $mean - $port_band} continue
  set count [expr {min(4, int(ceil(($mean - $port_band - $arrival) / $delay_step)))}]
  clock_delay_buffers $inst $count early
  incr raised
}
utl::info FLW 926 "clock: [dict size $port_registers] port registers, $raised brought up towards the mean arrival of [format %.1f $mean] ps"
detailed_placement
estimate_parasitics -placement

# port registers against the mean, as sign-off reads them
set mean [mean_clock_arrival core_clk slow]
set arrivals [register_arrivals]
set over 0
set worst 0.0
dict for {name inst} $port_registers {
  if {![dict exists $arrivals $name]} continue
  set arrival [dict get $arrivals $name]
  set offset [expr {abs($arrival - $mean)}]
  set worst [expr {max($worst, $offset)}]
  if {$offset > 45.5} {
    incr over
  }
}
utl::info FLW 927 "clock: port registers up to [format %.1f $worst] ps from the mean of [format %.1f $mean] ps, $over over 45.5 ps"

# shift chains in the order of the tree
# after the registers' own delays, which the order must see: stitched before
# them, u_rob/head[3] came 57.9 ps behind its chain neighbour and took five
# hold buffers (top 48)
source [file join [file dirname [info script]] scan_order.tcl]
restitch_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 fill_clk} {rst_n fill_rst_n} \
  $::env(REPORTS_DIR)/4_scan_chains.txt
detailed_placement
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
  # clock reconvergence pessimism removal is off while setup is repaired: with
  # it every register's clock path made a tag of its own, 130,396 tags in
  # 62,503 groups against 5,468 in 47 without it, and a timing update took
  # four times as long (top 25's tree); without it the slack reads about
  # 12 ps worse, so the repair errs towards doing more
  sta::set_crpr_enabled 0
  repair_timing -setup -setup_margin 0 -sequence "sizeup,buffer,clone" -skip_vt_swap -skip_crit_vt_swap \
    -repair_tns 100 -max_passes 200
  swap_critical_to_slvt 4 3000 30
  estimate_parasitics -placement
  # hold is repaired with the pessimism removed: without it each check counts
  # the clock path that launch and capture share once early and once late,
  # about 35 ps at the fast corner, which a shift link with no logic can't
  # cover. Top 38's tree took 18,069 hold buffers so; repaired again with it
  # removed, 3,757, in 28 to 32 minutes of repair rather than 5
  sta::set_crpr_enabled 1
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_thread_count $threads
  detailed_placement
  check_placement -verbose
  report_checks -path_delay min -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_hold_after_repair.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_setup_after_repair.rpt
}
