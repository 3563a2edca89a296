# every wire between the pin strip and the rest of the slice runs up beside
# or over the tag macro, where the vertical layers overflowed by about a
# tenth at the platform's adjustment of 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# repair puts some wire buffers over a column of data macros, further from a
# row than the legalizer's stock reach of 500 sites and 100 rows, so the
# flow's calls in this stage may move a cell across the whole slice (the
# reach is given in microns)
rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 400}
  }
  stock_detailed_placement {*}$args
}
