source [file dirname [info script]]/figures.tcl

set corner $::env(CHECK_CORNER)
# the kit's Liberty has timing groups on output pins, warned about in thousands
suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design omm_eval
set slices [lmap cell [get_cells -filter "ref_name == omm_slice" *] {get_full_name $cell}]
figure flat_${corner}_slices_linked [llength $slices] 8 [expr {[llength $slices] == 8}]

# parasitics: the top's, and the slice's once for each copy
set missing {}
foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
  if {![file exists $spef]} {
    lappend missing $spef
  }
}
figure flat_${corner}_spef_files_missing [llength $missing] 0 [expr {![llength $missing]}]
foreach spef $missing {
  puts "  missing: $spef"
}

# the top's SPEF names its nets as written, with "|" as the divider, so a
# flat net of a kept module such as u_grouper/_29871_ carries a plain "/";
# sta escapes that "/" in the netlist's name (\u_grouper/_29871_) and found
# none of them, which left 82,925 drivers unannotated (top 36). A copy with
# "/" as the divider and every "/" in a name escaped is read instead
proc top_spef {} {
  set spef $::env(TOP_SPEF)
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if {![regexp -line {^\*DIVIDER (.)} $header -> divider]} {
    error "no divider in $spef"
  }
  if {$divider eq "/"} {
    return $spef
  }
  # the top is flat, so its names hold no divider of their own
  set copy [file join $::env(FLAT_WORK) [file tail $spef]]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
    file mkdir $::env(FLAT_WORK)
    exec sed -e "s/^\\*DIVIDER .\$/*DIVIDER \\//" -e {/^\*NAME_MAP/,$ s#/#\\/#g} $spef > $copy
  }
  return $copy
}

proc read_all_parasitics {} {
  global missing slices
  if {[llength $missing]} {
    return {}
  }
  read_parasitics [top_spef]
  set copies {}
  foreach slice $slices {
    if {$slice in $::env(SPEF_COPIES)} {
      read_parasitics $::env(SLICE_SPEF) -path $slice
      lappend copies $slice
    }
  }
  return $copies
}

# the top's constraints on the whole hierarchy; the parasitics are read again
# after them, because a load set once the timer has run is not seen until then
read_all_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the fakerams have only a typical view, so they get twice the kit cells'
# derate, as in the slice's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set copies [read_all_parasitics]
if {![llength $missing]} {
  reported flat_${corner}_slice_spef_read_for [join $copies]
}

# unannotated drivers, by name
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers:\n[string range $text 0 2000]"
  }
  set pins {}
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} break
    if {[string match "Found * unannotated drivers*" $name]} {
      set listed 1
      continue
    }
    if {!$listed || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "unannotated driver $name names [llength $pin] pins"
    }
    lappend pins $pin
  }
  if {[llength $pins] != $count} {
    error "report_parasitic_annotation counted $count unannotated drivers and listed [llength $pins]"
  }
  return [list $pins $partial]
}

# drivers without a load
# the clock trees' dummy loads (clkload*) leave their outputs open at both
# levels, and the slice's tag macro drives its read bits above the tag into
# nets with no load, so the extraction writes no net for any of them. They get
# a zero pi model, which is their true wire. A driver with a load still needs
# its net in the SPEF
lassign [unannotated_drivers] pins partial
set open 0
foreach pin $pins {
  set net [$pin net]
  if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
    sta::set_pi_model [get_full_name $pin] 0 0 0
    incr open
  }
}
reported flat_${corner}_drivers_without_load $open

# every driver annotated
lassign [unannotated_drivers] pins partial
figure flat_${corner}_unannotated_drivers [llength $pins] 0 [expr {![llength $pins]}]
foreach pin [lrange $pins 0 9] {
  puts "  unannotated: [get_full_name $pin]"
}
figure flat_${corner}_partially_annotated_drivers $partial 0 [expr {$partial == 0}]

