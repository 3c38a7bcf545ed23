name,figure,value
rlt_chan,bench_frame_cycles,512
rlt_chan,bench_llr_latency_cycles,8
rlt_chan,cell_area_um2,548733
rlt_chan,core_area_um2,1.2957e+06
rlt_chan,die_area_um2,1.31917e+06
rlt_chan,excepted_endpoints,0
rlt_chan,exceptions,4
rlt_chan,hold_slack_ns,0.048807
rlt_chan,period_ns,8.695
rlt_chan,power_mw,15.9074
rlt_chan,setup_slack_ns,0.118037
rlt_chan,synth_cells,21224
rlt_chan,timed_endpoints,16865
rlt_chan,wire_length_um,2.24044e+06
rlt_chan_eco,bench_frame_cycles,512
rlt_chan_eco,bench_llr_latency_cycles,8
rlt_chan_eco,cell_area_um2,549301
rlt_chan_eco,core_area_um2,1.2957e+06
rlt_chan_eco,die_area_um2,1.31917e+06
rlt_chan_eco,eco_cell_share,0.00127307
rlt_chan_eco,excepted_endpoints,0
rlt_chan_eco,exceptions,4
rlt_chan_eco,hold_slack_ns,0.051035
rlt_chan_eco,period_ns,8.695
rlt_chan_eco,power_mw,16.3618
rlt_chan_eco,setup_slack_ns,-0.005905
rlt_chan_eco,synth_cells,21224
rlt_chan_eco,timed_endpoints,16865
rlt_chan_eco,wire_length_um,2.24119e+06
rlt_top,bench_frame_cycles,512
rlt_top,bench_llr_latency_cycles,8
rlt_top,cell_area_um2,436360
rlt_top,core_area_um2,8.45302e+06
rlt_top,die_area_um2,8.50263e+06
rlt_top,die_aspect,1.29835
rlt_top,excepted_endpoints,2018
rlt_top,exceptions,16
rlt_top,hold_slack_ns,0.09216
rlt_top,max_delays_ns,8.695
rlt_top,period_ns,8.695
rlt_top,power_mw,79.6449
rlt_top,setup_slack_ns,0.166358
rlt_top,synth_cells,14472
rlt_top,timed_endpoints,12958
rlt_top,wire_length_um,3.75955e+06
rlt_top_eco,bench_frame_cycles,512
rlt_top_eco,bench_llr_latency_cycles,8
rlt_top_eco,cell_area_um2,437477
rlt_top_eco,core_area_um2,8.45302e+06
rlt_top_eco,die_area_um2,8.50263e+06
rlt_top_eco,die_aspect,1.29835
rlt_top_eco,eco_cell_share,0.00670964
rlt_top_eco,excepted_endpoints,2018
rlt_top_eco,exceptions,16
rlt_top_eco,hold_slack_ns,0.063561
rlt_top_eco,max_delays_ns,8.695
rlt_top_eco,period_ns,8.695
rlt_top_eco,power_mw,82.1868
rlt_top_eco,setup_slack_ns,0.050924
rlt_top_eco,synth_cells,14472
rlt_top_eco,timed_endpoints,12958
rlt_top_eco,wire_length_um,3.76032e+06
