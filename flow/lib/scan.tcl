proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt in the loaded libraries"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
  }

  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend others "[$inst getName] ($master)"
    }
  }
  if {[llength $others]} {
    error "scan: flops without a scan twin: [join [lrange $others 0 9] {, }]"
  }
  utl::info FLW 901 "scan: [llength $flops] flops swapped for SDFH"
}

# the cell driving a net through buffers and inverters, or the port
proc scan_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# the flops that a net reaches through buffers and inverters, at their D pins
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

# scan elements of one clock: single flops, and each synchroniser's stages in order
# so that a first stage only ever feeds its own second stage
proc scan_elements {flops domain_of asynchronous_ports} {
  set first_stages {}
  set next_stage [dict create]
  foreach inst $flops {
    lassign [scan_source [[$inst findITerm D] getNet]] kind source
    set foreign 0
    if {$kind eq "port" && $source in $asynchronous_ports} {
      set foreign 1
    }
    if {$kind eq "inst" && [dict exists $domain_of [$source getName]]
        && [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
      set foreign 1
    }
    if {!$foreign} continue
    lappend first_stages $inst
  }

  set taken [dict create]
  set elements {}
  foreach inst $first_stages {
    set group [list $inst]
    dict set taken [$inst getName] 1
    set current $inst
    while {1} {
      set loads [scan_loads [scan_output_net [ord::get_db_block] $current]]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      if {![regexp {^SDFH} [[$load getMaster] getName]] || [dict exists $taken [$load getName]]} break
      if {[llength $group] > 3} break
      lappend group $load
      dict set taken [$load getName] 1
      set current $load
    }
    if {[llength $group] < 2} {
      error "scan: first stage [$inst getName] has no second stage"
    }
    lappend elements $group
  }
  foreach inst $flops {
    if {![dict exists $taken [$inst getName]]} {
      lappend elements [list $inst]
    }
  }
  return $elements
}

proc scan_element_location {element} {
  lassign [[lindex $element 0] getLocation] x y
  return [list $x $y]
}

# order elements into chains by place: equal stripes in x, each walked up its
# west half and down its east half, so both ends of a chain lie at the south edge
proc scan_order {elements count} {
  set sorted [lsort -integer -index 1 [lmap element $elements {
    list $element {*}[scan_element_location $element]
  }]]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap item [concat $up $down] { lindex $item 0 }]
  }
  return $chains
}

# the same by equal stripes in y, each walked west along its lower half and
# back east along its upper half, for pins at the east end of a wide block
proc scan_order_east {elements count} {
  set sorted [lsort -integer -index 2 [lmap element $elements {
    list $element {*}[scan_element_location $element]
  }]]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $stripe $half end]]
    lappend chains [lmap item [concat $west $east] { lindex $item 0 }]
  }
  return $chains
}

proc scan_drive_output {block port net buffer_master} {
  set out_net [scan_port_net $block $port]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input_net $inputs {
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          set tie [[lindex [$input_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  return $buffer
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# every stage passes QN to the next SI, so the chain inverts at each flop
# chains: list of {clock scan_in_ports scan_out_ports}; order names the proc
# that orders elements into chains
proc scan_stitch {chains asynchronous_ports report {order scan_order}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  set domain_of [dict create]
  set flops_of [dict create]
  foreach chain $chains {
    set clock [lindex $chain 0]
    dict set flops_of $clock {}
  }
  foreach clock [dict keys $flops_of] {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
      if {[dict exists $domain_of [$inst getName]]} {
        error "scan: [$inst getName] is clocked by both [dict get $domain_of [$inst getName]] and $clock"
      }
      dict set domain_of [$inst getName] $clock
      dict lappend flops_of $clock $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      error "scan: [$inst getName] belongs to no chain's clock"
    }
  }

  set file [open $report w]
  foreach chain $chains {
    lassign $chain clock inputs outputs
    set elements [scan_elements [dict get $flops_of $clock] $domain_of $asynchronous_ports]
    set ordered [$order $elements [llength $inputs]]
    foreach element_list $ordered input $inputs output $outputs {
      set previous [scan_port_net $block $input]
      set length 0
      puts $file "chain $input $output $clock inverting"
      foreach element $element_list {
        foreach inst $element {
          [$inst findITerm SI] connect $previous
          set previous [scan_output_net $block $inst]
          puts $file "  [$inst getName]"
          incr length
        }
      }
      scan_drive_output $block $output $previous $buffer_master
      puts $file "end $output $length"
      utl::info FLW 902 "scan: $input to $output, $length flops of $clock"
    }
  }
  close $file
}

# the scan enable reaches every flop; a tree of buffers by place, a group of at
# most $fanout loads each, keeps repair from having to split one net of ten
# thousand sinks
proc scan_buffer_enable {port fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set net [scan_port_net $block $port]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout} break

    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    set sorted [lsort -integer -index 1 $loads]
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
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        incr index
      }
    }
    incr level
  }
  utl::info FLW 903 "scan: $port buffered in $level levels"
}
