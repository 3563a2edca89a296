# the place stage sizes for slew and load only, so setup is repaired here on
# placement parasitics and the new cells legalized
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 400

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
