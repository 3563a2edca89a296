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

# fill clock
set fill_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name fill_clk -period $fill_period [get_ports fill_clk]
set_clock_uncertainty -setup 38 [get_clocks fill_clk]
set_clock_uncertainty -hold 8 [get_clocks fill_clk]

# crossings between the clocks
# the fifo's gray pointers and the reset and link levels pass through omm_sync,
# and the fifo words and the epoch are read only once a synchronised pointer or
# level says they are stable; a bound of one core period keeps the bits' skew
# below the synchronisers' sampling interval
set_max_delay 909 -ignore_clock_latency -from [get_clocks fill_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fill_clk]
# the synchronisers take any phase, so these paths have no hold relation
set_false_path -hold -from [get_clocks fill_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fill_clk]

# resets
# both resets are asserted asynchronously and reach only the first stage of their
# synchronisers; the bound keeps the wire within a core period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n fill_rst_n}]
# the synchronisers take the release at any phase
set_false_path -hold -from [get_ports {rst_n fill_rst_n}]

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
# the flow times both modes in one session. test_mode is static in each of
# them, held at 0 in func and at 1 in shift by the case analysis above, so no
# path from it is timed in either; in the flow it is left free, so that repair
# buffers its 650 loads, and no path from it is timed (top 36 held it at 0, and
# its clock gates' SE pins saw 48.65 ns of slew). scan_en stays free so that
# the shift paths get their hold repaired, and its setup at the core period,
# which no mode has, is left out
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# the slices' timing views put no transition limit on their pins, so without
# the kit's limit here repair leaves the spine's long wires unbuffered
set_max_transition 320 [current_design]

# port groups
set hit_inputs [get_ports {hit_valid hit_config hit_data[*]}]
set hit_outputs [get_ports hit_ready]
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set request_inputs [get_ports fill_req_ready]
set request_outputs [get_ports {fill_req_valid fill_req_addr[*] fill_req_tag[*]}]
set fill_inputs [get_ports {fill_data_valid fill_data_tag[*] fill_data_beat[*] fill_data_word[*]}]
set fill_outputs [get_ports fill_data_ready]
set test_inputs [get_ports {test_mode scan_en}]
set fill_scan_inputs [get_ports {scan_in[8]}]
set fill_scan_outputs [get_ports {scan_out[8]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 41} {incr chain} {
  if {$chain != 8} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fill_reference [at_mean_arrival fill_clk]

if {$mode eq "shift"} {
  # shift ports
  set core_inputs [concat $hit_inputs $result_inputs $request_inputs $test_inputs $core_scan_inputs]
  set core_outputs [concat $hit_outputs $result_outputs $request_outputs $core_scan_outputs]
  set fill_inputs [concat $fill_inputs $fill_scan_inputs]
  set fill_outputs [concat $fill_outputs $fill_scan_outputs]
  set_input_delay {*}$core_reference -max 5000 $core_inputs
  set_input_delay {*}$core_reference -min 0 $core_inputs
  set_output_delay {*}$core_reference -max 5000 $core_outputs
  set_output_delay {*}$core_reference -min 0 $core_outputs
  set_input_delay {*}$fill_reference -max 5000 $fill_inputs
  set_input_delay {*}$fill_reference -min 0 $fill_inputs
  set_output_delay {*}$fill_reference -max 5000 $fill_outputs
  set_output_delay {*}$fill_reference -min 0 $fill_outputs
} else {
  # traversal unit, hit port
  set_input_delay {*}$core_reference -max 360 $hit_inputs
  set_input_delay {*}$core_reference -min 0 $hit_inputs
  set_output_delay {*}$core_reference -max 360 $hit_outputs
  set_output_delay {*}$core_reference -min 0 $hit_outputs

  # traversal unit, result port
  set_input_delay {*}$core_reference -max 410 $result_inputs
  set_input_delay {*}$core_reference -min 0 $result_inputs
  set_output_delay {*}$core_reference -max 410 $result_outputs
  set_output_delay {*}$core_reference -min 0 $result_outputs

  # l1, fill requests
  set_input_delay {*}$core_reference -max 455 $request_inputs
  set_input_delay {*}$core_reference -min 0 $request_inputs
  set_output_delay {*}$core_reference -max 455 $request_outputs
  set_output_delay {*}$core_reference -min 0 $request_outputs

  # l1, fill answers
  set_input_delay {*}$fill_reference -max 625 $fill_inputs
  set_input_delay {*}$fill_reference -min 0 $fill_inputs
  set_output_delay {*}$fill_reference -max 625 $fill_outputs
  set_output_delay {*}$fill_reference -min 0 $fill_outputs

  # test pins
  set_input_delay {*}$core_reference -max 455 [concat $test_inputs $core_scan_inputs]
  set_input_delay {*}$core_reference -min 0 [concat $test_inputs $core_scan_inputs]
  set_output_delay {*}$core_reference -max 455 $core_scan_outputs
  set_output_delay {*}$core_reference -min 0 $core_scan_outputs
  set_input_delay {*}$fill_reference -max 455 $fill_scan_inputs
  set_input_delay {*}$fill_reference -min 0 $fill_scan_inputs
  set_output_delay {*}$fill_reference -max 455 $fill_scan_outputs
  set_output_delay {*}$fill_reference -min 0 $fill_scan_outputs

  # scan_en is held low in func, so no scan input reaches a flop and the scan
  # outputs are not read; the slices' views carry their scan arcs without that
  # condition, and make check-scan-paths proves that every scan input ends on a
  # scan flop's SI pin whose SE comes from scan_en; shift mode times these paths,
  # and the flow, which leaves scan_en free, still repairs their hold
  set scan_inputs [concat $core_scan_inputs $fill_scan_inputs]
  set scan_outputs [concat $core_scan_outputs $fill_scan_outputs]
  if {$mode eq "func"} {
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
  } else {
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to $scan_outputs
  }
}
