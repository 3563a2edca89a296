# m4 to m7 carry no cell pins, so they keep 12% of their tracks in reserve
# rather than the platform's 25%; the band overflowed on m2, m4 and m6 at the
# grouper while m5 and m7 were mostly free
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.12
}
# m2 and m3 keep 15% for the cells' pins: the band's cells stand at about half
# of its area, and with the platform's 25% the narrowed grouper's middle
# overflowed on m2 where m3 was a quarter used (top 44's placed cells: 8,325
# overflows at 25%, 2,586 at 15%; top 46: 700 after the tree at 25%)
foreach layer {M2 M3} {
  set_global_routing_layer_adjustment $layer 0.15
}

# slices
# the global router also takes away the layer above a macro's highest
# obstruction: with the slice's M6 obstruction in its view it left no M7 over
# the slices, where M7 is the top's only layer, and the nets from the south
# pins crowded into the channels (top 25b). The slice's view therefore
# obstructs M1 to M5 (flow/abstract.tcl), and the top blocks M6 over each
# slice's outline with a routing obstruction of its own, which both routers
# honour and which leaves M7 to the top; the grid's script makes them
# (flow/omm_eval/pdn.tcl), and a database from before that gets them here
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set master [[ord::get_db] findMaster omm_slice]
foreach box [$master getObstructions] {
  if {![$box isVia] && [$box getTechLayer] eq $m6} {
    error "route: the slice's view still obstructs M6; write the views again"
  }
}
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    incr blocked
  }
}
if {$blocked == 0} {
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
if {$blocked != 8} {
  error "route: $blocked M6 obstructions over the slices, not 8"
}
utl::info FLW 914 "route: M6 blocked over the 8 slices"

# clock nets
# the tree's non-default rules (double spacing) are taken off: with the
# band's congestion left, the router took them off one net at a time and
# started its rounds again after each, 30 rounds at a time (tops 32 and 34)
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 920 "route: non-default rules taken off $cleared nets"

# the flow's incremental route around its power recovery, which is off here,
# is called without -allow_congestion and stopped on the congestion that the
# first route keeps; given that flag, it left no routes for the parasitics
# estimate that follows (EST-0005, top 34). With nothing changed between its
# start and its end, the pair is skipped in this stage
if {[info commands ::omm_global_route] eq ""} {
  rename ::global_route ::omm_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) ne "" && $::env(RECOVER_POWER) != 0} {
        error "route: the incremental route around power recovery is skipped, but RECOVER_POWER is set"
      }
      utl::info FLW 921 "route: global_route $args skipped"
      return
    }
    uplevel 1 [list ::omm_global_route {*}$args]
  }
}
