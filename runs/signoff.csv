name,figure,value
rlt_chan,bench_frame_cycles,512
rlt_chan,bench_llr_latency_cycles,8
rlt_chan,cell_area_um2,492014
rlt_chan,core_area_um2,1.2957e+06
rlt_chan,die_area_um2,1.31917e+06
rlt_chan,excepted_endpoints,0
rlt_chan,exceptions,4
rlt_chan,hold_slack_ns,0.077212
rlt_chan,period_ns,8.695
rlt_chan,power_mw,42.5643
rlt_chan,setup_slack_ns,0.056382
rlt_chan,synth_cells,17540
rlt_chan,timed_endpoints,16057
rlt_chan,wire_length_um,1.80452e+06
