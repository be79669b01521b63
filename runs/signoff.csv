name,figure,value
cpe_pair,bench_row_cycles_c0,288
cpe_pair,bench_row_cycles_c1,288
cpe_pair,cell_area_um2,7192.28
cpe_pair,core_area_um2,1.07161e+07
cpe_pair,die_area_um2,1.12015e+07
cpe_pair,excepted_endpoints,8
cpe_pair,exceptions,8
cpe_pair,hold_slack_ns,0.145741
cpe_pair,max_delays_ns,23
cpe_pair,period_ns,6.45
cpe_pair,power_mw,303.678
cpe_pair,setup_slack_ns,0.359463
cpe_pair,synth_cells,0
cpe_pair,timed_endpoints,1042
cpe_pair,wire_length_um,48647.9
cpe_stripe,bench_cin1_row_cycles,16
cpe_stripe,bench_row_cycles,288
cpe_stripe,cell_area_um2,2.65434e+06
cpe_stripe,core_area_um2,4.9482e+06
cpe_stripe,die_area_um2,5.04857e+06
cpe_stripe,die_aspect,2
cpe_stripe,excepted_endpoints,45926
cpe_stripe,exceptions,8
cpe_stripe,hold_slack_ns,0.046118
cpe_stripe,max_delays_ns,23
cpe_stripe,period_ns,6.45
cpe_stripe,power_mw,151.783
cpe_stripe,setup_slack_ns,0.290538
cpe_stripe,synth_cells,118186
cpe_stripe,timed_endpoints,139365
cpe_stripe,wire_length_um,8.36501e+06
