name,figure,value
tbims,bench_deconv_cycles,2331
tbims,cell_area_um2,333438
tbims,core_area_um2,6.97624e+06
tbims,die_area_um2,7.08357e+06
tbims,excepted_endpoints,1044
tbims,exceptions,40
tbims,hold_slack_ns,0.066069
tbims,max_delays_ns,66.085
tbims,period_ns,8.695
tbims,power_mw,57.9362
tbims,setup_slack_ns,1.67813
tbims,synth_cells,11803
tbims,timed_endpoints,34116
tbims,wire_length_um,2.51417e+06
tbims_140,bench_deconv_cycles,2331
tbims_140,cell_area_um2,333438
tbims_140,core_area_um2,6.97624e+06
tbims_140,die_area_um2,7.08357e+06
tbims_140,excepted_endpoints,1044
tbims_140,exceptions,40
tbims_140,hold_slack_ns,0.066069
tbims_140,max_delays_ns,61.429
tbims_140,period_ns,7.143
tbims_140,power_mw,70.284
tbims_140,setup_slack_ns,0.287886
tbims_140,synth_cells,11803
tbims_140,timed_endpoints,34116
tbims_140,wire_length_um,2.51417e+06
tbims_eco,bench_deconv_cycles,2331
tbims_eco,cell_area_um2,333438
tbims_eco,core_area_um2,6.97624e+06
tbims_eco,die_area_um2,7.08357e+06
tbims_eco,excepted_endpoints,1044
tbims_eco,exceptions,40
tbims_eco,hold_slack_ns,0.066069
tbims_eco,max_delays_ns,61.429
tbims_eco,period_ns,7.143
tbims_eco,power_mw,70.2844
tbims_eco,setup_slack_ns,0.287886
tbims_eco,synth_cells,11766
tbims_eco,timed_endpoints,34116
tbims_eco,wire_length_um,2.51515e+06
tbims_lane,bench_corr_multipliers,2
tbims_lane,bench_correct_cycles,523
tbims_lane,cell_area_um2,208709
tbims_lane,core_area_um2,904497
tbims_lane,correct_cycles_by_multipliers,1046
tbims_lane,die_area_um2,933745
tbims_lane,excepted_endpoints,16
tbims_lane,exceptions,12
tbims_lane,hold_slack_ns,0.066527
tbims_lane,max_delays_ns,8.695
tbims_lane,period_ns,8.695
tbims_lane,power_mw,9.40226
tbims_lane,setup_slack_ns,0.976034
tbims_lane,synth_cells,12478
tbims_lane,timed_endpoints,12688
tbims_lane,wire_length_um,693020
tbims_lane_140,bench_corr_multipliers,2
tbims_lane_140,bench_correct_cycles,523
tbims_lane_140,cell_area_um2,208709
tbims_lane_140,core_area_um2,904497
tbims_lane_140,correct_cycles_by_multipliers,1046
tbims_lane_140,die_area_um2,933745
tbims_lane_140,excepted_endpoints,16
tbims_lane_140,exceptions,12
tbims_lane_140,hold_slack_ns,0.066527
tbims_lane_140,max_delays_ns,7.143
tbims_lane_140,period_ns,7.143
tbims_lane_140,power_mw,11.4253
tbims_lane_140,setup_slack_ns,0.072789
tbims_lane_140,synth_cells,12478
tbims_lane_140,timed_endpoints,12688
tbims_lane_140,wire_length_um,693020
tbims_lane_eco,bench_corr_multipliers,2
tbims_lane_eco,bench_correct_cycles,523
tbims_lane_eco,cell_area_um2,208709
tbims_lane_eco,core_area_um2,904497
tbims_lane_eco,correct_cycles_by_multipliers,1046
tbims_lane_eco,die_area_um2,933745
tbims_lane_eco,excepted_endpoints,16
tbims_lane_eco,exceptions,12
tbims_lane_eco,hold_slack_ns,0.066529
tbims_lane_eco,max_delays_ns,7.143
tbims_lane_eco,period_ns,7.143
tbims_lane_eco,power_mw,11.4352
tbims_lane_eco,setup_slack_ns,0.072784
tbims_lane_eco,synth_cells,12397
tbims_lane_eco,timed_endpoints,12696
tbims_lane_eco,wire_length_um,693545
