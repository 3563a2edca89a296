source [file dirname [info script]]/figures.tcl

# the floorplan's outlines; the top's ratio may stray by 1%
set ratio 1.6
set tolerance 0.01
set slice_die {113.616 116.37}
set slice_core {111.456 114.21}

proc load {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc size {block box} {
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {double([$box dx]) / $unit}] [expr {double([$box dy]) / $unit}]]
}

proc same_size {measured wanted} {
  foreach value $measured target $wanted {
    if {abs($value - $target) > 0.0005} {
      return 0
    }
  }
  return 1
}

# top
set top [load $::env(TOP_DB)]
lassign [size $top [$top getDieArea]] width height
set low [expr {$ratio * (1 - $tolerance)}]
set high [expr {$ratio * (1 + $tolerance)}]
figure omm_eval_aspect_ratio [format %.4f [expr {$width / $height}]] \
  "[format %.3f $low] to [format %.3f $high]" [expr {$width / $height >= $low && $width / $height <= $high}]
figure omm_eval_wider_than_tall "$width x $height um" "width > height" [expr {$width > $height}]

# slice
set slice [load $::env(SLICE_DB)]
set die [size $slice [$slice getDieArea]]
set core [size $slice [$slice getCoreArea]]
figure omm_slice_die [join [lmap value $die {format %.3f $value}] " x "] "[join $slice_die { x }] um" [same_size $die $slice_die]
figure omm_slice_core [join [lmap value $core {format %.3f $value}] " x "] "[join $slice_core { x }] um" [same_size $core $slice_core]

# the slices as the top places them
set placed {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "omm_slice"} {
    lappend placed [list [expr {double([$master getWidth]) / [$top getDbUnitsPerMicron]}] \
      [expr {double([$master getHeight]) / [$top getDbUnitsPerMicron]}]]
  }
}
figure omm_eval_slices [llength $placed] 8 [expr {[llength $placed] == 8}]
if {[llength $placed]} {
  set abstract [lindex $placed 0]
  figure omm_eval_slice_abstract [join [lmap value $abstract {format %.3f $value}] " x "] \
    "[join [lmap value $die {format %.3f $value}] { x }] um" [same_size $abstract $die]
}

finish
