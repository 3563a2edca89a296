# the top's own chains in the order of the tree, as the slice does it: each
# chain takes its leaves one after another by place, west along the lower half
# of its stripe and back east along the upper half, so that it starts and ends
# by the scan pins, and the elements of a leaf (single flops, or a
# synchroniser's stages in order) from the latest to the earliest; the
# slices' chains only pass through the top's pins
source [file join $::env(FLOW_DIR) omm_slice scan_order.tcl]
source [file join $::env(FLOW_DIR) lib scan.tcl]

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
# its share of the flops. The unit dealt and ordered is the placement's scan
# element (scan_elements in lib/scan.tcl): a single flop, or a synchroniser's
# stages in order, found by structure (D from another clock's flop or from an
# asynchronous port), so that a first stage feeds only its own second stage
# and never ends a chain. An element goes with its first stage's leaf
proc regroup_chains {chains elements_of} {
  set members [dict create]
  set by_clock [dict create]
  foreach {chain clock} $chains {
    dict lappend by_clock $clock $chain
  }
  dict for {clock clock_chains} $by_clock {
    if {[llength $clock_chains] < 2} {
      dict set members [lindex $clock_chains 0] [dict get $elements_of $clock]
      continue
    }
    set leaves [dict create]
    set total 0
    foreach element [dict get $elements_of $clock] {
      dict lappend leaves [scan_leaf [lindex $element 0]] $element
      incr total [llength $element]
    }
    set heights {}
    dict for {leaf elements} $leaves {
      set sum_y 0
      set count 0
      foreach element $elements {
        foreach inst $element {
          incr sum_y [lindex [$inst getLocation] 1]
          incr count
        }
      }
      lappend heights [list $leaf [expr {$sum_y / $count}] $count]
    }
    set index 0
    set filled 0
    set dealt [dict create]
    foreach item [lsort -integer -index 1 $heights] {
      lassign $item leaf height count
      set share [expr {($index + 1) * $total / double([llength $clock_chains])}]
      if {$index < [llength $clock_chains] - 1 && $filled + $count / 2.0 > $share} {
        incr index
      }
      dict lappend dealt [lindex $clock_chains $index] {*}[dict get $leaves $leaf]
      incr filled $count
    }
    foreach chain $clock_chains {
      dict set members $chain [expr {[dict exists $dealt $chain] ? [dict get $dealt $chain] : {}}]
    }
  }
  return $members
}

# the latency difference, in seconds at the fast corner, beyond which a leaf leaves
# the place order: about the hold that a scan link meets with no buffer, a
# flop's minimum clock-to-output and a short wire less the derate
set ::scan_skew_apart 25e-12

# chains: a flat list of chain number and clock; asynchronous_ports: the
# inputs whose flops are first stages, as for the placement's stitch
proc restitch_chains {chains asynchronous_ports report} {
  set block [ord::get_db_block]
  set arrivals [::clock_arrival::latencies]

  # every chain is read before any link is cut, then every shift link is cut,
  # so that a flop's output reaches only its function loads when the
  # synchronisers are traced
  set chain_members [dict create]
  set out_buffers [dict create]
  set domain_of [dict create]
  set flops_of [dict create]
  foreach {chain clock} $chains {
    lassign [scan_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]"] flops out_buffer
    dict set chain_members $chain $flops
    dict set out_buffers $chain $out_buffer
    foreach inst $flops {
      dict set domain_of [$inst getName] $clock
      dict lappend flops_of $clock $inst
    }
  }
  dict for {chain flops} $chain_members {
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    [[dict get $out_buffers $chain] findITerm A] disconnect
  }
  set elements_of [dict create]
  set first_stages {}
  dict for {clock flops} $flops_of {
    set elements [scan_elements $flops $domain_of $asynchronous_ports]
    dict set elements_of $clock $elements
    foreach element $elements {
      if {[llength $element] > 1} {
        lappend first_stages [[lindex $element 0] getName]
      }
    }
  }
  utl::info FLW 928 "scan: [llength $first_stages] synchroniser first stages, each kept with its later stages and in order"
  set chain_elements [regroup_chains $chains $elements_of]

  set file [open $report w]
  foreach {chain clock} $chains {
    set latency [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
      dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners fast]
    }
    set out_buffer [dict get $out_buffers $chain]
    set leaves [dict create]
    foreach element [dict get $chain_elements $chain] {
      dict lappend leaves [scan_leaf [lindex $element 0]] $element
    }
    set places {}
    foreach leaf [dict keys $leaves] {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach element [dict get $leaves $leaf] {
        foreach inst $element {
          lassign [$inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      lappend places [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    # a leaf's latency is its latest flop's; leaves that the tree skews more
    # than scan_skew_apart from the chain's median leaf are taken out of the
    # place order: the late ones (the result gates delayed for the
    # result_ready budget) open the chain and the early ones close it, each
    # group from the latest to the earliest, so that no link runs from an
    # early leaf to a late one (top 49: u_intake/mode[0] into the skewed
    # u_rob/result_data[48] missed hold by 17.8 ps after 2,913 buffers)
    set leaf_latency [dict create]
    set element_latency [dict create]
    dict for {leaf elements} $leaves {
      set values {}
      foreach element $elements {
        set value [tcl::mathfunc::max {*}[lmap inst $element {
          dict get $latency [$inst getName]
        }]]
        dict set element_latency [[lindex $element 0] getName] $value
        lappend values $value
      }
      dict set leaf_latency $leaf [tcl::mathfunc::max {*}$values]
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
    # a leaf's elements from the latest to the earliest, each element's
    # stages in their own order
    set ordered {}
    foreach place [concat $late $west $east $early] {
      set members [lmap element [dict get $leaves [lindex $place 0]] {
        list $element [dict get $element_latency [[lindex $element 0] getName]]
      }]
      foreach item [lsort -real -decreasing -index 1 $members] {
        lappend ordered {*}[lindex $item 0]
      }
    }
    if {[llength $ordered] && [[lindex $ordered end] getName] in $first_stages} {
      error "scan: chain $chain would end on the first stage [[lindex $ordered end] getName]"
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
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $file "  [$inst getName]"
    }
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
