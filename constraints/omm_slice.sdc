set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# func holds the chains idle, so every clock gate and reset works as in use
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# shift takes every flop's scan input with the gates open and the resets held off
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakerams have only a typical view, so they get twice the kit cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# the slice's timing views are written with no driver on the clock, because
# write_timing_model would count it into every arc
if {![info exists ::env(VIEW_SDC)] || !$::env(VIEW_SDC)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# spine ports
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  set input_max 5000
  set input_min 0
  set output_max 5000
  set output_min 0
} else {
  set input_max 540
  set input_min 40
  set output_max 540
  set output_min 0
}
# the flow repairs hold for both modes in one session, so it takes the least
# of their input delays, which is the shift mode's
if {$mode eq "flow"} {
  set input_min 0
}
set_input_delay {*}$core_reference -min $input_min $data_inputs
# the flow leaves scan_en and test_mode free so that the shift paths get hold
# repair; they switch only between shift cycles of 10 ns, so the flow gives
# them the whole func cycle rather than the spine's share of it
if {$mode eq "flow"} {
  set spine_inputs {}
  foreach port $data_inputs {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend spine_inputs $port
    }
  }
  set_input_delay {*}$core_reference -max $input_max $spine_inputs
  set_input_delay {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
} else {
  set_input_delay {*}$core_reference -max $input_max $data_inputs
}
set_output_delay {*}$core_reference -max $output_max [all_outputs]
set_output_delay {*}$core_reference -min $output_min [all_outputs]
