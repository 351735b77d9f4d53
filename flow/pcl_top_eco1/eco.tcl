# ECO 1: key parity on release 1.0's routed top
#
# The patch (new ports, registers and logic cones, and the existing sinks
# that take a new cone) comes from the synthesis of the patched RTL. Only new
# cells are placed, on sites that filler cells give up, and every existing
# cell stays where it is.

source [file join [file dirname [info script]] .. pcl_top setup.tcl]
source [file join $top_dir balance.tcl]
source [file join [file dirname [info script]] patch_procs.tcl]
source $::env(ECO_PATCH)

read_top_libraries $corners
read_db $::env(START_DB)
skip_noise_repair
set block [ord::get_db_block]
set db [ord::get_db]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set record [open $final_dir/eco_changes.txt w]

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

# The router follows every edit from here on, so that only the nets that
# change are routed again.
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route -start_incremental

# Ports
# Each key_parity bit enters beside the pins of its field and goes through
# a port buffer, as every key bit does.
set port_buffer_master [$db findMaster $port_buffer]
set port_nets [dict create]
foreach {port direction} $eco_ports {
  if {$direction ne "input"} {
    error "eco: new port $port is an output, which the patch does not place"
  }
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  set buffer [odb::dbInst_create $block $port_buffer_master "eco1_port_buffer_[eco_flat $port]"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "eco1_[eco_flat $port]_buffered"]
  [$buffer findITerm Y] connect $buffered
  dict set port_nets $port $buffered
  place_port_beside_field $port
  puts $record "port $port"
}

# Cells
foreach {name master} $eco_registers {
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "eco: register $name ($master) has no scan twin"
  }
  # The database holds a register's name as reading the synthesized
  # netlist leaves it, with its brackets escaped, which the netlist, DEF
  # and SPEF then write alike.
  odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]
  puts $record "register $name $twin"
}
foreach {name master} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  puts $record "cell $name $master"
}

# Connections
# A register's clock joins the nearest leaf of the tree once it is placed,
# and its scan enable the nearest net of the scan enable tree.
set deferred_clocks {}
foreach {name pin reference} $eco_connections {
  set inst [$block findInst $name]
  if {$pin eq "CLK"} {
    lappend deferred_clocks $inst
    continue
  }
  [$inst findITerm $pin] connect [eco_net $reference]
}
foreach inst [eco_new_registers] {
  [$inst findITerm SE] connect [scan_enable_net]
}

# Existing sinks that take the new logic, and the old cones that are left
# without a load
set removed {}
foreach {kind name pin reference} $eco_changed_sinks {
  if {$kind ne "pin"} {
    error "eco: changed output port $name is not handled"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  puts $record "sink $name/$pin from [$old getName]"
  lappend removed {*}[remove_dead_cone $old]
}
foreach name $removed {
  puts $record "removed $name"
}

# Placement
# New cells start at the mean of their neighbours, with existing cells and
# pins held, and go to free sites nearby once the fillers there are gone.
set new_insts [eco_new_insts]
place_near_neighbours $new_insts 40
set fillers_removed [clear_fillers_around $new_insts 3.0]
puts "eco: [llength $new_insts] new cells, $fillers_removed filler cells removed around them"
legalize_new_cells $new_insts

# Clock, scan enable and buffered sources
foreach inst $deferred_clocks {
  set leaf [nearest_leaf $inst [clock_leaves clk]]
  [$inst findITerm CLK] connect $leaf
  puts $record "clock [$inst getName] [$leaf getName]"
}
foreach inst [eco_new_registers] {
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect [nearest_leaf $inst [scan_enable_leaves]]
}
rehook_to_nearest_buffers $new_insts
stitch_new_registers [eco_new_registers] {10 11 12 13 14} $record
close $record
write_db $final_dir/eco_placed.odb

# Repair
# Only the new cells and nets may change: every released cell is held, so
# that no released cell is resized, moved or removed by repair, and so is
# every released net but those that gained a new pin. Repair may buffer
# these, since their loads and wires have changed anyway. New paths get a
# hold margin of their own, 25 ps: the placement estimates of the key
# parity ports' hold paths came out 15 to 20 ps better than their routed
# timing, which left one new flop short after a trial with the release's
# 5 ps and one with 15 ps.
set eco1_hold_margin 25
set_dont_use $dont_use
set gained [touched_nets $released $released_nets]
set held_nets [dict filter $released_nets script {name value} {
  expr {![dict exists $gained $name]}
}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set drc_report $final_dir/eco_drc.rpt
set report $final_dir/eco_timing.rpt
close [open $report w]
set left {first}
for {set round 1} {$round <= $eco_rounds && [llength $left]} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  hold_released $released $held_nets 1

  # Hold buffers go beside the new flops, where the west edge is crowded
  # with the key's own hold buffers, so the fillers around every new cell
  # give way first.
  clear_fillers_around [eco_new_insts] 4.0
  repair_design_with_test_nets
  if {$round == 1 || [lsearch -glob $left setup/*] >= 0} {
    repair_timing -setup -setup_margin 0
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco1_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set added [eco_new_insts]
  clear_fillers_around $added 1.0
  legalize_new_cells $added

  # Every net with a new or moved pin is routed again.
  set touched [touched_nets $released $released_nets]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement -prefix ECO1_FILL_${round}_ $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $drc_report
  puts "eco: round $round, [llength $added] new cells, [dict size $touched] nets routed again"

  hold_released $released $held_nets 0

  # Extraction drops the router's patches, so the design is written first.
  write_db $final_dir/$design_name.odb
  write_def $final_dir/$design_name.def
  write_verilog $final_dir/$design_name.v
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
  set left [remaining_after_round $report "round $round"]
}
write_chain_report $::env(RELEASED_SCAN_REPORT) {10 11 12 13 14} $final_dir/scan_chains.txt

# Checks
check_supplies
set file [open $drc_report]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "eco: $violations routing violations, left: [expr {[llength $left] ? $left : "nothing"}]"

set balance $final_dir/clock_balance.rpt
close [open $balance w]
puts [format "eco: worst clock gap %.1f ps" [clock_balance $balance]]
report_clock_skew -digits 1 -include_internal_latency > $final_dir/clock_skew.rpt
report_cell_usage > $final_dir/cells.rpt
write_spef $final_dir/$design_name.spef
