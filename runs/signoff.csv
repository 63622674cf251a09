name,figure,value
tcm_decoder,bench_msteps_per_s,71.26
tcm_decoder,cell_area_um2,320399
tcm_decoder,core_area_um2,6.48472e+06
tcm_decoder,die_area_um2,6.63685e+06
tcm_decoder,excepted_endpoints,1770
tcm_decoder,exceptions,11
tcm_decoder,hold_slack_ns,0.074964
tcm_decoder,max_delays_ns,16.82
tcm_decoder,period_ns,12.82
tcm_decoder,power_mw,103.736
tcm_decoder,setup_slack_ns,1.26685
tcm_decoder,synth_cells,24930
tcm_decoder,timed_endpoints,29642
tcm_decoder,wire_length_um,1.53466e+06
