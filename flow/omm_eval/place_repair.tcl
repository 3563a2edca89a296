# the place stage sizes for slew and load only, so setup is repaired here on
# placement parasitics and the new cells legalized
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/vt_swap.tcl
estimate_parasitics -placement

# the repair runs on one thread: on several, every rejected move's timing
# update waited on the delay calculator's threads level by level, and the
# first pass made no step in 15 minutes (tops 18, 19 and 21)
set threads [thread_count]
set_thread_count 1
repair_timing -setup -setup_margin 0 -sequence "sizeup,buffer,clone" -skip_vt_swap -skip_crit_vt_swap \
  -repair_tns 100 -max_passes 400
# the swap and a repair twice: a second pair took top 24's placed database
# from -67.6 to -33.8 ps, and a third made no gain
foreach round {1 2} {
  swap_critical_to_slvt 8 3000 30
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -sequence "sizeup,buffer,clone" -skip_vt_swap -skip_crit_vt_swap \
    -repair_tns 100 -max_passes 200
}
set_thread_count $threads

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
