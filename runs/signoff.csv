name,figure,value
caisson,bench_accept_latency_cycles,8
caisson,bench_frame_cycles,790
caisson,cell_area_um2,850157
caisson,core_area_um2,2.80197e+06
caisson,die_area_um2,5.76e+06
caisson,excepted_endpoints,927
caisson,exceptions,25
caisson,hold_slack_ns,0.060688
caisson,max_delays_ns,8.511
caisson,multicycles,3
caisson,period_ns,8.511
caisson,power_mw,48.3718
caisson,setup_slack_ns,0.397263
caisson,synth_cells,34245
caisson,timed_endpoints,103298
caisson,wire_length_um,2.9791e+06
