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
caisson_bond_pads,bench_accept_latency_cycles,8
caisson_bond_pads,bench_frame_cycles,790
caisson_bond_pads,cell_area_um2,850642
caisson_bond_pads,core_area_um2,2.80197e+06
caisson_bond_pads,die_area_um2,5.76e+06
caisson_bond_pads,excepted_endpoints,927
caisson_bond_pads,exceptions,25
caisson_bond_pads,hold_slack_ns,0.0707
caisson_bond_pads,max_delays_ns,8.511
caisson_bond_pads,multicycles,3
caisson_bond_pads,period_ns,8.511
caisson_bond_pads,power_mw,48.9417
caisson_bond_pads,setup_slack_ns,0.364857
caisson_bond_pads,synth_cells,34245
caisson_bond_pads,timed_endpoints,103298
caisson_bond_pads,wire_length_um,2.97447e+06
