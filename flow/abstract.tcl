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
  set path $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $path

  # the obstructions take the whole outline, since the extent of the routed
  # wires moves with each route and the top would route in what it leaves.
  # M6 is left out: the global router also takes away the layer above a
  # macro's highest obstruction, and with M6 there it left the top no M7 over
  # the slices (top 25b). The top blocks M6 over each slice with a routing
  # obstruction of its own (flow/omm_eval/route.tcl), which the integration
  # notes ask of any user of this view
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no size in $path"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstructions in $path"
  }
  regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} [string range $text $start $end] \
    "RECT  0 0 $width $height ;" obstructions
  regsub {\n    LAYER M6 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;} $obstructions {} obstructions
  if {[string first "LAYER M6 ;" $obstructions] >= 0} {
    error "an M6 obstruction is left in $path"
  }
  set file [open $path w]
  puts -nonewline $file [string replace $text $start $end $obstructions]
  close $file
}
