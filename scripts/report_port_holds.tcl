# Worst hold path at FF and setup path at SS of each port group of the top
# in one mode (REPORT_DB, REPORT_SPEF, REPORT_MODE, REPORT_FILE)

source [file join [file dirname [info script]] .. flow pcl_top setup.tcl]

read_top_libraries $corners
read_db $::env(REPORT_DB)
set report [open $::env(REPORT_FILE) w]

# Groups: a name and the ports, inputs timed from the port and outputs to it
set groups {
  key_data   in  {key_data[*]}
  key_valid  in  {key_valid}
  key_tag    in  {key_tag[*]}
  key_parity in  {key_parity[*]}
  result     out {result_*}
  ring_in    in  {ring_in_*}
  ring_out   out {ring_out_*}
  scan_in    in  {scan_in[*]}
  scan_out   out {scan_out[*]}
  scan_en    in  {scan_en}
  test_mode  in  {test_mode}
  rst_n      in  {rst_n}
  ring_rst_n in  {ring_rst_n}
}

proc worst_path {delay corner direction ports} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 $side [get_ports $ports]]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  list [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
foreach {name direction ports} $groups {
  foreach {delay corner} {min FF max SS} {
    set found [worst_path $delay $corner $direction $ports]
    set kind [expr {$delay eq "min" ? "hold" : "setup"}]
    if {$found eq ""} {
      puts $report [format "%-5s %-10s %-5s %-2s  no path" $mode $name $kind $corner]
      continue
    }
    lassign $found slack start end
    puts $report [format "%-5s %-10s %-5s %-2s %8.1f ps  %s -> %s" $mode $name $kind $corner $slack $start $end]
  }
}
close $report
