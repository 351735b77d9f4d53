source [file join [file dirname [info script]] setup.tcl]

load_top_stage 4_place
set_dont_use $dont_use

# Tree
# Clock wires are estimated on M5, which the trunks take along the spine.
# The partitions' clock pins carry their own tree's latency in their
# timing model, and the tree builder balances the spine's flops to it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_clock_skew > $results_dir/5_clock_skew.rpt
report_tns -digits 1 > $results_dir/5_clock_timing.rpt
report_wns -digits 1 >> $results_dir/5_clock_timing.rpt
report_checks -path_delay min_max -group_path_count 5 -format end >> $results_dir/5_clock_timing.rpt

save_stage 5_clock
