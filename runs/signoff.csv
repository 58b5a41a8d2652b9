name,figure,value
caisson,bench_accept_latency_cycles,8
caisson,bench_frame_cycles,790
caisson,cell_area_um2,825107
caisson,core_area_um2,2.80197e+06
caisson,die_area_um2,5.76e+06
caisson,excepted_endpoints,921
caisson,exceptions,25
caisson,hold_slack_ns,0.0544
caisson,max_delays_ns,8.511
caisson,multicycles,3
caisson,period_ns,8.511
caisson,power_mw,21.0368
caisson,setup_slack_ns,0.463812
caisson,synth_cells,24852
caisson,timed_endpoints,104475
caisson,wire_length_um,2.64169e+06
