# the test controls' trees, built again by the placed loads
# scan_en and test_mode each reach every flop or every clock gate across the
# band. Their trees were built by the scan stage's rough placement, and the
# global placement that follows moved the loads: a leaf buffer of scan_en drove
# 33 flop SE pins spread over 124 um, at 0.80 ns of slew, and test_mode reached
# its 642 clock gates' SE pins with no buffer at all, at 48.65 ns, since the
# flow held it by case analysis and no repair buffers a constant (top 36's
# sign-off). Each tree is taken apart here, after global placement, and built
# again by the loads' places, at most $fanout loads a buffer; the place
# stage's repair, which sees both inputs free, then sizes it
proc enable_tree_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rebuild_enable_tree {port fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "enable tree: no net on port $port"
  }
  set root [$bterm getNet]

  # the buffers between the port and its loads, and the loads
  set buffers {}
  set loads {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  # groups of at most $fanout by place, in columns, level by level
  set level 0
  while {1} {
    set items {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list $iterm {*}[enable_tree_pin_location $iterm]]
      }
    }
    if {[llength $items] <= $fanout} break
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set per_column [expr {([llength $items] + $columns - 1) / $columns}]
    set sorted [lsort -integer -index 1 $items]
    set index 0
    for {set first 0} {$first < [llength $sorted]} {incr first $per_column} {
      set column [lsort -integer -index 2 [lrange $sorted $first [expr {$first + $per_column - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start $fanout} {
        set group [lrange $column $start [expr {$start + $fanout - 1}]]
        set name "${port}_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $branch
        incr index
      }
    }
    incr level
  }
  utl::info FLW 922 "enable tree: $port to [llength $loads] loads through [llength $buffers] buffers taken apart and built again in $level levels"
}

rebuild_enable_tree scan_en 16
rebuild_enable_tree test_mode 16
