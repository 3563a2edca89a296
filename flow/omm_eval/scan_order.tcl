# the top's own chains in the order of the tree, as the slice does it: each
# chain takes its leaves one after another by place, west along the lower half
# of its stripe and back east along the upper half, so that it starts and ends
# by the scan pins, and the flops of a leaf from the latest to the earliest;
# the slices' chains only pass through the top's pins
source [file join $::env(FLOW_DIR) omm_slice scan_order.tcl]

# the slice looks through up to three buffers from a flop to the next; at the
# top a chain's first flop stood behind the port's input buffer and three
# wire buffers of the place stage's repair (top 35, scan_in[5] into the
# grouper's u_grouper/in_local[62]), so the top looks through eight
proc scan_successor {net out_buffer} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" || $inst eq $out_buffer} {
          return [list $inst $iterm]
        }
        if {[regexp {^BUF} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return {}
}

# the buffer that the port's net drives, if it drives one and nothing else
proc scan_port_buffer {net} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# chains of one clock share out its leaves whole
# the chains were cut into stripes at global placement, before the tree stage
# split the clock gates by place, so 919 of 1,790 gate groups were spread over
# two to four chains, and a link between two gates misses hold by the derate
# below the point where their clock paths part (top 48: 59% of such links
# against 1.8% within a gate). Each clock's leaves are taken by their middle's
# height, low to high, and dealt to its chains in order, each chain filled to
# its share of the flops
proc regroup_chains {block chains} {
  set members [dict create]
  set by_clock [dict create]
  foreach {chain clock} $chains {
    lassign [scan_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]"] flops out_buffer
    dict set members $chain [list $flops $out_buffer]
    dict lappend by_clock $clock $chain
  }
  dict for {clock clock_chains} $by_clock {
    if {[llength $clock_chains] < 2} continue
    set leaves [dict create]
    set total 0
    foreach chain $clock_chains {
      foreach inst [lindex [dict get $members $chain] 0] {
        dict lappend leaves [scan_leaf $inst] $inst
        incr total
      }
    }
    set heights {}
    dict for {leaf insts} $leaves {
      set sum_y 0
      foreach inst $insts {
        incr sum_y [lindex [$inst getLocation] 1]
      }
      lappend heights [list $leaf [expr {$sum_y / [llength $insts]}]]
    }
    set index 0
    set filled 0
    set dealt [dict create]
    foreach item [lsort -integer -index 1 $heights] {
      set insts [dict get $leaves [lindex $item 0]]
      set share [expr {($index + 1) * $total / double([llength $clock_chains])}]
      if {$index < [llength $clock_chains] - 1 && $filled + [llength $insts] / 2.0 > $share} {
        incr index
      }
      dict lappend dealt [lindex $clock_chains $index] {*}$insts
      incr filled [llength $insts]
    }
    foreach chain $clock_chains {
      set flops [expr {[dict exists $dealt $chain] ? [dict get $dealt $chain] : {}}]
      dict set members $chain [list $flops [lindex [dict get $members $chain] 1]]
    }
  }
  return $members
}

# the latency difference, in seconds at the fast corner, beyond which a leaf leaves
# the place order: about the hold that a scan link meets with no buffer, a
# flop's minimum clock-to-output and a short wire less the derate
set ::scan_skew_apart 25e-12

proc restitch_chains {chains report} {
  set block [ord::get_db_block]
  set arrivals [::clock_arrival::latencies]
  set chain_members [regroup_chains $block $chains]
  set file [open $report w]
  foreach {chain clock} $chains {
    set latency [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
      dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners fast]
    }
    lassign [dict get $chain_members $chain] flops out_buffer
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [scan_leaf $inst] $inst
    }
    set places {}
    foreach leaf [dict keys $leaves] {
      set members [dict get $leaves $leaf]
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend places [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    # a leaf's latency is its latest flop's; leaves that the tree skews more
    # than scan_skew_apart from the chain's median leaf are taken out of the
    # place order: the late ones (the result gates delayed for the
    # result_ready budget) open the chain and the early ones close it, each
    # group from the latest to the earliest, so that no link runs from an
    # early leaf to a late one (top 49: u_intake/mode[0] into the skewed
    # u_rob/result_data[48] missed hold by 17.8 ps after 2,913 buffers)
    set leaf_latency [dict create]
    foreach leaf [dict keys $leaves] {
      dict set leaf_latency $leaf [tcl::mathfunc::max {*}[lmap inst [dict get $leaves $leaf] {
        dict get $latency [$inst getName]
      }]]
    }
    set sorted_latencies [lsort -real [dict values $leaf_latency]]
    set median [lindex $sorted_latencies [expr {[llength $sorted_latencies] / 2}]]
    set late {}
    set early {}
    set middle {}
    foreach place $places {
      set leaf_value [dict get $leaf_latency [lindex $place 0]]
      if {$leaf_value > $median + $::scan_skew_apart} {
        lappend late [list {*}$place $leaf_value]
      } elseif {$leaf_value < $median - $::scan_skew_apart} {
        lappend early [list {*}$place $leaf_value]
      } else {
        lappend middle $place
      }
    }
    set places [lsort -integer -index 2 $middle]
    set half [expr {[llength $places] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $places 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $places $half end]]
    set late [lsort -real -decreasing -index 3 $late]
    set early [lsort -real -decreasing -index 3 $early]
    puts "chain $chain: [llength $late] late and [llength $early] early of [dict size $leaves] leaves, median [format %.1f [expr {$median * 1e12}]] ps"
    set ordered {}
    foreach place [concat $late $west $east $early] {
      set members [lmap inst [dict get $leaves [lindex $place 0]] {
        list $inst [dict get $latency [$inst getName]]
      }]
      lappend ordered {*}[lsort -real -decreasing -index 1 $members]
    }

    # a synchroniser's first stage must feed its own second stage and nothing
    # else, and the last flop of a chain also drives the scan output's buffer:
    # top 50's fill chain ended on u_fill_fifo/u_read_gray_sync/first[3], the
    # synchroniser wrapper's first stage, and sign-off's crossing check failed
    # on it. Such a tail goes before the last other flop
    set last [llength $ordered]
    while {$last > 0 && [string match */*_sync/first* [[lindex $ordered [expr {$last - 1}] 0] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $ordered]} {
      set ordered [concat [lrange $ordered 0 [expr {$last - 2}]] [lrange $ordered $last end] [list [lindex $ordered [expr {$last - 1}]]]]
    }

    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    # the chain starts behind the port's input buffer, which the placement's
    # buffering put there: started at the port, scan_in 0, 2 and 8 met their
    # first flops with no buffer between (top 36's sign-off)
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_buffer [scan_port_buffer $previous]
    if {$port_buffer ne ""} {
      set previous [[$port_buffer findITerm Y] getNet]
      foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
    } else {
      # a port whose net drives more than a buffer gets one of its own, at
      # its pin, which the detailed placer legalizes
      set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_${chain}_buffer"]
      set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      $port_buffer setLocation [$box xMin] [$box yMax]
      $port_buffer setPlacementStatus PLACED
      foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      [$port_buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_${chain}_buffer"]
      [$port_buffer findITerm Y] connect $previous
    }
    puts $file "chain scan_in\[$chain\] scan_out\[$chain\] $clock inverting"
    foreach item $ordered {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $file "  [$inst getName]"
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    puts $file "end scan_out\[$chain\] [llength $ordered]"
  }
  close $file

  # buffers that the placement's repair put on the old chains now drive nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
