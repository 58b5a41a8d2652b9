name,figure,value
caisson,bench_accept_latency_cycles,8
caisson,bench_frame_cycles,790
caisson,cell_area_um2,854448
caisson,core_area_um2,2.69072e+06
caisson,die_area_um2,5.5696e+06
caisson,excepted_endpoints,927
caisson,exceptions,29
caisson,hold_slack_ns,0.070643
caisson,max_delays_ns,58.511
caisson,multicycles,3
caisson,period_ns,8.511
caisson,power_mw,21.3667
caisson,setup_slack_ns,0.809435
caisson,synth_cells,26145
caisson,timed_endpoints,104457
caisson,wire_length_um,2.76175e+06
caisson_125,bench_accept_latency_cycles,7
caisson_125,bench_frame_cycles,840
caisson_125,cell_area_um2,854448
caisson_125,core_area_um2,2.69072e+06
caisson_125,die_area_um2,5.5696e+06
caisson_125,excepted_endpoints,927
caisson_125,exceptions,29
caisson_125,hold_slack_ns,0.070643
caisson_125,max_delays_ns,58
caisson_125,multicycles,3
caisson_125,period_ns,8
caisson_125,power_mw,22.3321
caisson_125,setup_slack_ns,0.298435
caisson_125,synth_cells,26145
caisson_125,timed_endpoints,104457
caisson_125,wire_length_um,2.76175e+06
caisson_125_eco,bench_accept_latency_cycles,7
caisson_125_eco,bench_frame_cycles,840
caisson_125_eco,cell_area_um2,833370
caisson_125_eco,core_area_um2,2.80197e+06
caisson_125_eco,die_area_um2,5.76e+06
caisson_125_eco,excepted_endpoints,939
caisson_125_eco,exceptions,29
caisson_125_eco,hold_slack_ns,0.059679
caisson_125_eco,max_delays_ns,58
caisson_125_eco,multicycles,3
caisson_125_eco,period_ns,8
caisson_125_eco,power_mw,22.2249
caisson_125_eco,setup_slack_ns,0.260775
caisson_125_eco,synth_cells,25197
caisson_125_eco,timed_endpoints,105377
caisson_125_eco,wire_length_um,2.71697e+06
caisson_eco,bench_accept_latency_cycles,8
caisson_eco,bench_frame_cycles,790
caisson_eco,cell_area_um2,833370
caisson_eco,core_area_um2,2.80197e+06
caisson_eco,die_area_um2,5.76e+06
caisson_eco,excepted_endpoints,939
caisson_eco,exceptions,29
caisson_eco,hold_slack_ns,0.059679
caisson_eco,max_delays_ns,58.511
caisson_eco,multicycles,3
caisson_eco,period_ns,8.511
caisson_eco,power_mw,21.3422
caisson_eco,setup_slack_ns,0.771775
caisson_eco,synth_cells,25197
caisson_eco,timed_endpoints,105377
caisson_eco,wire_length_um,2.71697e+06