# whole hierarchy
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
figure flat_${corner}_setup_wns_ps [ps $setup] "at least 0" [expr {$setup >= 0}]
reported flat_${corner}_setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure flat_${corner}_hold_wns_ps [ps $hold] "at least 0" [expr {$hold >= 0}]
reported flat_${corner}_hold_tns_ps [ps [sta::total_negative_slack_cmd min]]

# endpoints inside the slices and in the top's own logic, in ps
set endpoints [concat [all_registers -data_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *] -filter "direction == input"]]
set worst [dict create slices,max "" slices,min "" top,max "" top,min ""]
foreach pin $endpoints {
  set part [expr {[lindex [split [get_full_name $pin] /] 0] in $slices ? "slices" : "top"}]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set held [dict get $worst $part,$side]
    if {$held eq "" || $slack < $held} {
      dict set worst $part,$side $slack
    }
  }
}

# mean clock arrival of each slice's registers against the top's own
set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  set time [latency $pin]
  if {$time eq ""} continue
  set part [lindex [split [get_full_name $pin] /] 0]
  dict lappend arrivals [expr {$part in $slices ? $part : "top"}] $time
}
if {![dict exists $arrivals top]} {
  error "no register of the top's own is reached by core_clk"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [mean [dict get $arrivals top]]
reported flat_${corner}_core_clk_top_mean_arrival_ps [format %.1f $top_mean]
foreach slice $slices {
  if {[dict exists $arrivals $slice]} {
    reported flat_${corner}_core_clk_${slice}_mean_minus_top_ps [format %.1f [expr {[mean [dict get $arrivals $slice]] - $top_mean}]]
  } else {
    figure flat_${corner}_core_clk_${slice}_registers "none reached" "reached" 0
  }
}

proc own_figure {report name} {
  if {$report eq "" || ![file exists $report]} {
    return ""
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp "\"$name\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    return [format %.1f [expr {$value * 1e3}]]
  }
  return ""
}

foreach {part report} [list slices $::env(SLICE_REPORT) top $::env(TOP_REPORT)] {
  foreach side {max min} word {setup hold} {
    set flat [dict get $worst $part,$side]
    set own [own_figure $report ${word}_slack_func_${corner}_ns]
    set measured [expr {$flat eq "" ? "no path" : [format %.1f $flat]}]
    if {$own eq ""} {
      figure flat_${corner}_${word}_worst_in_${part}_ps "$measured, own not read" "own figure read" 0
    } else {
      reported flat_${corner}_${word}_worst_in_${part}_ps "$measured, own $own"
    }
  }
}

# failing endpoints by where their worst path starts
# an endpoint in a slice is often reached from the top's logic, and such a
# path is timed at the slice level only against the input budget, so the
# paths that stay within one slice are counted apart from those entering it
proc part_of {pin} {
  global slices
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $slices ? $first : "top"}]
}
foreach side {max min} word {setup hold} {
  set counts [dict create]
  set worst_of [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set from [part_of [get_property $end startpoint]]
    set to [part_of [get_property $end endpoint]]
    if {$from eq "top"} {
      set class [expr {$to eq "top" ? "top" : "into_slices"}]
    } elseif {$to eq $from} {
      set class within_slices
    } else {
      set class [expr {$to eq "top" ? "out_of_slices" : "between_slices"}]
    }
    dict incr counts $class
    set slack [$end slack]
    if {![dict exists $worst_of $class] || $slack < [dict get $worst_of $class]} {
      dict set worst_of $class $slack
    }
  }
  foreach class {within_slices into_slices out_of_slices between_slices top} {
    if {[dict exists $counts $class]} {
      reported flat_${corner}_${word}_failing_${class} "[dict get $counts $class], worst [ps [dict get $worst_of $class]]"
    } else {
      reported flat_${corner}_${word}_failing_${class} none
    }
  }
}

finish
