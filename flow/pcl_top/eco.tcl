source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir balance.tcl]

load_top_stage 6_route $corners
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Extraction drops the router's patches, so the design is written before
# every extraction.
proc hand_off {} {
  global final_dir design_name
  write_db $final_dir/$design_name.odb
  write_def $final_dir/$design_name.def
  write_verilog $final_dir/$design_name.v
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# Setup below 0, hold below the margin at either corner with the scan
# enable free, and slew, capacitance or fanout over the limits with both
# test ports free
proc remaining {report title} {
  set found {}
  set file [open $report a]
  puts $file "== $title"
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack -min -corner $corner]
    set_case_analysis 0 [get_ports scan_en]
    if {$setup < 0} {
      lappend found setup/$corner
    }
    if {$hold < $::eco_hold_margin} {
      lappend found hold/$corner
    }
    set line [format "%s: setup %.1f, hold with scan_en free %.1f (ps)" $corner $setup $hold]
    puts $file $line
    puts "eco: $title, $line"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach check {slew capacitance fanout} {
    if {[sta::max_${check}_violation_count]} {
      lappend found $check
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $file "left: [expr {[llength $found] ? $found : "nothing"}]"
  close $file
  report_tns -digits 1 >> $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  }
  return $found
}

set report $final_dir/eco_timing.rpt
close [open $report w]
hand_off
set left [remaining $report "routed"]
set drc_report $results_dir/6_route_drc.rpt

for {set round 1} {$round <= $eco_rounds && [llength $left]} {incr round} {
  set before [cell_states]

  # Repair
  remove_fillers
  global_route -start_incremental
  repair_design_with_test_nets
  if {[lsearch -glob $left setup/*] >= 0} {
    repair_timing -setup -setup_margin 0
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of every added, resized or moved cell are routed again.
  set touched [nets_of_changed_cells $before]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set drc_report $final_dir/eco_drc.rpt
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $drc_report
  puts "eco: round $round routed [dict size $touched] nets again"

  hand_off
  set left [remaining $report "round $round"]
}

# Checks
check_supplies
set file [open $drc_report]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "eco: $violations routing violations, left: [expr {[llength $left] ? $left : "nothing"}]"

# Reports and parasitics
set balance $final_dir/clock_balance.rpt
close [open $balance w]
puts [format "eco: worst clock gap %.1f ps" [clock_balance $balance]]
report_clock_skew -digits 1 -include_internal_latency > $final_dir/clock_skew.rpt
report_clock_latency -digits 1 -include_internal_latency >> $final_dir/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage > $final_dir/cells.rpt
write_spef $final_dir/$design_name.spef
