# a session of its own with fewer threads, since the router's first round
# on the slice held over 8 GB with four
set dir $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : "swap"}]
if {$round eq "swap"} {
  lassign {3_groute 3} source prefix
} elseif {$round eq "post"} {
  lassign {5_groute 5} source prefix
} else {
  error "eco: unknown ECO_ROUND $round"
}
read_db $dir/$source.odb
set report [open $reports/${prefix}_route.rpt w]
file delete $reports/${prefix}_route_drc.rpt
set bounded [expr {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""}]
if {$bounded && $::env(ECO_ROUTE_END_ITER) == 0} {
  # no detailed route at all: the touched nets keep only their guides. Only
  # for a run that has no time for the router (eco_1), so that the rest of
  # the chain and sign-off's other checks can be read
  utl::warn FLW 936 "eco: detailed routing skipped (ECO_ROUTE_END_ITER = 0)"
} elseif {$bounded} {
  detailed_route -output_drc $reports/${prefix}_route_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)
} else {
  detailed_route -output_drc $reports/${prefix}_route_drc.rpt -verbose 1
}
set markers 0
if {[file exists $reports/${prefix}_route_drc.rpt]} {
  set drc [open $reports/${prefix}_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts $report "router_violations $markers"
close $report
if {$markers > 0 && !$bounded} {
  utl::error FLW 933 "eco: $markers router violations after the kit update's repair"
}
if {![design_is_routed -verbose]} {
  if {$bounded} {
    utl::warn FLW 935 "eco: nets left unrouted after a bounded detailed route"
  } else {
    utl::error FLW 934 "eco: nets left unrouted after the kit update's repair"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $dir/6_final.odb
write_def $dir/6_final.def
write_verilog $dir/6_final.v
