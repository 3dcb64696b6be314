name,figure,value
hccc_decoder,bench_frame_cycles,24549
hccc_decoder,bench_passthrough_cycles,2
hccc_decoder,cell_area_um2,874898
hccc_decoder,core_area_um2,3.43576e+06
hccc_decoder,die_area_um2,3.51696e+06
hccc_decoder,excepted_endpoints,1886
hccc_decoder,exceptions,8
hccc_decoder,hold_slack_ns,0.05018
hccc_decoder,max_delays_ns,74
hccc_decoder,period_ns,8
hccc_decoder,power_mw,64.3822
hccc_decoder,setup_slack_ns,0.093034
hccc_decoder,synth_cells,36685
hccc_decoder,timed_endpoints,32984
hccc_decoder,wire_length_um,4.64976e+06
