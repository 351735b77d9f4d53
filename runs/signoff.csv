name,figure,value
pcl_field,bench_latency_cycles,23
pcl_field,bench_lookups_mpps,1060.4
pcl_field,cell_area_um2,1229.04
pcl_field,core_area_um2,28856.6
pcl_field,die_area_um2,28909
pcl_field,excepted_endpoints,5154
pcl_field,exceptions,6
pcl_field,hold_slack_ns,0.013831
pcl_field,max_delays_ns,10.943
pcl_field,period_ns,0.943
pcl_field,power_mw,28.613
pcl_field,setup_slack_ns,0.071629
pcl_field,synth_cells,6820
pcl_field,timed_endpoints,10970
pcl_field,wire_length_um,158017
pcl_field_1200,bench_latency_cycles,23
pcl_field_1200,bench_lookups_mpps,1200.5
pcl_field_1200,cell_area_um2,1243.22
pcl_field_1200,core_area_um2,28856.6
pcl_field_1200,die_area_um2,28909
pcl_field_1200,excepted_endpoints,5154
pcl_field_1200,exceptions,6
pcl_field_1200,hold_slack_ns,0.0127
pcl_field_1200,max_delays_ns,10.833
pcl_field_1200,period_ns,0.833
pcl_field_1200,power_mw,32.405
pcl_field_1200,setup_slack_ns,0.06263
pcl_field_1200,synth_cells,6773
pcl_field_1200,timed_endpoints,10970
pcl_field_1200,wire_length_um,153101
pcl_top,bench_latency_cycles,23
pcl_top,bench_lookups_mpps,1060.4
pcl_top,cell_area_um2,3476.5
pcl_top,core_area_um2,31593.9
pcl_top,die_area_um2,272407
pcl_top,excepted_endpoints,16
pcl_top,exceptions,7
pcl_top,hold_slack_ns,0.007038
pcl_top,max_delays_ns,10.943
pcl_top,period_ns,0.943
pcl_top,power_mw,243.552
pcl_top,setup_slack_ns,0.074856
pcl_top,synth_cells,13145
pcl_top,timed_endpoints,23080
pcl_top,wire_length_um,817162
pcl_top_1200,bench_latency_cycles,23
pcl_top_1200,bench_lookups_mpps,1200.5
pcl_top_1200,cell_area_um2,3678.58
pcl_top_1200,core_area_um2,31593.9
pcl_top_1200,die_area_um2,272407
pcl_top_1200,excepted_endpoints,16
pcl_top_1200,exceptions,7
pcl_top_1200,hold_slack_ns,0.008483
pcl_top_1200,max_delays_ns,10.833
pcl_top_1200,period_ns,0.833
pcl_top_1200,power_mw,277.077
pcl_top_1200,setup_slack_ns,0.047295
pcl_top_1200,synth_cells,13435
pcl_top_1200,timed_endpoints,23192
pcl_top_1200,wire_length_um,834070
pcl_top_eco1,bench_latency_cycles,23
pcl_top_eco1,bench_lookups_mpps,1060.4
pcl_top_eco1,cell_area_um2,3543.99
pcl_top_eco1,core_area_um2,31593.9
pcl_top_eco1,die_area_um2,272407
pcl_top_eco1,excepted_endpoints,16
pcl_top_eco1,exceptions,7
pcl_top_eco1,hold_slack_ns,0.004885
pcl_top_eco1,max_delays_ns,10.943
pcl_top_eco1,period_ns,0.943
pcl_top_eco1,power_mw,244.025
pcl_top_eco1,setup_slack_ns,0.075338
pcl_top_eco1,synth_cells,13389
pcl_top_eco1,timed_endpoints,23192
pcl_top_eco1,wire_length_um,825993
pcl_top_eco2,bench_latency_cycles,23
pcl_top_eco2,bench_lookups_mpps,1060.4
pcl_top_eco2,cell_area_um2,3543.99
pcl_top_eco2,core_area_um2,31593.9
pcl_top_eco2,die_area_um2,272407
pcl_top_eco2,excepted_endpoints,16
pcl_top_eco2,exceptions,7
pcl_top_eco2,hold_slack_ns,0.00373
pcl_top_eco2,max_delays_ns,10.943
pcl_top_eco2,period_ns,0.943
pcl_top_eco2,power_mw,244.035
pcl_top_eco2,setup_slack_ns,0.075772
pcl_top_eco2,synth_cells,13389
pcl_top_eco2,timed_endpoints,23192
pcl_top_eco2,wire_length_um,825997
