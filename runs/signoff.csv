name,figure,value
tbims_lane,bench_corr_multipliers,2
tbims_lane,bench_correct_cycles,523
tbims_lane,cell_area_um2,201534
tbims_lane,core_area_um2,897257
tbims_lane,correct_cycles_by_multipliers,1046
tbims_lane,die_area_um2,926389
tbims_lane,excepted_endpoints,16
tbims_lane,exceptions,12
tbims_lane,hold_slack_ns,0.072462
tbims_lane,max_delays_ns,8.695
tbims_lane,period_ns,8.695
tbims_lane,power_mw,12.9831
tbims_lane,setup_slack_ns,0.95219
tbims_lane,synth_cells,12191
tbims_lane,timed_endpoints,12616
tbims_lane,wire_length_um,658462
