source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pdn
set_dont_use $dont_use
clear_pins_of_straps $pin_layer

# First placement, for the scan order
global_placement -timing_driven -routability_driven -density $place_density

scan_stitch {0 clk 1 ring_clk} $results_dir/scan_chains.txt

# Placement with the chains
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_supplies
check_constraints $results_dir/4_place_check_setup.rpt

# Reports
# Slow corner with derates and uncertainty, on estimated wires. A level's
# first cycle starts at its node SRAM, the second ends at the next SRAM's
# address. The last SRAM of the chain is the result SRAM.
set report $results_dir/4_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs -no_clocks] -format end >> $report
report_checks -path_delay max -to [all_outputs] -format end >> $report
foreach inst [srams_by_key_stage {fakeram7_256x32 fakeram_256x64}] {
  set cell [get_cells [$inst getName]]
  set address [get_pins -of_objects $cell -filter "name =~ addr_in*"]
  report_checks -path_delay max -from [get_clocks clk] -to $address -fields {fanout} -digits 1 >> $report
  report_checks -path_delay max -from $cell -fields {fanout} -digits 1 >> $report
}
report_cell_usage > $results_dir/4_place_cells.rpt

save_stage 4_place
