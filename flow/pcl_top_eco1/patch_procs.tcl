# Procedures of the ECO stage

proc eco_flat {name} {
  string map {[ _ ] {} \\ {} . _ $ _} $name
}

proc released_inst {inst} {
  dict exists $::released [$inst getName]
}

# Cells that the ECO added, fillers aside
proc eco_new_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![released_inst $inst] && ![is_filler $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_new_registers {} {
  set found {}
  foreach {name master} $::eco_registers {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The database net of a reference of the patch: a new net, a pin of a
# released cell, or a port
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the released database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net in the released database"
      }
      return $net
    }
    port {
      if {[dict exists $::port_nets $name]} {
        return [dict get $::port_nets $name]
      }
      error "eco: the patch reads released port $name, which it does not handle"
    }
  }
  error "eco: reference $reference"
}

# Logic left without a load once a sink has moved to new logic. Its
# registers, blocks and ports stay, and the nets that lose a load are kept
# for routing.
proc remove_dead_cone {net} {
  set removed {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      dict set ::lost_loads [$net getName] 1
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]] || [string match ICG* [[$inst getMaster] getName]]} {
      dict set ::lost_loads [$net getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# Key parity pins
# Bit i goes on the west edge at the free M4 track nearest the middle of
# field i's key_data pins, two tracks clear of every pin and strap.
proc place_port_beside_field {port} {
  set block [ord::get_db_block]
  if {![regexp {^key_parity\[(\d+)\]$} $port -> field]} {
    error "eco: no field for port $port"
  }
  set layer_name M4
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set ys {}
  set size {}
  foreach bit [lrange [lsort -integer [list_range [expr {32 * $field}] [expr {32 * $field + 31}]]] 0 end] {
    foreach bpin [[$block findBTerm "key_data\[$bit\]"] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
      }
    }
  }
  if {$size eq ""} {
    error "eco: no $layer_name pin of field $field to copy"
  }
  set centre [mean $ys]
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == 0} {
          lappend taken [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $size 0]} {
          lappend taken [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set clearance [expr {2 * [$layer getPitch]}]
  set half [expr {[lindex $size 1] / 2}]
  set spine [$block getCoreArea]
  set best ""
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y - $half < [$spine yMin] || $y + $half > [$spine yMax]} {
      continue
    }
    if {$best ne "" && abs($y - $centre) >= abs($best - $centre)} {
      continue
    }
    set free 1
    foreach range $taken {
      lassign $range low high
      if {$y + $half + $clearance > $low && $y - $half - $clearance < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      set best $y
    }
  }
  if {$best eq ""} {
    error "eco: no free $layer_name track on the west edge for $port"
  }
  place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
    -location [list [um [expr {[lindex $size 0] / 2}]] [um $best]] \
    -pin_size [list [um [lindex $size 0]] [um [lindex $size 1]]]
  puts [format "eco: %s on %s at y %.3f um, field middle %.3f um" $port $layer_name [um $best] [um $centre]]
}

proc mean {values} {
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {round(double($sum) / [llength $values])}
}

proc list_range {first last} {
  set values {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend values $i
  }
  return $values
}

# Centre of an instance or a port pin, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# Clock, scan enable and ties are left out of placement by neighbours.
proc placement_net {net} {
  expr {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]
        && [$net getName] ne [[scan_enable_net] getName]}
}

# New cells start at the mean position of what they connect to. A released
# net pulls with its driver alone, so that a new load of a long net sits
# near its source; a new net pulls with every pin.
proc place_near_neighbours {insts iterations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  for {set round 0} {$round < $iterations} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![placement_net $net]} {
          continue
        }
        set released [dict exists $::released_nets [$net getName]]
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {$released && ![$other isOutputSignal]} {
            continue
          }
          lassign [inst_centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set centre [bterm_centre $bterm]
          if {$centre ne ""} {
            lappend xs [lindex $centre 0]
            lappend ys [lindex $centre 1]
          }
        }
      }
      if {![llength $xs]} {
        continue
      }
      set x [mean $xs]
      set y [mean $ys]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc is_filler {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Filler cells within margin (um) of each new cell's start, and one row
# above and below, give way.
proc clear_fillers_around {insts margin} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [dbu $margin]
  set windows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach}] [expr {$y - $row_height}] \
      [expr {$x + [[$inst getMaster] getWidth] + $reach}] [expr {$y + 2 * $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Legal sites for the new cells alone: every other cell is locked meanwhile.
proc legalize_new_cells {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaf nets of the clock tree of a clock port: the nets of released
# registers' clock pins that a buffer drives
proc clock_leaves {port} {
  if {[info exists ::clock_leaf_cache($port)]} {
    return $::clock_leaf_cache($port)
  }
  set leaves [dict create]
  foreach inst [insts_of_master SDF*] {
    if {![released_inst $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_port $net] eq $port} {
      dict set leaves [$net getName] [list $net [inst_centre [$driver getInst]]]
    }
  }
  set ::clock_leaf_cache($port) $leaves
  return $leaves
}

# Leaf nets of the scan enable tree: the nets of released flops' SE pins
proc scan_enable_leaves {} {
  if {[info exists ::scan_enable_leaf_cache]} {
    return $::scan_enable_leaf_cache
  }
  set leaves [dict create]
  foreach inst [insts_of_master SDF*] {
    if {![released_inst $inst]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set leaves [$net getName] [list $net [inst_centre [$driver getInst]]]
    }
  }
  set ::scan_enable_leaf_cache $leaves
  return $leaves
}

proc nearest_leaf {inst leaves} {
  set here [inst_centre $inst]
  set best ""
  dict for {name entry} $leaves {
    lassign $entry net place
    set span [distance $here $place]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net to join"
  }
  return $best
}

# A net and the nets that buffers copy it to
proc buffered_copies {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [released_inst $inst]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
        }
      }
    }
  }
  return $found
}

