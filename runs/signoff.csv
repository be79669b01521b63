name,figure,value
cpe_pair,bench_chain_rate_c0_p0,180
cpe_pair,bench_chain_rate_c0_p0_bound,180
cpe_pair,bench_chain_rate_c0_p1,72
cpe_pair,bench_chain_rate_c0_p1_bound,72
cpe_pair,bench_chain_rate_c0_p2,262
cpe_pair,bench_chain_rate_c0_p2_bound,262
cpe_pair,bench_chain_rate_c1_p0,180
cpe_pair,bench_chain_rate_c1_p0_bound,180
cpe_pair,bench_chain_rate_c1_p1,72
cpe_pair,bench_chain_rate_c1_p1_bound,72
cpe_pair,bench_chain_rate_c1_p2,262
cpe_pair,bench_chain_rate_c1_p2_bound,262
cpe_pair,bench_pair_rate_c0_p0,180
cpe_pair,bench_pair_rate_c0_p0_bound,180
cpe_pair,bench_pair_rate_c0_p1,324
cpe_pair,bench_pair_rate_c0_p1_bound,324
cpe_pair,bench_pair_rate_c1_p0,180
cpe_pair,bench_pair_rate_c1_p0_bound,180
cpe_pair,bench_pair_rate_c1_p1,324
cpe_pair,bench_pair_rate_c1_p1_bound,324
cpe_pair,bench_row_cycles_c0,288
cpe_pair,bench_row_cycles_c1,288
cpe_pair,cell_area_um2,7186.84
cpe_pair,core_area_um2,1.07161e+07
cpe_pair,die_area_um2,1.12015e+07
cpe_pair,excepted_endpoints,8
cpe_pair,exceptions,8
cpe_pair,hold_slack_ns,0.134235
cpe_pair,max_delays_ns,23
cpe_pair,period_ns,6.45
cpe_pair,power_mw,314.493
cpe_pair,setup_slack_ns,0.493219
cpe_pair,synth_cells,0
cpe_pair,timed_endpoints,1042
cpe_pair,wire_length_um,48643.1
cpe_pair_l4,bench_chain_rate_c0_p0,360
cpe_pair_l4,bench_chain_rate_c0_p0_bound,360
cpe_pair_l4,bench_chain_rate_c0_p1,108
cpe_pair_l4,bench_chain_rate_c0_p1_bound,108
cpe_pair_l4,bench_chain_rate_c0_p2,316
cpe_pair_l4,bench_chain_rate_c0_p2_bound,316
cpe_pair_l4,bench_chain_rate_c1_p0,360
cpe_pair_l4,bench_chain_rate_c1_p0_bound,360
cpe_pair_l4,bench_chain_rate_c1_p1,108
cpe_pair_l4,bench_chain_rate_c1_p1_bound,108
cpe_pair_l4,bench_chain_rate_c1_p2,316
cpe_pair_l4,bench_chain_rate_c1_p2_bound,316
cpe_pair_l4,bench_pair_rate_c0_p0,216
cpe_pair_l4,bench_pair_rate_c0_p0_bound,216
cpe_pair_l4,bench_pair_rate_c0_p1,648
cpe_pair_l4,bench_pair_rate_c0_p1_bound,648
cpe_pair_l4,bench_pair_rate_c1_p0,216
cpe_pair_l4,bench_pair_rate_c1_p0_bound,216
cpe_pair_l4,bench_pair_rate_c1_p1,648
cpe_pair_l4,bench_pair_rate_c1_p1_bound,648
cpe_pair_l4,bench_row_cycles_c0,288
cpe_pair_l4,bench_row_cycles_c1,288
cpe_pair_l4,cell_area_um2,7186.84
cpe_pair_l4,core_area_um2,8.06668e+06
cpe_pair_l4,die_area_um2,8.49641e+06
cpe_pair_l4,excepted_endpoints,8
cpe_pair_l4,exceptions,8
cpe_pair_l4,hold_slack_ns,0.117057
cpe_pair_l4,max_delays_ns,23
cpe_pair_l4,period_ns,6.45
cpe_pair_l4,power_mw,198.801
cpe_pair_l4,setup_slack_ns,0.506389
cpe_pair_l4,synth_cells,0
cpe_pair_l4,timed_endpoints,1042
cpe_pair_l4,wire_length_um,47826.7
cpe_stripe,bench_cin1_row_cycles,16
cpe_stripe,bench_fused3_rate_p0,140
cpe_stripe,bench_fused3_rate_p0_bound,140
cpe_stripe,bench_fused3_rate_p1,262
cpe_stripe,bench_fused3_rate_p1_bound,262
cpe_stripe,bench_fused3_rate_p2,500
cpe_stripe,bench_fused3_rate_p2_bound,500
cpe_stripe,bench_fused3_rate_p3,784
cpe_stripe,bench_fused3_rate_p3_bound,784
cpe_stripe,bench_fused_rate_p0,32
cpe_stripe,bench_fused_rate_p0_bound,32
cpe_stripe,bench_fused_rate_p1,36
cpe_stripe,bench_fused_rate_p10,194
cpe_stripe,bench_fused_rate_p10_bound,194
cpe_stripe,bench_fused_rate_p1_bound,36
cpe_stripe,bench_fused_rate_p2,90
cpe_stripe,bench_fused_rate_p2_bound,90
cpe_stripe,bench_fused_rate_p3,54
cpe_stripe,bench_fused_rate_p3_bound,54
cpe_stripe,bench_fused_rate_p4,90
cpe_stripe,bench_fused_rate_p4_bound,90
cpe_stripe,bench_fused_rate_p5,54
cpe_stripe,bench_fused_rate_p5_bound,54
cpe_stripe,bench_fused_rate_p6,108
cpe_stripe,bench_fused_rate_p6_bound,108
cpe_stripe,bench_fused_rate_p7,54
cpe_stripe,bench_fused_rate_p7_bound,54
cpe_stripe,bench_fused_rate_p8,68
cpe_stripe,bench_fused_rate_p8_bound,68
cpe_stripe,bench_fused_rate_p9,118
cpe_stripe,bench_fused_rate_p9_bound,118
cpe_stripe,bench_row_cycles,288
cpe_stripe,cell_area_um2,2.69772e+06
cpe_stripe,core_area_um2,4.9482e+06
cpe_stripe,die_area_um2,5.04857e+06
cpe_stripe,die_aspect,2
cpe_stripe,excepted_endpoints,46252
cpe_stripe,exceptions,8
cpe_stripe,hold_slack_ns,0.063857
cpe_stripe,max_delays_ns,23
cpe_stripe,period_ns,6.45
cpe_stripe,power_mw,157.175
cpe_stripe,setup_slack_ns,0.270187
cpe_stripe,synth_cells,118486
cpe_stripe,timed_endpoints,140955
cpe_stripe,wire_length_um,8.50928e+06
cpe_stripe_eco,bench_cin1_row_cycles,16
cpe_stripe_eco,bench_row_cycles,288
cpe_stripe_eco,cell_area_um2,2.70273e+06
cpe_stripe_eco,core_area_um2,4.9482e+06
cpe_stripe_eco,die_area_um2,5.04857e+06
cpe_stripe_eco,die_aspect,2
cpe_stripe_eco,excepted_endpoints,45938
cpe_stripe_eco,exceptions,8
cpe_stripe_eco,hold_slack_ns,0.061694
cpe_stripe_eco,max_delays_ns,23
cpe_stripe_eco,period_ns,6.45
cpe_stripe_eco,power_mw,156.247
cpe_stripe_eco,setup_slack_ns,0.333663
cpe_stripe_eco,synth_cells,118289
cpe_stripe_eco,timed_endpoints,139993
cpe_stripe_eco,wire_length_um,8.61037e+06
cpe_stripe_l4,bench_cin1_row_cycles,16
cpe_stripe_l4,bench_fused3_rate_p0,140
cpe_stripe_l4,bench_fused3_rate_p0_bound,140
cpe_stripe_l4,bench_fused3_rate_p1,262
cpe_stripe_l4,bench_fused3_rate_p1_bound,262
cpe_stripe_l4,bench_fused3_rate_p2,658
cpe_stripe_l4,bench_fused3_rate_p2_bound,658
cpe_stripe_l4,bench_fused3_rate_p3,1100
cpe_stripe_l4,bench_fused3_rate_p3_bound,1100
cpe_stripe_l4,bench_fused_rate_p0,32
cpe_stripe_l4,bench_fused_rate_p0_bound,32
cpe_stripe_l4,bench_fused_rate_p1,36
cpe_stripe_l4,bench_fused_rate_p10,316
cpe_stripe_l4,bench_fused_rate_p10_bound,316
cpe_stripe_l4,bench_fused_rate_p1_bound,36
cpe_stripe_l4,bench_fused_rate_p2,108
cpe_stripe_l4,bench_fused_rate_p2_bound,108
cpe_stripe_l4,bench_fused_rate_p3,54
cpe_stripe_l4,bench_fused_rate_p3_bound,54
cpe_stripe_l4,bench_fused_rate_p4,90
cpe_stripe_l4,bench_fused_rate_p4_bound,90
cpe_stripe_l4,bench_fused_rate_p5,54
cpe_stripe_l4,bench_fused_rate_p5_bound,54
cpe_stripe_l4,bench_fused_rate_p6,108
cpe_stripe_l4,bench_fused_rate_p6_bound,108
cpe_stripe_l4,bench_fused_rate_p7,54
cpe_stripe_l4,bench_fused_rate_p7_bound,54
cpe_stripe_l4,bench_fused_rate_p8,68
cpe_stripe_l4,bench_fused_rate_p8_bound,68
cpe_stripe_l4,bench_fused_rate_p9,172
cpe_stripe_l4,bench_fused_rate_p9_bound,172
cpe_stripe_l4,bench_row_cycles,288
cpe_stripe_l4,cell_area_um2,1.81812e+06
cpe_stripe_l4,core_area_um2,3.68396e+06
cpe_stripe_l4,die_area_um2,3.76916e+06
cpe_stripe_l4,die_aspect,2
cpe_stripe_l4,excepted_endpoints,32646
cpe_stripe_l4,exceptions,8
cpe_stripe_l4,hold_slack_ns,0.063081
cpe_stripe_l4,max_delays_ns,23
cpe_stripe_l4,period_ns,6.45
cpe_stripe_l4,power_mw,99.3482
cpe_stripe_l4,setup_slack_ns,0.304134
cpe_stripe_l4,synth_cells,71752
cpe_stripe_l4,timed_endpoints,97009
cpe_stripe_l4,wire_length_um,5.93876e+06
