name,figure,value
hccc_decoder,bench_frame_cycles,24549
hccc_decoder,bench_passthrough_cycles,2
hccc_decoder,cell_area_um2,855517
hccc_decoder,core_area_um2,3.43576e+06
hccc_decoder,die_area_um2,3.51696e+06
hccc_decoder,excepted_endpoints,1900
hccc_decoder,exceptions,7
hccc_decoder,hold_slack_ns,0.050515
hccc_decoder,max_delays_ns,74
hccc_decoder,period_ns,8
hccc_decoder,power_mw,55.0189
hccc_decoder,setup_slack_ns,0.30545
hccc_decoder,synth_cells,36743
hccc_decoder,timed_endpoints,41312
hccc_decoder,wire_length_um,4.70329e+06
hccc_decoder_eco,bench_frame_cycles,24549
hccc_decoder_eco,bench_passthrough_cycles,2
hccc_decoder_eco,cell_area_um2,851353
hccc_decoder_eco,core_area_um2,3.43576e+06
hccc_decoder_eco,die_area_um2,3.51696e+06
hccc_decoder_eco,excepted_endpoints,1914
hccc_decoder_eco,exceptions,8
hccc_decoder_eco,hold_slack_ns,0.051117
hccc_decoder_eco,max_delays_ns,74
hccc_decoder_eco,period_ns,8
hccc_decoder_eco,power_mw,55.2631
hccc_decoder_eco,setup_slack_ns,0.071564
hccc_decoder_eco,synth_cells,36792
hccc_decoder_eco,timed_endpoints,33187
hccc_decoder_eco,wire_length_um,4.77896e+06
