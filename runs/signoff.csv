name,figure,value
pcl_field,bench_latency_cycles,23
pcl_field,bench_lookups_mpps,1060.4
pcl_field,cell_area_um2,1222.81
pcl_field,core_area_um2,28856.6
pcl_field,die_area_um2,28909
pcl_field,excepted_endpoints,5154
pcl_field,exceptions,6
pcl_field,hold_slack_ns,0.013779
pcl_field,max_delays_ns,10.943
pcl_field,period_ns,0.943
pcl_field,power_mw,28.5412
pcl_field,setup_slack_ns,0.090116
pcl_field,synth_cells,6820
pcl_field,timed_endpoints,10970
pcl_field,wire_length_um,157172
