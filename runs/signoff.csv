name,figure,value
dte_encoder,bench_cycles,8341
dte_encoder,bench_load_rate_pct,100
dte_encoder,bench_mean_packet_bytes,8.5
dte_encoder,bench_miss_rate,0.321
dte_encoder,bench_store_rate,0.702
dte_encoder,cell_area_um2,4374.29
dte_encoder,core_area_um2,11544.5
dte_encoder,die_area_um2,11544.5
dte_encoder,excepted_endpoints,0
dte_encoder,exceptions,1
dte_encoder,hold_slack_ns,0.007904
dte_encoder,period_ns,1.111
dte_encoder,power_mw,13.5354
dte_encoder,setup_slack_ns,0.055548
dte_encoder,synth_cells,21142
dte_encoder,timed_endpoints,43141
dte_encoder,wire_length_um,189180
dte_encoder_1g,bench_cycles,8343
dte_encoder_1g,bench_load_rate_pct,100
dte_encoder_1g,bench_load_rate_pct_n0,100
dte_encoder_1g,bench_load_rate_pct_n1,8
dte_encoder_1g,bench_load_rate_pct_n12,95.5
dte_encoder_1g,bench_load_rate_pct_n16,100
dte_encoder_1g,bench_load_rate_pct_n2,15.9
dte_encoder_1g,bench_load_rate_pct_n255,100
dte_encoder_1g,bench_load_rate_pct_n32,100
dte_encoder_1g,bench_load_rate_pct_n4,31.8
dte_encoder_1g,bench_load_rate_pct_n8,63.6
dte_encoder_1g,bench_mean_packet_bytes,9.1
dte_encoder_1g,bench_miss_rate,0.321
dte_encoder_1g,bench_store_rate,0.702
dte_encoder_1g,cell_area_um2,4471.45
dte_encoder_1g,core_area_um2,11544.5
dte_encoder_1g,die_area_um2,11544.5
dte_encoder_1g,excepted_endpoints,0
dte_encoder_1g,exceptions,1
dte_encoder_1g,hold_slack_ns,0.009115
dte_encoder_1g,period_ns,1
dte_encoder_1g,power_mw,15.0925
dte_encoder_1g,setup_slack_ns,0.044613
dte_encoder_1g,synth_cells,21235
dte_encoder_1g,timed_endpoints,43411
dte_encoder_1g,wire_length_um,191806
dte_encoder_1g_lp,bench_cycles,8343
dte_encoder_1g_lp,bench_load_rate_pct,100
dte_encoder_1g_lp,bench_load_rate_pct_n0,100
dte_encoder_1g_lp,bench_load_rate_pct_n1,8
dte_encoder_1g_lp,bench_load_rate_pct_n12,95.5
dte_encoder_1g_lp,bench_load_rate_pct_n16,100
dte_encoder_1g_lp,bench_load_rate_pct_n2,15.9
dte_encoder_1g_lp,bench_load_rate_pct_n255,100
dte_encoder_1g_lp,bench_load_rate_pct_n32,100
dte_encoder_1g_lp,bench_load_rate_pct_n4,31.8
dte_encoder_1g_lp,bench_load_rate_pct_n8,63.6
dte_encoder_1g_lp,bench_mean_packet_bytes,9.1
dte_encoder_1g_lp,bench_miss_rate,0.321
dte_encoder_1g_lp,bench_store_rate,0.702
dte_encoder_1g_lp,cell_area_um2,4459.37
dte_encoder_1g_lp,cell_power_mw,2.25562
dte_encoder_1g_lp,core_area_um2,11544.5
dte_encoder_1g_lp,die_area_um2,11544.5
dte_encoder_1g_lp,excepted_endpoints,0
dte_encoder_1g_lp,exceptions,1
dte_encoder_1g_lp,hold_slack_ns,0.00787
dte_encoder_1g_lp,period_ns,1
dte_encoder_1g_lp,power_mw,10.6135
dte_encoder_1g_lp,setup_slack_ns,0.041807
dte_encoder_1g_lp,synth_cells,21057
dte_encoder_1g_lp,timed_endpoints,43441
dte_encoder_1g_lp,wire_length_um,195134
dte_encoder_1g_reset,bench_cycles,8343
dte_encoder_1g_reset,bench_load_rate_pct,100
dte_encoder_1g_reset,bench_load_rate_pct_n0,100
dte_encoder_1g_reset,bench_load_rate_pct_n1,8
dte_encoder_1g_reset,bench_load_rate_pct_n12,95.5
dte_encoder_1g_reset,bench_load_rate_pct_n16,100
dte_encoder_1g_reset,bench_load_rate_pct_n2,15.9
dte_encoder_1g_reset,bench_load_rate_pct_n255,100
dte_encoder_1g_reset,bench_load_rate_pct_n32,100
dte_encoder_1g_reset,bench_load_rate_pct_n4,31.8
dte_encoder_1g_reset,bench_load_rate_pct_n8,63.6
dte_encoder_1g_reset,bench_mean_packet_bytes,9.1
dte_encoder_1g_reset,bench_miss_rate,0.321
dte_encoder_1g_reset,bench_store_rate,0.702
dte_encoder_1g_reset,cell_area_um2,4459.37
dte_encoder_1g_reset,cell_power_mw,2.25562
dte_encoder_1g_reset,core_area_um2,11544.5
dte_encoder_1g_reset,die_area_um2,11544.5
dte_encoder_1g_reset,excepted_endpoints,0
dte_encoder_1g_reset,exceptions,1
dte_encoder_1g_reset,hold_slack_ns,0.00787
dte_encoder_1g_reset,period_ns,1
dte_encoder_1g_reset,power_mw,10.6135
dte_encoder_1g_reset,setup_slack_ns,0.041807
dte_encoder_1g_reset,synth_cells,21057
dte_encoder_1g_reset,timed_endpoints,43441
dte_encoder_1g_reset,wire_length_um,195134
dte_encoder_eco,bench_cycles,8343
dte_encoder_eco,bench_load_rate_pct,100
dte_encoder_eco,bench_load_rate_pct_n0,100
dte_encoder_eco,bench_load_rate_pct_n1,8
dte_encoder_eco,bench_load_rate_pct_n12,95.5
dte_encoder_eco,bench_load_rate_pct_n16,100
dte_encoder_eco,bench_load_rate_pct_n2,15.9
dte_encoder_eco,bench_load_rate_pct_n255,100
dte_encoder_eco,bench_load_rate_pct_n32,100
dte_encoder_eco,bench_load_rate_pct_n4,31.8
dte_encoder_eco,bench_load_rate_pct_n8,63.6
dte_encoder_eco,bench_mean_packet_bytes,9.1
dte_encoder_eco,bench_miss_rate,0.321
dte_encoder_eco,bench_store_rate,0.702
dte_encoder_eco,cell_area_um2,4398.82
dte_encoder_eco,core_area_um2,11544.5
dte_encoder_eco,die_area_um2,11544.5
dte_encoder_eco,excepted_endpoints,0
dte_encoder_eco,exceptions,1
dte_encoder_eco,hold_slack_ns,0.007744
dte_encoder_eco,period_ns,1.111
dte_encoder_eco,power_mw,13.6306
dte_encoder_eco,setup_slack_ns,0.054854
dte_encoder_eco,synth_cells,21069
dte_encoder_eco,timed_endpoints,43261
dte_encoder_eco,wire_length_um,194814
dte_top,bench_cycles,8341
dte_top,bench_load_rate_pct,100
dte_top,bench_mean_packet_bytes,8.5
dte_top,bench_miss_rate,0.321
dte_top,bench_store_rate,0.702
dte_top,cell_area_um2,2401.5
dte_top,core_area_um2,73989
dte_top,die_area_um2,73989
dte_top,excepted_endpoints,0
dte_top,exceptions,1
dte_top,hold_slack_ns,0.003648
dte_top,period_ns,1.111
dte_top,power_mw,65.7223
dte_top,setup_slack_ns,0.04232
dte_top,synth_cells,11994
dte_top,timed_endpoints,19527
dte_top,wire_length_um,165076
dte_top_1g,bench_cycles,8343
dte_top_1g,bench_load_rate_pct,100
dte_top_1g,bench_load_rate_pct_n0,100
dte_top_1g,bench_load_rate_pct_n1,8
dte_top_1g,bench_load_rate_pct_n12,95.5
dte_top_1g,bench_load_rate_pct_n16,100
dte_top_1g,bench_load_rate_pct_n2,15.9
dte_top_1g,bench_load_rate_pct_n255,100
dte_top_1g,bench_load_rate_pct_n32,100
dte_top_1g,bench_load_rate_pct_n4,31.8
dte_top_1g,bench_load_rate_pct_n8,63.6
dte_top_1g,bench_mean_packet_bytes,9.1
dte_top_1g,bench_miss_rate,0.321
dte_top_1g,bench_store_rate,0.702
dte_top_1g,cell_area_um2,2402.81
dte_top_1g,core_area_um2,73989
dte_top_1g,die_area_um2,73989
dte_top_1g,excepted_endpoints,0
dte_top_1g,exceptions,1
dte_top_1g,hold_slack_ns,0.007904
dte_top_1g,period_ns,1
dte_top_1g,power_mw,73.3213
dte_top_1g,setup_slack_ns,0.024329
dte_top_1g,synth_cells,12014
dte_top_1g,timed_endpoints,19711
dte_top_1g,wire_length_um,165535
dte_top_1g_lp,bench_cycles,8343
dte_top_1g_lp,bench_load_rate_pct,100
dte_top_1g_lp,bench_load_rate_pct_n0,100
dte_top_1g_lp,bench_load_rate_pct_n1,8
dte_top_1g_lp,bench_load_rate_pct_n12,95.5
dte_top_1g_lp,bench_load_rate_pct_n16,100
dte_top_1g_lp,bench_load_rate_pct_n2,15.9
dte_top_1g_lp,bench_load_rate_pct_n255,100
dte_top_1g_lp,bench_load_rate_pct_n32,100
dte_top_1g_lp,bench_load_rate_pct_n4,31.8
dte_top_1g_lp,bench_load_rate_pct_n8,63.6
dte_top_1g_lp,bench_mean_packet_bytes,9.1
dte_top_1g_lp,bench_miss_rate,0.321
dte_top_1g_lp,bench_store_rate,0.702
dte_top_1g_lp,cell_area_um2,2408.28
dte_top_1g_lp,cell_power_mw,3.17616
dte_top_1g_lp,core_area_um2,73989
dte_top_1g_lp,die_area_um2,73989
dte_top_1g_lp,excepted_endpoints,0
dte_top_1g_lp,exceptions,1
dte_top_1g_lp,hold_slack_ns,0.00747
dte_top_1g_lp,period_ns,1
dte_top_1g_lp,power_mw,53.8712
dte_top_1g_lp,setup_slack_ns,0.028409
dte_top_1g_lp,synth_cells,11752
dte_top_1g_lp,timed_endpoints,19792
dte_top_1g_lp,wire_length_um,164189
dte_top_1g_metal,bench_cycles,8343
dte_top_1g_metal,bench_load_rate_pct,100
dte_top_1g_metal,bench_load_rate_pct_n0,100
dte_top_1g_metal,bench_load_rate_pct_n1,8
dte_top_1g_metal,bench_load_rate_pct_n12,95.5
dte_top_1g_metal,bench_load_rate_pct_n16,100
dte_top_1g_metal,bench_load_rate_pct_n2,15.9
dte_top_1g_metal,bench_load_rate_pct_n255,100
dte_top_1g_metal,bench_load_rate_pct_n32,100
dte_top_1g_metal,bench_load_rate_pct_n4,31.8
dte_top_1g_metal,bench_load_rate_pct_n8,63.6
dte_top_1g_metal,bench_mean_packet_bytes,9.1
dte_top_1g_metal,bench_miss_rate,0.321
dte_top_1g_metal,bench_store_rate,0.702
dte_top_1g_metal,cell_area_um2,2402.81
dte_top_1g_metal,core_area_um2,73989
dte_top_1g_metal,die_area_um2,73989
dte_top_1g_metal,excepted_endpoints,0
dte_top_1g_metal,exceptions,1
dte_top_1g_metal,hold_slack_ns,0.007965
dte_top_1g_metal,period_ns,1
dte_top_1g_metal,power_mw,73.3265
dte_top_1g_metal,setup_slack_ns,0.024177
dte_top_1g_metal,synth_cells,11957
dte_top_1g_metal,timed_endpoints,19719
dte_top_1g_metal,wire_length_um,167322
dte_top_1g_reset,bench_cycles,8343
dte_top_1g_reset,bench_load_rate_pct,100
dte_top_1g_reset,bench_load_rate_pct_n0,100
dte_top_1g_reset,bench_load_rate_pct_n1,8
dte_top_1g_reset,bench_load_rate_pct_n12,95.5
dte_top_1g_reset,bench_load_rate_pct_n16,100
dte_top_1g_reset,bench_load_rate_pct_n2,15.9
dte_top_1g_reset,bench_load_rate_pct_n255,100
dte_top_1g_reset,bench_load_rate_pct_n32,100
dte_top_1g_reset,bench_load_rate_pct_n4,31.8
dte_top_1g_reset,bench_load_rate_pct_n8,63.6
dte_top_1g_reset,bench_mean_packet_bytes,9.1
dte_top_1g_reset,bench_miss_rate,0.321
dte_top_1g_reset,bench_store_rate,0.702
dte_top_1g_reset,cell_area_um2,2362.19
dte_top_1g_reset,cell_power_mw,3.21029
dte_top_1g_reset,core_area_um2,73989
dte_top_1g_reset,die_area_um2,73989
dte_top_1g_reset,excepted_endpoints,0
dte_top_1g_reset,exceptions,1
dte_top_1g_reset,hold_slack_ns,0.007922
dte_top_1g_reset,period_ns,1
dte_top_1g_reset,power_mw,53.9047
dte_top_1g_reset,setup_slack_ns,0.034903
dte_top_1g_reset,synth_cells,11713
dte_top_1g_reset,timed_endpoints,19792
dte_top_1g_reset,wire_length_um,164732
dte_top_eco,bench_cycles,8343
dte_top_eco,bench_load_rate_pct,100
dte_top_eco,bench_load_rate_pct_n0,100
dte_top_eco,bench_load_rate_pct_n1,8
dte_top_eco,bench_load_rate_pct_n12,95.5
dte_top_eco,bench_load_rate_pct_n16,100
dte_top_eco,bench_load_rate_pct_n2,15.9
dte_top_eco,bench_load_rate_pct_n255,100
dte_top_eco,bench_load_rate_pct_n32,100
dte_top_eco,bench_load_rate_pct_n4,31.8
dte_top_eco,bench_load_rate_pct_n8,63.6
dte_top_eco,bench_mean_packet_bytes,9.1
dte_top_eco,bench_miss_rate,0.321
dte_top_eco,bench_store_rate,0.702
dte_top_eco,cell_area_um2,2401.73
dte_top_eco,core_area_um2,73989
dte_top_eco,die_area_um2,73989
dte_top_eco,excepted_endpoints,0
dte_top_eco,exceptions,1
dte_top_eco,hold_slack_ns,0.002111
dte_top_eco,period_ns,1.111
dte_top_eco,power_mw,66.5126
dte_top_eco,setup_slack_ns,0.043785
dte_top_eco,synth_cells,11994
dte_top_eco,timed_endpoints,19591
dte_top_eco,wire_length_um,165169
