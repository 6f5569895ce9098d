name,figure,value
illiniza_a,bench_step_cycles,1057
illiniza_a,cell_area_um2,685629
illiniza_a,core_area_um2,4.47779e+06
illiniza_a,die_area_um2,4.5101e+06
illiniza_a,excepted_endpoints,1312
illiniza_a,exceptions,10
illiniza_a,hold_slack_ns,0.136907
illiniza_a,max_delays_ns,48.5
illiniza_a,period_ns,8.5
illiniza_a,power_mw,29.0294
illiniza_a,setup_slack_ns,0.443729
illiniza_a,synth_cells,27190
illiniza_a,timed_endpoints,24913
illiniza_a,wire_length_um,2.87496e+06
illiniza_a_eco,bench_step_cycles,1057
illiniza_a_eco,cell_area_um2,685629
illiniza_a_eco,core_area_um2,4.47779e+06
illiniza_a_eco,die_area_um2,4.5101e+06
illiniza_a_eco,excepted_endpoints,1312
illiniza_a_eco,exceptions,10
illiniza_a_eco,hold_slack_ns,0.136907
illiniza_a_eco,max_delays_ns,48.5
illiniza_a_eco,period_ns,8.5
illiniza_a_eco,power_mw,29.0307
illiniza_a_eco,setup_slack_ns,0.397685
illiniza_a_eco,synth_cells,27150
illiniza_a_eco,timed_endpoints,24913
illiniza_a_eco,wire_length_um,2.87569e+06
illiniza_a_entry,bench_step_cycles,1057
illiniza_a_entry,cell_area_um2,685629
illiniza_a_entry,core_area_um2,4.47779e+06
illiniza_a_entry,die_area_um2,4.5101e+06
illiniza_a_entry,excepted_endpoints,1602
illiniza_a_entry,exceptions,10
illiniza_a_entry,hold_slack_ns,0.136415
illiniza_a_entry,max_delays_ns,48.5
illiniza_a_entry,period_ns,8.5
illiniza_a_entry,power_mw,29.0309
illiniza_a_entry,setup_slack_ns,0.408442
illiniza_a_entry,synth_cells,27190
illiniza_a_entry,timed_endpoints,24913
illiniza_a_entry,wire_length_um,2.87656e+06
illiniza_a_refill,bench_step_cycles,1057
illiniza_a_refill,cell_area_um2,685629
illiniza_a_refill,core_area_um2,4.47779e+06
illiniza_a_refill,die_area_um2,4.5101e+06
illiniza_a_refill,excepted_endpoints,1312
illiniza_a_refill,exceptions,10
illiniza_a_refill,hold_slack_ns,0.136907
illiniza_a_refill,max_delays_ns,48.5
illiniza_a_refill,period_ns,8.5
illiniza_a_refill,power_mw,29.0307
illiniza_a_refill,setup_slack_ns,0.397685
illiniza_a_refill,synth_cells,27150
illiniza_a_refill,timed_endpoints,24913
illiniza_a_refill,wire_length_um,2.87569e+06
illiniza_b,bench_step_cycles,1057
illiniza_b,cell_area_um2,683278
illiniza_b,core_area_um2,4.14757e+06
illiniza_b,die_area_um2,4.1787e+06
illiniza_b,excepted_endpoints,1312
illiniza_b,exceptions,10
illiniza_b,hold_slack_ns,0.13489
illiniza_b,max_delays_ns,48.5
illiniza_b,period_ns,8.5
illiniza_b,power_mw,28.7747
illiniza_b,setup_slack_ns,0.612165
illiniza_b,synth_cells,27190
illiniza_b,timed_endpoints,24913
illiniza_b,wire_length_um,2.89867e+06
illiniza_b_eco,bench_step_cycles,1057
illiniza_b_eco,cell_area_um2,683278
illiniza_b_eco,core_area_um2,4.14757e+06
illiniza_b_eco,die_area_um2,4.1787e+06
illiniza_b_eco,excepted_endpoints,1312
illiniza_b_eco,exceptions,10
illiniza_b_eco,hold_slack_ns,0.13489
illiniza_b_eco,max_delays_ns,48.5
illiniza_b_eco,period_ns,8.5
illiniza_b_eco,power_mw,28.7762
illiniza_b_eco,setup_slack_ns,0.582935
illiniza_b_eco,synth_cells,27150
illiniza_b_eco,timed_endpoints,24913
illiniza_b_eco,wire_length_um,2.8995e+06
illiniza_b_entry,bench_step_cycles,1057
illiniza_b_entry,cell_area_um2,683278
illiniza_b_entry,core_area_um2,4.14757e+06
illiniza_b_entry,die_area_um2,4.1787e+06
illiniza_b_entry,excepted_endpoints,1602
illiniza_b_entry,exceptions,10
illiniza_b_entry,hold_slack_ns,0.134927
illiniza_b_entry,max_delays_ns,48.5
illiniza_b_entry,period_ns,8.5
illiniza_b_entry,power_mw,28.7728
illiniza_b_entry,setup_slack_ns,0.514392
illiniza_b_entry,synth_cells,27190
illiniza_b_entry,timed_endpoints,24913
illiniza_b_entry,wire_length_um,2.89993e+06
illiniza_b_refill,bench_step_cycles,1057
illiniza_b_refill,cell_area_um2,683278
illiniza_b_refill,core_area_um2,4.14757e+06
illiniza_b_refill,die_area_um2,4.1787e+06
illiniza_b_refill,excepted_endpoints,1312
illiniza_b_refill,exceptions,10
illiniza_b_refill,hold_slack_ns,0.13489
illiniza_b_refill,max_delays_ns,48.5
illiniza_b_refill,period_ns,8.5
illiniza_b_refill,power_mw,28.7762
illiniza_b_refill,setup_slack_ns,0.582935
illiniza_b_refill,synth_cells,27150
illiniza_b_refill,timed_endpoints,24913
illiniza_b_refill,wire_length_um,2.8995e+06
