set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc clock_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net named as an instance stops yosys and the spef reader
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# macro clock branch
# the fakeram inputs need 50 ps of hold, so the macros are clocked ahead of
# the registers that write them, from a branch of their own: a buffer at the
# clock pin, one halfway up to the lower data macros, one beside each column
# and one beside each macro's clock pin. global routing keeps only the nets
# between clock buffers on M4 and above, so the nets that reach the macros
# are kept a few microns long, and the long ones are split
set port_net [[$block findBTerm clk] getNet]
lassign [clock_pin_location [$block findBTerm clk]] port_x port_y
set core_bottom [[$block getCoreArea] yMin]
set root_net [place_clock_buffer macro_clock_root BUFx16f_ASAP7_75t_L $port_net $port_x [expr {$core_bottom + $unit}]]

# the legalizer takes a buffer out of the halo to the nearest row
proc beside {x port_x unit} {
  if {$x < $port_x} {
    return [expr {$x + $unit}]
  }
  return [expr {$x - 2 * $unit}]
}

set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "clock: [$inst getName] is still on the tree"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set tag_pin $pin
  } else {
    lassign [clock_pin_location $pin] x y
    dict lappend columns $x $pin
  }
}

set lowest [tcl::mathfunc::min {*}[lmap pin [concat {*}[dict values $columns]] { lindex [clock_pin_location $pin] 1 }]]
set middle_net [place_clock_buffer macro_clock_middle BUFx16f_ASAP7_75t_L $root_net $port_x [expr {($core_bottom + $lowest) / 2}]]

# the tag macro's read data goes straight into the gated data registers, so
# it is clocked from the middle net rather than the root
lassign [clock_pin_location $tag_pin] tag_x tag_y
set tag_net [place_clock_buffer macro_clock_tag BUFx6f_ASAP7_75t_L $middle_net [beside $tag_x $port_x $unit] $tag_y]
$tag_pin connect $tag_net

set index 0
foreach x [dict keys $columns] {
  set pins [dict get $columns $x]
  set heights [lmap pin $pins { lindex [clock_pin_location $pin] 1 }]
  set middle [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
  set column_net [place_clock_buffer macro_clock_column_$index BUFx12f_ASAP7_75t_L $middle_net [beside $x $port_x $unit] $middle]
  foreach pin $pins {
    lassign [clock_pin_location $pin] pin_x pin_y
    set macro_net [place_clock_buffer macro_clock_[[$pin getInst] getId] BUFx6f_ASAP7_75t_L $column_net [beside $pin_x $port_x $unit] $pin_y]
    $pin connect $macro_net
  }
  incr index
}
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# shift chains in the order of the tree
# stitched by place alone, the chains took 4,300 hold buffers, most of them
# in the crowded south-east corner, which then overflowed in global routing
source [file join [file dirname [info script]] scan_order.tcl]
restitch_scan $::env(REPORTS_DIR)/4_scan_chains.txt
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_setup_before_repair.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
report_checks -path_delay min -group_path_count 20 -format full_clock > $::env(REPORTS_DIR)/4_hold_after_repair.rpt
