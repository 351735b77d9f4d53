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
# Routed nets beside clock wires
# Every net that the ECO routed again must keep a clock net's non-default
# spacing from that net's wires on M3 to M7, as the keep-outs of the
# reroute make it. Closer pairs on M2, beside the cells' pins, are listed.
source [file join $eco2_dir grid_procs.tcl]
set routed {}
set file [open $::env(ECO2_ROUTED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  lappend routed [[ord::get_db_block] findNet $name]
}
close $file
set tech [ord::get_db_tech]
set near [open $final_dir/clock_spacing.rpt w]
set close_upper 0
foreach clock [[ord::get_db_block] getNets] {
  set rule [$clock getNonDefaultRule]
  if {[$clock getSigType] ne "CLOCK" || $rule eq "NULL"} {
    continue
  }
  set gaps [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    if {$layer in {M2 M3 M4 M5 M6 M7}} {
      dict set gaps $layer [$layer_rule getSpacing]
    }
  }
  set clock_box [[$clock getWire] getBBox]
  set clock_area [list [$clock_box xMin] [$clock_box yMin] [$clock_box xMax] [$clock_box yMax]]
  set clock_shapes ""
  foreach net $routed {
    set box [[$net getWire] getBBox]
    if {![bbox_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $clock_area [dbu 0.2]]} {
      continue
    }
    if {$clock_shapes eq ""} {
      set clock_shapes [wire_boxes $clock [dict keys $gaps]]
    }
    foreach shape [wire_boxes $net [dict keys $gaps]] {
      foreach other $clock_shapes {
        set layer [lindex $shape 0]
        if {[lindex $other 0] eq $layer && [box_gap $shape $other] < [dict get $gaps $layer]} {
          puts $near [format "%s %s %s gap %.3f um" [$net getName] [$clock getName] $layer [um [box_gap $shape $other]]]
          if {$layer ne "M2"} {
            incr close_upper
          }
        }
      }
    }
  }
}
close $near
puts "eco2: $close_upper shapes of routed nets within a clock's non-default spacing on M3 to M7"
if {$close_upper} {
  error "eco2: routed nets within a clock net's non-default spacing, see $final_dir/clock_spacing.rpt"
}

set balance $final_dir/clock_balance.rpt
close [open $balance w]
puts [format "eco2: worst clock gap %.1f ps" [clock_balance $balance]]
if {[llength $short]} {
  error "eco2: $short short of setup 0 or hold $eco2_hold_margin ps, see $report"
}