proc nearest_equivalent {net inst} {
  set here [inst_centre $inst]
  set best $net
  set best_span ""
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq ""} {
      continue
    }
    set span [distance $here [inst_centre [$driver getInst]]]
    if {$best_span eq "" || $span < $best_span} {
      set best $copy
      set best_span $span
    }
  }
  return $best
}

# A new load of a released net takes the nearest buffered copy of it.
proc rehook_to_nearest_buffers {insts} {
  set moved 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::released_nets [$net getName]]} {
        continue
      }
      set copy [nearest_equivalent $net $inst]
      if {$copy ne $net} {
        $iterm disconnect
        $iterm connect $copy
        incr moved
      }
    }
  }
  puts "eco: $moved new loads moved to a nearer buffered copy of their net"
}

# Scan chains
# The links of a chain: the net that reaches each flop's scan input, with
# the place of its driver and of the flop
proc chain_links {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set links {}
  for {set count 0} {$count < 4000} {incr count} {
    set next [chain_next $net]
    if {$next eq ""} {
      return $links
    }
    set driver [net_driver $net]
    set from [expr {$driver eq "" ? [inst_centre [$next getInst]] : [inst_centre [$driver getInst]]}]
    lappend links [list $index $net $next $from [inst_centre [$next getInst]]]
    set net [[[$next getInst] findITerm QN] getNet]
  }
  error "eco: chain $index does not end"
}

# The scan input that a chain net reaches, through buffers and inverters.
# Repair also used clock inverters (CKINVDC) on some chain links.
proc chain_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
  }
  return ""
}

# New flops go on the top's clk chains in pairs, so that every chain keeps
# its polarity, each pair where it adds the least wire.
proc stitch_new_registers {insts chains record} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend keyed [list $x [$inst getName] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  if {[llength $ordered] % 2} {
    error "eco: an odd number of new flops can't go on the chains in pairs"
  }
  set links {}
  foreach index $chains {
    lappend links {*}[lrange [chain_links $index] 1 end]
  }
  foreach {first second} $ordered {
    set a [inst_centre $first]
    set b [inst_centre $second]
    set best ""
    foreach link $links {
      lassign $link index net load from to
      set cost [expr {[distance $from $a] + [distance $a $b] + [distance $b $to] - [distance $from $to]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $link
        set best_cost $cost
      }
    }
    lassign $best index net load from to
    $load disconnect
    [$first findITerm SI] connect $net
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    $load connect [[$second findITerm QN] getNet]
    set links [lsearch -all -inline -not -exact $links $best]
    lappend links [list $index [[$second findITerm QN] getNet] $load $b $to]
    puts $record "chain $index [$first getName] [$second getName] before [[$load getInst] getName]"
  }
}

# Scan report of the top's clk chains, as the stitching writes it
proc write_chain_report {released_report chains file} {
  set in [open $released_report]
  set lines [split [read $in] \n]
  close $in
  set out [open $file w]
  set skip 0
  foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> index]} {
      set skip [expr {$index in $chains}]
    }
    if {$skip || $line eq ""} {
      if {[regexp {^end (\d+) } $line -> index] && $index in $chains} {
        set ends($index) $line
      }
      continue
    }
    puts $out $line
  }
  foreach index $chains {
    set links [chain_links $index]
    puts $out "chain $index clock clk length [llength $links]"
    set position 0
    foreach link $links {
      set inst [[lindex $link 2] getInst]
      puts $out "  $position [expr {$position % 2 ? "same" : "inverted"}] [$inst getName]"
      incr position
    }
    puts $out $ends($index)
  }
  close $out
}

# Repair holds every released cell where it is and as it is, and the
# released nets given. Repair legalizes the cells that it adds, and shifts
# unlocked neighbours for them even when they are dont_touch.
proc hold_released {insts nets flag} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $insts [$inst getName]] || [is_filler $inst]} {
      continue
    }
    $inst setDoNotTouch $flag
    if {$flag && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_by_hold $inst
    }
  }
  if {!$flag && [info exists ::locked_by_hold]} {
    foreach inst $::locked_by_hold {
      $inst setPlacementStatus PLACED
    }
    unset ::locked_by_hold
  }
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $flag
    }
  }
}

# Nets with a pin of a new cell, and released nets that lost a load
proc touched_nets {insts nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {[info exists ::lost_loads]} {
    foreach name [dict keys $::lost_loads] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
  }
  return $touched
}

# Setup below 0, hold below 2 ps with the scan enable free, or slew,
# capacitance or fanout over the limits with both test ports free
proc remaining_after_round {report title} {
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
    if {$hold < 2} {
      lappend found hold/$corner
    }
    set line [format "%s: setup %.1f, hold with scan_en free %.1f (ps)" $corner $setup $hold]
    puts $file $line
    puts "eco: $title, $line"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach check {slew capacitance fanout} {
    set count [sta::max_${check}_violation_count]
    puts $file "$check violations: $count"
    if {$count} {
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
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $found
}
