# Flat timing of the classifier top, every partition copy in full
#   sta -exit flat_timing.tcl       one corner and mode, from make flat-timing
#   tclsh flat_timing.tcl summary ?-hold_margin PS? REPORT...

proc summarize {reports {hold_margin 0}} {
  set failed 0
  puts [format "%-12s %12s %12s %12s" run "setup (ps)" "TNS (ps)" "hold (ps)"]
  foreach report $reports {
    set run [file rootname [file tail $report]]
    set text ""
    if {[file exists $report]} {
      set file [open $report]
      set text [read $file]
      close $file
    }
    if {![regexp -line {^flat: setup (\S+) tns (\S+) hold (\S+)$} $text -> setup tns hold]} {
      puts [format "%-12s missing or unread: %s" $run $report]
      incr failed
      continue
    }
    set verdict [expr {$setup < 0 || $hold < $hold_margin ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%-12s %12.1f %12.1f %12.1f  %s" $run $setup $tns $hold $verdict]
  }
  set bound [expr {$hold_margin ? " (hold at least $hold_margin ps)" : ""}]
  puts [expr {$failed ? "flat timing: FAIL ($failed of [llength $reports])$bound" : "flat timing: pass$bound"}]
  return $failed
}

if {[info exists argv0] && [lindex $argv 0] eq "summary"} {
  set reports [lrange $argv 1 end]
  set hold_margin 0
  if {[lindex $reports 0] eq "-hold_margin"} {
    set reports [lassign $reports -> hold_margin]
  }
  exit [expr {[summarize $reports $hold_margin] ? 1 : 0}]
}

set corner $::env(FLAT_CORNER)
set platform_dir $::env(PLATFORM_DIR)

# Libraries of the corner. Fill, decap and tap cells have no timing view
# and stay black boxes. The SRAMs have a typical view alone, which serves
# every corner with the derates that the constraints give it.
source [file join [file dirname [info script]] kit_libraries.tcl]
# Each session writes its own library copies, since the four run side by side.
read_kit_libraries $platform_dir $corner [file rootname $::env(FLAT_REPORT)]_liberty

# Both netlists, linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(FIELD_NETLIST)
link_design pcl_top

# Parasitics, the partition's own for each copy
read_spef $::env(TOP_SPEF)
set copies 0
for {set index 0} {$index < 8} {incr index} {
  read_spef -path "g_field\\\[$index\\\].u_field" $::env(FIELD_SPEF)
  incr copies
}

report_parasitic_annotation

# Constraints of the mode, counted from the built trees
set ::mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reports
set report $::env(FLAT_REPORT)
set setup [expr {[worst_slack -max] * 1.0}]
set hold [expr {[worst_slack -min] * 1.0}]
set tns [expr {[total_negative_slack -max] * 1.0}]
set file [open $report w]
puts $file "flat timing of pcl_top and $copies partition copies, mode $::mode, corner $corner"
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
set file [open $report a]
puts $file [format "flat: setup %.1f tns %.1f hold %.1f" $setup $tns $hold]
close $file
puts [format "flat: %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $::mode $corner $setup $tns $hold]
