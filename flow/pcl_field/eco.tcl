source [file join [file dirname [info script]] setup.tcl]

load_stage 6_route $corners
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set report $final_dir/eco_timing.rpt

# Extraction drops the router's patches, so the routed design is written
# out as it stands before the first extraction, and again after each round.
proc write_final {} {
  global final_dir design_name
  write_db $final_dir/$design_name.odb
  write_def $final_dir/$design_name.def
  write_verilog $final_dir/$design_name.v
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

proc router_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# What is left: setup, hold over the margin at every corner with the scan
# enable free, slew, capacitance, fanout and the router's violations
proc leftovers {drc_report} {
  set found {}
  if {[router_violations $drc_report]} {
    lappend found routing
  }
  if {[worst_slack -max] < 0} {
    lappend found setup
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    if {[worst_slack -min -corner $corner] < $::eco_hold_margin} {
      lappend found hold/$corner
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach check {slew capacitance fanout} {
    if {[sta::max_${check}_violation_count]} {
      lappend found $check
    }
  }
  return $found
}

proc report_stage {report title} {
  set file [open $report a]
  puts $file "== $title"
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    unset_case_analysis [get_ports scan_en]
    set shift_hold [worst_slack -min -corner $corner]
    set_case_analysis 0 [get_ports scan_en]
    set line [format "%s: setup %.1f, hold %.1f, hold with scan_en free %.1f (ps)" $corner $setup $hold $shift_hold]
    puts $file $line
    puts "eco: $title, $line"
  }
  close $file
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

write_final
extract
set drc_report $results_dir/6_route_drc.rpt
close [open $report w]
report_stage $report "routed"
set left [leftovers $drc_report]
puts "eco: left after routing: [expr {[llength $left] ? $left : "nothing"}]"

for {set round 1} {$round <= $eco_rounds && [llength $left]} {incr round} {
  set before [cell_states]

  remove_fillers
  global_route -start_incremental
  repair_design
  if {"setup" in $left} {
    repair_timing -setup -setup_margin 0
  }
  repair_hold_off_loops $eco_hold_margin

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

  # Nets of every cell that the round added, resized or moved lose their
  # wires and are routed again.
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
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $final_dir/eco_drc.rpt
  set drc_report $final_dir/eco_drc.rpt
  puts "eco: round $round rerouted [dict size $touched] nets"

  write_final
  extract
  report_stage $report "round $round"
  set left [leftovers $drc_report]
  puts "eco: left after round $round: [expr {[llength $left] ? $left : "nothing"}]"
}

# Checks
check_supplies
puts "eco: [router_violations $drc_report] routing violations"
set intrusions [band_intrusions $final_dir/$design_name.def [reserved_bands]]
if {[llength $intrusions]} {
  error "eco: [llength $intrusions] wires in the reserved M6 bands, first [lrange $intrusions 0 4]"
}
if {[llength $left]} {
  puts "eco: still left after $eco_rounds rounds: $left"
}

lassign [level_loops] loop_nets loop_starts
report_loops $report $loop_starts

# Hand-off
write_spef $final_dir/$design_name.spef
report_cell_usage > $final_dir/cells.rpt
report_clock_skew -digits 1 > $final_dir/clock_skew.rpt
report_clock_latency -digits 1 >> $final_dir/clock_skew.rpt
