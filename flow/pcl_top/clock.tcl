source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir balance.tcl]

load_top_stage 4_place $corners
set_dont_use $dont_use
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Test port trees
# The scan enable reaches every flop, and test_mode crosses the die to all
# eight partitions.
repair_design_with_test_nets

lassign [buffer_tree scan_en] tree_nets widest
puts "clock: scan_en tree of $tree_nets nets, at most $widest loads a net"
if {$widest > $scan_enable_fanout} {
  error "clock: a net of the scan_en tree drives $widest loads"
}

# Port buffers
# Every switching input gets a buffer of its own at the pin, and every
# output one at the port, unless one stands there already. The scan_out
# ports come straight from the partitions' pins. The buffers are held,
# because setup repair would take those of the reset pins out again.
set added 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    lappend port_buffers [[lindex $cells 0] getName]
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net
  incr added
}
foreach inst [insts_of_master BUF*] {
  if {[string match port_buffer* [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "clock: $added port buffers"
detailed_placement
estimate_parasitics -placement

# Tree
# The partitions' clock pins are sinks whose model carries their own tree's
# insertion, and the tree builder balances the spine's registers to it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Balance against the partitions
set report $results_dir/5_clock_balance.rpt
close [open $report w]
set gap [clock_balance $report]
puts [format "clock: worst gap between the partitions' registers and the top's %.1f ps" $gap]

# Setup and hold repair
# The scan enable is freed for hold alone, so that the chain hops of shift
# mode are padded with the functional paths.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies

# Reports
set report $results_dir/5_clock_timing.rpt
report_clock_skew -digits 1 -include_internal_latency > $results_dir/5_clock_skew.rpt
report_clock_skew -hold -digits 1 -include_internal_latency >> $results_dir/5_clock_skew.rpt
report_clock_latency -digits 1 -include_internal_latency >> $results_dir/5_clock_skew.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
}
report_checks -path_delay min -corner $fast_corner -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage > $results_dir/5_clock_cells.rpt

save_stage 5_clock
