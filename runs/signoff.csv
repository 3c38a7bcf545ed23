name,figure,value
rlt_chan,bench_frame_cycles,512
rlt_chan,bench_llr_latency_cycles,8
rlt_chan,cell_area_um2,479105
rlt_chan,core_area_um2,1.26832e+06
rlt_chan,die_area_um2,1.29169e+06
rlt_chan,excepted_endpoints,0
rlt_chan,exceptions,4
rlt_chan,hold_slack_ns,0.097059
rlt_chan,period_ns,8.695
rlt_chan,power_mw,41.8281
rlt_chan,setup_slack_ns,-0.344892
rlt_chan,synth_cells,17348
rlt_chan,timed_endpoints,17329
rlt_chan,wire_length_um,1.73199e+06
