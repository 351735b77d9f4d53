source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir balance.tcl]

load_top_stage 5_clock $corners
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Global route
# The router writes its congestion report only when some gcell edge ends
# over capacity, and names the crowded gcells and their nets.
set congestion $results_dir/6_route_congestion.rpt
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set edges [regexp -all {violation type:} [read $file]]
  close $file
  return $edges
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file delete $congestion
global_route -congestion_report_file $congestion
if {[overflow_edges $congestion]} {
  error "route: [overflow_edges $congestion] gcell edges over capacity, see $congestion"
}
puts "route: no overflow after global routing"

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_nets
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired here only where it misses the margin. The repair
# otherwise pads every endpoint that meets hold narrowly, against coupling
# that sign-off does not time (3,677 buffers in a trial).
unset_case_analysis [get_ports scan_en]
if {[worst_slack -min] < $route_hold_margin} {
  repair_timing -hold -hold_margin $route_hold_margin
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
if {[overflow_edges $congestion]} {
  error "route: [overflow_edges $congestion] gcell edges over capacity after repair, see $congestion"
}
estimate_parasitics -global_routing

set report $results_dir/6_route_timing.rpt
proc report_corners {report title} {
  set file [open $report a]
  puts $file "== $title"
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    unset_case_analysis [get_ports scan_en]
    set free_hold [worst_slack -min -corner $corner]
    set_case_analysis 0 [get_ports scan_en]
    set line [format "%s: setup %.1f, hold %.1f, hold with scan_en free %.1f (ps)" $corner $setup $hold $free_hold]
    puts $file $line
    puts "route: $title, $line"
  }
  close $file
  report_tns -digits 1 >> $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  }
}
close [open $report w]
report_corners $report "global routes"
set balance $results_dir/6_route_balance.rpt
set file [open $balance w]
puts $file "== global routes"
close $file
puts [format "route: worst clock gap on global routes %.1f ps" [clock_balance $balance]]

# Fill
# Fillers and decaps go in before detailed routing, so that the router sees
# their metal. Both threshold flavours are offered, since a gap between
# SLVT cells needs an SLVT filler to keep the implant whole.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $results_dir/6_route_drc.rpt
set file [open $results_dir/6_route_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "route: $violations violations after detailed routing"

# Extraction drops the router's patches, so the stage is saved first.
check_supplies
save_stage 6_route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners $report "extracted"
set file [open $balance a]
puts $file "== extracted"
close $file
puts [format "route: worst clock gap on extracted wires %.1f ps" [clock_balance $balance]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage > $results_dir/6_route_cells.rpt
