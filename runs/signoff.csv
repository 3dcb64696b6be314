name,figure,value
hccc_decoder,bench_frame_cycles,24549
hccc_decoder,bench_passthrough_cycles,2
hccc_decoder,cell_area_um2,836373
hccc_decoder,core_area_um2,3.43265e+06
hccc_decoder,die_area_um2,3.5138e+06
hccc_decoder,hold_slack_ns,-0.04516
hccc_decoder,period_ns,8.333
hccc_decoder,power_mw,60.902
hccc_decoder,setup_slack_ns,-1.66527
hccc_decoder,synth_cells,36478
hccc_decoder,wire_length_um,4.85402e+06
