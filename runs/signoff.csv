name,figure,value
rlt_chan,bench_frame_cycles,512
rlt_chan,bench_llr_latency_cycles,8
rlt_chan,cell_area_um2,506103
rlt_chan,core_area_um2,1.2957e+06
rlt_chan,die_area_um2,1.31917e+06
rlt_chan,excepted_endpoints,0
rlt_chan,exceptions,4
rlt_chan,hold_slack_ns,0.084916
rlt_chan,period_ns,8.695
rlt_chan,power_mw,15.5392
rlt_chan,setup_slack_ns,0.208868
rlt_chan,synth_cells,18547
rlt_chan,timed_endpoints,16091
rlt_chan,wire_length_um,2.04498e+06
rlt_chan_eco,bench_frame_cycles,512
rlt_chan_eco,bench_llr_latency_cycles,8
rlt_chan_eco,cell_area_um2,506629
rlt_chan_eco,core_area_um2,1.2957e+06
rlt_chan_eco,die_area_um2,1.31917e+06
rlt_chan_eco,eco_cell_share,0.00162944
rlt_chan_eco,excepted_endpoints,0
rlt_chan_eco,exceptions,4
rlt_chan_eco,hold_slack_ns,0.053968
rlt_chan_eco,period_ns,8.695
rlt_chan_eco,power_mw,16.0084
rlt_chan_eco,setup_slack_ns,0.099019
rlt_chan_eco,synth_cells,18547
rlt_chan_eco,timed_endpoints,16091
rlt_chan_eco,wire_length_um,2.04561e+06
rlt_top,bench_frame_cycles,512
rlt_top,bench_llr_latency_cycles,8
rlt_top,cell_area_um2,449278
rlt_top,core_area_um2,8.45302e+06
rlt_top,die_area_um2,8.50263e+06
rlt_top,die_aspect,1.29835
rlt_top,excepted_endpoints,2020
rlt_top,exceptions,16
rlt_top,hold_slack_ns,0.027425
rlt_top,max_delays_ns,8.695
rlt_top,period_ns,8.695
rlt_top,power_mw,74.0483
rlt_top,setup_slack_ns,0.123615
rlt_top,synth_cells,14182
rlt_top,timed_endpoints,12953
rlt_top,wire_length_um,3.55329e+06
rlt_top_eco,bench_frame_cycles,512
rlt_top_eco,bench_llr_latency_cycles,8
rlt_top_eco,cell_area_um2,449723
rlt_top_eco,core_area_um2,8.45302e+06
rlt_top_eco,die_area_um2,8.50263e+06
rlt_top_eco,die_aspect,1.29835
rlt_top_eco,eco_cell_share,0.00254657
rlt_top_eco,excepted_endpoints,2020
rlt_top_eco,exceptions,16
rlt_top_eco,hold_slack_ns,0.009963
rlt_top_eco,max_delays_ns,8.695
rlt_top_eco,period_ns,8.695
rlt_top_eco,power_mw,76.3985
rlt_top_eco,setup_slack_ns,0.049044
rlt_top_eco,synth_cells,14182
rlt_top_eco,timed_endpoints,12953
rlt_top_eco,wire_length_um,3.55293e+06
