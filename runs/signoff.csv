name,figure,value
omm_eval,bench_batch_cycles,4
omm_eval,bench_cold_batch_cycles,4
omm_eval,bench_column_batch_cycles,4
omm_eval,bench_latency_cycles,20
omm_eval,bench_quad_batch_cycles,6.64
omm_eval,bench_same_block_batch_cycles,4
omm_eval,cell_area_um2,13547.1
omm_eval,core_area_um2,163374
omm_eval,die_area_um2,165174
omm_eval,excepted_endpoints,714
omm_eval,exceptions,12
omm_eval,hold_slack_ns,-0.026125
omm_eval,max_delays_ns,0.909
omm_eval,period_ns,0.909
omm_eval,power_mw,324.754
omm_eval,setup_slack_ns,-0.083032
omm_eval,synth_cells,71955
omm_eval,timed_endpoints,70359
omm_eval,wire_length_um,1.40631e+06
omm_slice,bench_batch_cycles,4
omm_slice,bench_cold_batch_cycles,4
omm_slice,bench_column_batch_cycles,4
omm_slice,bench_latency_cycles,20
omm_slice,bench_quad_batch_cycles,6.64
omm_slice,bench_same_block_batch_cycles,4
omm_slice,cell_area_um2,3144.95
omm_slice,core_area_um2,12729.4
omm_slice,die_area_um2,13221.5
omm_slice,excepted_endpoints,0
omm_slice,exceptions,4
omm_slice,hold_slack_ns,0.005723
omm_slice,period_ns,0.909
omm_slice,power_mw,36.8993
omm_slice,setup_slack_ns,0.008781
omm_slice,synth_cells,18629
omm_slice,timed_endpoints,18130
omm_slice,wire_length_um,278805
