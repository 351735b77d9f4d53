# ECO 2, step 3: the spliced top, read, timed and written as release 1.2
#
# Nothing is changed here but by a drawn detour: the design is the grid
# step's, with the rerouted nets spliced in. Timing is taken at both
# corners after extraction, and hold must keep the ECO's own margin at
# either corner, with the scan enable held (functional mode) and free
# (shift).

source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir balance.tcl]

read_top_libraries $corners
read_def $::env(ECO2_SPLICED_DEF)
skip_noise_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

check_supplies
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final_dir/$design_name.spef

set report $final_dir/eco2_timing.rpt
set file [open $report w]
set short {}
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [worst_slack -min -corner $corner]
  set_case_analysis 0 [get_ports scan_en]
  set line [format "%s: setup %.1f, hold %.1f, hold with scan_en free %.1f (ps)" $corner $setup $hold $shift_hold]
  puts $file $line
  puts "eco2: $line"
  if {$setup < 0} {
    lappend short setup/$corner
  }
  if {min($hold, $shift_hold) < $eco2_hold_margin} {
    lappend short hold/$corner
  }
}
report_tns -digits 1 >> $report
close $file
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
}
set balance $final_dir/clock_balance.rpt
close [open $balance w]
puts [format "eco2: worst clock gap %.1f ps" [clock_balance $balance]]
if {[llength $short]} {
  error "eco2: $short short of setup 0 or hold $eco2_hold_margin ps, see $report"
}
