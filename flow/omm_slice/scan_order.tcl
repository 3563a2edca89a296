# neighbouring flops of a chain sit on different leaves of the tree, and a
# shift path has no logic, so a hop into a later leaf misses hold. each chain
# keeps its flops and ends, but takes its leaves one after another by place,
# up the chain's west half and down its east half, and the flops of a leaf
# from the latest to the earliest; only the hops between leaves then need
# hold buffers

proc scan_successor {net out_buffer} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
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

# the flops of a chain and the buffer that drives its scan output
proc scan_chain {block input output} {
  set out_buffer ""
  foreach iterm [[[$block findBTerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  set flops {}
  set net [[$block findBTerm $input] getNet]
  while {1} {
    set found [scan_successor $net $out_buffer]
    if {![llength $found]} {
      error "scan: the chain from $input breaks after [llength $flops] flops"
    }
    lassign $found inst iterm
    if {$inst eq $out_buffer} {
      return [list $flops $inst]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

# the flops' latencies at the fast corner, where hold binds
proc restitch_scan {report} {
  set block [ord::get_db_block]
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners fast]
  }
  set file [open $report w]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [scan_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]"] flops out_buffer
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
    set places [lsort -integer -index 1 $places]
    set half [expr {[llength $places] / 2}]
    set up [lsort -integer -index 2 [lrange $places 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $places $half end]]
    set ordered {}
    foreach place [concat $up $down] {
      set members [lmap inst [dict get $leaves [lindex $place 0]] {
        list $inst [dict get $latency [$inst getName]]
      }]
      lappend ordered {*}[lsort -real -decreasing -index 1 $members]
    }

    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    puts $file "chain scan_in\[$chain\] scan_out\[$chain\] core_clk inverting"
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
