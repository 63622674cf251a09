name,figure,value
tcm_decoder,bench_msteps_per_s,71.26
tcm_decoder,cell_area_um2,302170
tcm_decoder,core_area_um2,6.48472e+06
tcm_decoder,die_area_um2,6.63685e+06
tcm_decoder,excepted_endpoints,866
tcm_decoder,exceptions,11
tcm_decoder,hold_slack_ns,0.031138
tcm_decoder,max_delays_ns,16.82
tcm_decoder,period_ns,12.82
tcm_decoder,power_mw,102.024
tcm_decoder,setup_slack_ns,0.110624
tcm_decoder,synth_cells,23359
tcm_decoder,timed_endpoints,29669
tcm_decoder,wire_length_um,1.50571e+06
tcm_decoder-eco,bench_msteps_per_s,71.26
tcm_decoder-eco,cell_area_um2,302170
tcm_decoder-eco,core_area_um2,6.48472e+06
tcm_decoder-eco,die_area_um2,6.63685e+06
tcm_decoder-eco,excepted_endpoints,871
tcm_decoder-eco,exceptions,12
tcm_decoder-eco,hold_slack_ns,0.031104
tcm_decoder-eco,max_delays_ns,61.82
tcm_decoder-eco,period_ns,12.82
tcm_decoder-eco,power_mw,102.025
tcm_decoder-eco,setup_slack_ns,0.110623
tcm_decoder-eco,synth_cells,24801
tcm_decoder-eco,timed_endpoints,29675
tcm_decoder-eco,wire_length_um,1.50659e+06
tcm_decoder_compact,bench_msteps_per_s,71.26
tcm_decoder_compact,cell_area_um2,306293
tcm_decoder_compact,core_area_um2,5.7047e+06
tcm_decoder_compact,die_area_um2,5.84745e+06
tcm_decoder_compact,excepted_endpoints,871
tcm_decoder_compact,exceptions,12
tcm_decoder_compact,hold_slack_ns,0.032345
tcm_decoder_compact,max_delays_ns,61.82
tcm_decoder_compact,period_ns,12.82
tcm_decoder_compact,power_mw,102.494
tcm_decoder_compact,setup_slack_ns,0.213643
tcm_decoder_compact,synth_cells,24801
tcm_decoder_compact,timed_endpoints,29675
tcm_decoder_compact,wire_length_um,1.45787e+06
