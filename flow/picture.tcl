read_db $::env(PICTURE_DB)

# a routed database has no global route left in it, so the congestion map
# comes from a fresh one
if {[info exists ::env(PICTURE_CONGESTION)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
}

# cells and macros only, without wires or the grid; with PICTURE_HEATMAP set,
# the placer's wire density estimate (RUDY) over the macros' outlines instead,
# and with PICTURE_LAYOUT set, the routed layers as well; PICTURE_WIRES adds
# the signal wires, and PICTURE_CONGESTION shows a global route's congestion
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_HEATMAP)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  }
  if {[info exists ::env(PICTURE_LAYOUT)]} {
    gui::set_display_controls "Layers/*" visible true
  }
  if {[info exists ::env(PICTURE_WIRES)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  if {[info exists ::env(PICTURE_CONGESTION)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show $draw false
