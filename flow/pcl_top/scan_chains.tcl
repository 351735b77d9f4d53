# Scan chains of the top, threaded through the partitions' own chains

proc field_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Partitions by field index, from their instance names
proc fields_by_index {master} {
  set fields [dict create]
  foreach inst [insts_of_master $master] {
    if {![regexp {g_field\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "scan: no field index in [$inst getName]"
    }
    dict set fields $index $inst
  }
  return $fields
}

# Partitions in ring order: each one's ring input is driven by the one
# before it, and the first by a register of the top.
proc ring_order {fields} {
  set next [dict create]
  set first ""
  dict for {index inst} $fields {
    set net [[field_pin $inst ring_in_valid] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set first $inst
    } else {
      dict set next [$driver getName] $inst
    }
  }
  set order {}
  set inst $first
  while {$inst ne "" && [llength $order] <= [dict size $fields]} {
    lappend order $inst
    set name [$inst getName]
    set inst [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
  }
  if {[llength $order] != [dict size $fields]} {
    error "scan: ring order covers [llength $order] of [dict size $fields] partitions"
  }
  return $order
}

# Whether a flop's output reaches an input of a block through logic alone
proc feeds_block {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach name [dict keys [data_stages [list $net] 0]] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# A segment must not end on a flop that also feeds a partition: the timing
# model then sees the partition's scan input and that data input switch
# as one, which it cannot represent. The last flop that feeds none and is
# no synchronizer's first stage moves to the end.
proc ends_off_blocks {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    if {![string match *stage1_q* [$inst getName]] && ![feeds_block $inst]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: every flop of the segment feeds a partition"
  }
  lappend order [lindex $order $i]
  lreplace $order $i $i
}

# Stitch flops from a net into a partition pin. The segment ends on a cell
# of its own, an inverter after an odd number of flops and a buffer after
# an even one, so that it passes its input unchanged and the partition's
# scan input never shares a net with one of its data inputs, which its
# timing model could not tell apart.
proc splice_segment {chain flops start_net target report} {
  set block [ord::get_db_block]
  set order [ends_off_blocks [scan_order $flops 10.0]]
  set previous $start_net
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $report "  $position [expr {$position % 2 ? "true" : "inverted"}] [$inst getName]"
    incr position
  }
  set master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set end [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_segment_end_$chain"]
  lassign [[lindex $order end] getLocation] x y
  $end setLocation $x $y
  $end setPlacementStatus PLACED
  [$end findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_segment_out_$chain"]
  [$end findITerm Y] connect $previous
  $target disconnect
  $target connect $previous
}

proc stitch_top_chains {master report_file} {
  set block [ord::get_db_block]
  set fields [fields_by_index $master]

  set domain [dict create]
  foreach inst [insts_of_master SDF*] {
    dict lappend domain [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $domain $clock]} {
      error "scan: no scan flop of the top is clocked by $clock"
    }
  }

  # Eight shares of the clk flops: four groups from west to east, each
  # split at its middle row between the lower and the upper partition.
  set keyed {}
  foreach inst [dict get $domain clk] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set shares [dict create]
  for {set column 0} {$column < 4} {incr column} {
    set group [lrange $keyed [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
    set group [lsort -integer -index 1 $group]
    set half [expr {[llength $group] / 2}]
    dict set shares $column [lmap entry [lrange $group 0 [expr {$half - 1}]] { lindex $entry 2 }]
    dict set shares [expr {$column + 4}] [lmap entry [lrange $group $half end] { lindex $entry 2 }]
  }

  # Top chain i is a share of the top's clk flops and then partition i's
  # clk chain. The netlist ties scan_in[i] straight to that partition, so
  # the share is spliced in between.
  set report [open $report_file w]
  for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $fields $index]
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    puts $report "chain $index clock clk top [llength [dict get $shares $index]] then [$inst getName] scan_in\[0\]"
    splice_segment $index [dict get $shares $index] $port_net [field_pin $inst {scan_in[0]}] $report
  }

  # Chain 8 is the top's ring_clk flops and then the partitions' ring_clk
  # chains in ring order. The netlist hangs every ring chain on scan_in[8],
  # and only the last one drives scan_out[8].
  set ring [ring_order $fields]
  set port_net [[$block findBTerm "scan_in\[8\]"] getNet]
  set first [lindex $ring 0]
  puts $report "chain 8 clock ring_clk top [llength [dict get $domain ring_clk]] then [join [lmap inst $ring { $inst getName }] { }]"
  splice_segment 8 [dict get $domain ring_clk] $port_net [field_pin $first {scan_in[1]}] $report
  foreach previous [lrange $ring 0 end-1] inst [lrange $ring 1 end] {
    set target [field_pin $inst {scan_in[1]}]
    $target disconnect
    $target connect [output_net $previous {scan_out[1]}]
  }
  set last [[field_pin [lindex $ring end] {scan_out[1]}] getNet]
  if {![llength [$last getBTerms]]} {
    error "scan: the last partition of the ring does not drive scan_out\[8\]"
  }
  close $report
  remove_unloaded_ties
}
