# the chains of a database, read from it: every flop on a chain of one clock
# from its scan_in to its scan_out, and each synchroniser's stages together
# and in order. A first stage is found by structure: a flop whose D comes,
# through buffers and inverters only, from a flop of another clock or from an
# asynchronous input. Its own second stage is the flop whose D its output
# reaches the same way. No chain may end on a first stage (the specification,
# Test), and a first stage's scan successor must be its own second stage.
# The caller defines the proc check and loads the design with its constraints

# a net and the nets that buffers on it drive, a few deep
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && $index < 8} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    incr index
  }
  return $nets
}

proc chain_targets {design} {
  if {$design eq "omm_slice"} {
    return [dict create chains 4 asynchronous_ports {} first_stages 0]
  }
  # four reset synchronisers, one stage each, and the fill FIFO's five
  # synchronisers of 4, 4, 1, 1 and 1 bits
  return [dict create chains 9 asynchronous_ports {rst_n fill_rst_n} first_stages 15]
}

# the driver of a net through buffers and inverters: {port NAME}, {inst INST}
# or {none {}}
proc chain_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none {}}
}

# flops whose D a flop's output reaches through buffers and inverters
proc chain_d_loads {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $load
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc chain_checks {block targets} {
  set plain {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
    if {[regexp {^SDFH} $master]} {
      incr scan_flops
    }
  }
  check no_plain_flops [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 3]"

  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  set chains 0
  set stitched 0
  # flop name -> its scan successor's name, or the chain's scan_out port
  set successor [dict create]
  set chain_flops {}
  for {set chain 0} {$chain < [dict get $targets chains]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set previous ""
    while {1} {
      set next ""
      foreach candidate [buffered_nets $net] {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} break
      incr length
      if {$previous ne ""} {
        dict set successor [$previous getName] [$next getName]
      }
      lappend chain_flops $next
      set previous $next
      set clock [expr {[dict exists $clock_of [$next getName]] ? [dict get $clock_of [$next getName]] : "none"}]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$next findITerm QN] getNet]
      if {$length > 100000} break
    }
    set reaches 0
    foreach candidate [buffered_nets $net] {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reaches 1
        }
      }
    }
    if {$previous ne ""} {
      dict set successor [$previous getName] "scan_out\[$chain\]"
    }
    check chain_$chain [expr {$reaches && $length > 0 && [llength $clocks] == 1}] \
      "$length flops on [join $clocks {, }], [expr {$reaches ? "reaches" : "misses"}] scan_out\[$chain\]"
    incr stitched $length
    incr chains
  }
  check chain_cover [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the $chains chains"

  # synchronisers' first stages, by structure
  set first_stages {}
  foreach inst $chain_flops {
    lassign [chain_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in [dict get $targets asynchronous_ports]} {
      lappend first_stages $inst
    } elseif {$kind eq "inst" && [dict exists $clock_of [$source getName]] && [dict exists $clock_of [$inst getName]]
              && [dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  check sync_first_stages [expr {[llength $first_stages] == [dict get $targets first_stages]}] \
    "[llength $first_stages] first stages on the chains, [dict get $targets first_stages] expected"
  set ends {}
  set strays {}
  foreach inst $first_stages {
    set name [$inst getName]
    set seconds [chain_d_loads $inst]
    set follower [expr {[dict exists $successor $name] ? [dict get $successor $name] : "none"}]
    if {[string match scan_out* $follower]} {
      lappend ends "$name ends at $follower"
    } elseif {[llength $seconds] != 1 || [[lindex $seconds 0] getName] ne $follower} {
      lappend strays "$name is followed by $follower, its D loads [lmap load $seconds { $load getName }]"
    }
  }
  check sync_not_chain_end [expr {![llength $ends]}] \
    "[llength $ends] chains end on a first stage[expr {[llength $ends] ? ": [join [lrange $ends 0 3] {; }]" : ""}]"
  check sync_successor_own_stage [expr {![llength $strays]}] \
    "[llength $strays] of [llength $first_stages] first stages not followed by their own second stage[expr {[llength $strays] ? ": [join [lrange $strays 0 3] {; }]" : ""}]"
}
