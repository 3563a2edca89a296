# the top's constraints drive every input, its clocks too, and have no switch
# for the views; the clock ports lose their driver here, since
# write_timing_model would count it into every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[dict exists $data_inputs [get_full_name $port]]} {
      lappend kept $port
    }
  }
  if {[llength $kept] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}

source $::env(PROJECT_DIR)/flow/abstract.tcl

# flow/abstract.tcl leaves M6 out for the slices, over which the top keeps M6
# free itself; the top is the block that integration places, and it routes on
# M6, so its view gets the M6 obstruction back over the whole outline
if {$::env(DESIGN_NAME) eq "omm_eval" && $corner eq "slow"} {
  set path $views/$::env(DESIGN_NAME).lef
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "views: no size in $path"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0 || [string first "LAYER M6 ;" [string range $text $start $end]] >= 0} {
    error "views: no obstructions, or an M6 obstruction already, in $path"
  }
  set file [open $path w]
  puts -nonewline $file [string replace $text $end $end "\n    LAYER M6 ;\n     RECT  0 0 $width $height ;\n"]
  close $file
}
