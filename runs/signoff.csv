name,figure,value
rlt_chan,bench_frame_cycles,512
rlt_chan,bench_llr_latency_cycles,8
rlt_chan,cell_area_um2,548740
rlt_chan,core_area_um2,1.2957e+06
rlt_chan,die_area_um2,1.31917e+06
rlt_chan,excepted_endpoints,0
rlt_chan,exceptions,4
rlt_chan,hold_slack_ns,0.074351
rlt_chan,period_ns,8.695
rlt_chan,power_mw,15.9079
rlt_chan,setup_slack_ns,0.118145
rlt_chan,synth_cells,21224
rlt_chan,timed_endpoints,16865
rlt_chan,wire_length_um,2.2405e+06
rlt_chan_eco,bench_frame_cycles,512
rlt_chan_eco,bench_llr_latency_cycles,8
rlt_chan_eco,cell_area_um2,549377
rlt_chan_eco,core_area_um2,1.2957e+06
rlt_chan_eco,die_area_um2,1.31917e+06
rlt_chan_eco,eco_cell_share,0.00136409
rlt_chan_eco,excepted_endpoints,0
rlt_chan_eco,exceptions,4
rlt_chan_eco,hold_slack_ns,0.050146
rlt_chan_eco,period_ns,8.695
rlt_chan_eco,power_mw,16.3634
rlt_chan_eco,setup_slack_ns,0.05544
rlt_chan_eco,synth_cells,21224
rlt_chan_eco,timed_endpoints,16865
rlt_chan_eco,wire_length_um,2.24137e+06
rlt_top,bench_frame_cycles,512
rlt_top,bench_llr_latency_cycles,8
rlt_top,cell_area_um2,437648
rlt_top,core_area_um2,8.45302e+06
rlt_top,die_area_um2,8.50263e+06
rlt_top,die_aspect,1.29835
rlt_top,excepted_endpoints,2054
rlt_top,exceptions,16
rlt_top,hold_slack_ns,0.060358
rlt_top,max_delays_ns,8.695
rlt_top,period_ns,8.695
rlt_top,power_mw,79.5459
rlt_top,setup_slack_ns,0.281101
rlt_top,synth_cells,14626
rlt_top,timed_endpoints,13024
rlt_top,wire_length_um,3.38803e+06
rlt_top_eco,bench_frame_cycles,512
rlt_top_eco,bench_llr_latency_cycles,8
rlt_top_eco,cell_area_um2,437893
rlt_top_eco,core_area_um2,8.45302e+06
rlt_top_eco,die_area_um2,8.50263e+06
rlt_top_eco,die_aspect,1.29835
rlt_top_eco,eco_cell_share,0.00142285
rlt_top_eco,excepted_endpoints,2054
rlt_top_eco,exceptions,16
rlt_top_eco,hold_slack_ns,0.051402
rlt_top_eco,max_delays_ns,8.695
rlt_top_eco,period_ns,8.695
rlt_top_eco,power_mw,82.0802
rlt_top_eco,setup_slack_ns,0.137135
rlt_top_eco,synth_cells,14626
rlt_top_eco,timed_endpoints,13024
rlt_top_eco,wire_length_um,3.38798e+06
