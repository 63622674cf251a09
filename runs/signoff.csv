name,figure,value
tcm_decoder,bench_msteps_per_s,71.26
tcm_decoder,cell_area_um2,303974
tcm_decoder,core_area_um2,6.48472e+06
tcm_decoder,die_area_um2,6.63685e+06
tcm_decoder,excepted_endpoints,864
tcm_decoder,exceptions,11
tcm_decoder,hold_slack_ns,0.089803
tcm_decoder,max_delays_ns,16.82
tcm_decoder,period_ns,12.82
tcm_decoder,power_mw,102.172
tcm_decoder,setup_slack_ns,0.388951
tcm_decoder,synth_cells,23172
tcm_decoder,timed_endpoints,29641
tcm_decoder,wire_length_um,1.49659e+06
