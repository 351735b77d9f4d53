source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir scan_chains.tcl]
source [file join $top_dir bump_sources.tcl]

load_top_stage 3_pdn
set_dont_use $dont_use

# First placement, for the scan order
# It is neither timing nor routability driven, so that no buffer lands on
# the scan and ring nets that the stitching follows.
global_placement -density $place_density

stitch_top_chains $field_scan_chains $top_clk_chains $top_ring_chains $results_dir/scan_chains.txt

# Placement with the chains
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_supplies
check_constraints $results_dir/4_place_check_setup.rpt

# Timing
# Slow corner with derates and uncertainty, on estimated wires, ideal
# clocks and the partition's timing model.
proc cells_named {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  get_cells $names
}

proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}

set fields [get_cells [lmap inst [insts_of_master $field_master] { $inst getName }]]
set field_inputs [get_pins -of_objects $fields -filter "name =~ field_*"]
set field_outputs [get_pins -of_objects $fields -filter "name =~ match_*"]

set report $results_dir/4_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
heading $report "Key register to partition inputs"
report_checks -path_delay max -to $field_inputs -fields {slew cap fanout} -digits 1 >> $report
heading $report "Partition outputs to column AND"
report_checks -path_delay max -through $field_outputs -fields {slew cap fanout} -digits 1 >> $report
heading $report "Column AND to half AND"
report_checks -path_delay max -to [cells_named u_half_*] -fields {fanout} -digits 1 >> $report
heading $report "Half AND to group priority"
report_checks -path_delay max -to [cells_named u_priority.*] -fields {fanout} -digits 1 >> $report
heading $report "Group priority to result register"
report_checks -path_delay max -to [cells_named u_result.*] -fields {fanout} -digits 1 >> $report
heading $report "Result register to ports"
report_checks -path_delay max -to [get_ports result_*] -fields {fanout} -digits 1 >> $report
report_cell_usage > $results_dir/4_place_cells.rpt

# Static drop
# Each partition draws its peak power at its own M6 pins. The M8 and M9
# straps have no resistance in the platform, so they get that of M7.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach inst [insts_of_master $field_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$field_peak_mw * 1e-3}]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set bumps [read_bumps $bump_file]
set landing [dict get $bumps landing]
set wires {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $landing} {
        lappend wires [list $net [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
# Each feed point is a square as wide as its strap, as sign-off takes it.
set points [landing_points $bumps [bump_sites $bumps [um [$die xMax]] [um [$die yMax]]] $wires]
set supply [dict create VDD $supply_volts VSS 0.0]
foreach net {VDD VSS} {
  set file [open $results_dir/4_place_$net.vsrc w]
  foreach point $points {
    lassign $point point_net x y
    if {$point_net eq $net} {
      puts $file "$x, $y, 1.6, [dict get $supply $net]"
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $results_dir/4_place_$net.vsrc \
    -voltage_file $results_dir/4_place_$net.voltage.csv
}

save_stage 4_place
