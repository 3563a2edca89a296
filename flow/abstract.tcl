set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set views $::env(SLICE_VIEW_DIR)
file mkdir $views

# one corner a session, or every view gets the slow clock to output
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# the view's constraints leave the test pins free, so the shift arcs are kept,
# and put no driver on the clock; a routed slice's arcs take its built tree's
# latency, while a placed one, which CI writes, has no tree and estimated wires
if {$stage eq "3_place"} {
  read_sdc $::env(PROJECT_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
} else {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
