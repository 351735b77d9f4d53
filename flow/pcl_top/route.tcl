source [file join [file dirname [info script]] setup.tcl]

load_top_stage 5_clock
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
global_route -congestion_report_file $results_dir/6_route_congestion.rpt
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $results_dir/6_route_drc.rpt

save_stage 6_route
