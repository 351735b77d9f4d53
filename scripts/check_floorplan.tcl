# Holds a placed partition to its floorplan and scan targets (PLACED_DEF, SCAN_REPORT)

source [file join [file dirname [info script]] .. flow pcl_field setup.tcl]

read_platform
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Utilization and aspect
set area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    incr tap_count
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_window low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.3f of the core in cells and macros, window %s to %s" $utilization $low $high]
set aspect [expr {$width / $height}]
lassign $aspect_window low high
verdict aspect [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.2f x %.2f um, %.3f:1, window %s to %s" $width $height $aspect $low $high]

# Threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
verdict slvt [expr {$share <= $slvt_share}] [format "%d of %d cells SLVT (%.3f), at most %.2f" $slvt $cells $share $slvt_share]

# Pins
set off_edge {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $reserved_layer} {
          lappend off_edge [$bterm getName]
        }
        incr supply_pins
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax] || [layer_level [[$box getTechLayer] getName]] > [layer_level $max_layer]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
verdict pins [expr {![llength $off_edge]}] \
  "[llength [$block getBTerms]] ports and $supply_pins supply pin shapes, [llength $off_edge] signal pins off the north edge or above $max_layer or supply pins off $reserved_layer [lrange $off_edge 0 4]"

# Macros
# The trie chain runs west to east in key order along the south edge, in
# pairs whose first SRAM is mirrored. Rule SRAMs stand against the north
# edge in pairs from the east end, the eastern one unmirrored.
set wrong {}
set trie [srams_by_key_stage {fakeram7_256x32 fakeram_256x64}]
set west -1
set index 0
foreach inst $trie {
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected || [$box yMin] != [$core yMin] || [$box xMin] <= $west} {
    lappend wrong "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
  }
  set west [$box xMin]
  incr index
}
set rules [lmap entry [lsort -integer -decreasing -index 0 [lmap inst [insts_of_master fakeram_256x128] {
  list [[$inst getBBox] xMin] $inst
}]] { lindex $entry 1 }]
set index 0
foreach inst $rules {
  set box [$inst getBBox]
  set lone [expr {$index == [llength $rules] - 1 && $index % 2 == 0}]
  set expected [expr {$index % 2 && !$lone ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected || [um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
    lappend wrong "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
  }
  incr index
}
set channels {}
foreach {first second} [concat $trie [lreverse $rules]] {
  if {$second eq ""} {
    continue
  }
  set gap [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
  lappend channels [format %.2f $gap]
  if {$gap < $channel_min} {
    lappend wrong "channel of [format %.2f $gap] um after [$first getName]"
  }
}
verdict macros [expr {![llength $wrong]}] \
  "[llength $trie] trie and [llength $rules] rule SRAMs, channels $channels um [lrange $wrong 0 3]"

# Keep-outs and taps
set near {}
set short {}
set untapped 0
set halo [dbu [expr {$macro_halo - 0.01}]]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      lappend near [$row getName]
    }
  }
  if {[um [$box dx]] < $row_min_width} {
    lappend short [$row getName]
  }
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
verdict keep-outs [expr {![llength $near] && ![llength $short] && !$untapped}] \
  "[llength [$block getRows]] rows, $tap_count taps, [llength $near] inside a macro halo, [llength $short] under $row_min_width um, $untapped without a tap"

# Scan chains
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], on one
# clock, with an even number of inversions, and never ends on a
# synchronizer's first stage. Buffers and inverters that repair put on the
# way are followed.
proc next_on_chain {net out} {
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq $out} {
      return [list end "" $inversions]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue [list $next [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return [list none "" 0]
}

set chained {}
set problems {}
set lengths {}
set scan_file [open $::env(SCAN_REPORT)]
set chain_clocks {}
foreach line [split [read $scan_file] \n] {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
close $scan_file
dict for {index clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inversions 0
  set last ""
  while 1 {
    lassign [next_on_chain $net $out] kind next through
    incr inversions $through
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "none"} {
      lappend problems "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[dict exists $chained [$next getName]]} {
      lappend problems "chain $index loops at [$next getName]"
      break
    }
    dict set chained [$next getName] $index
    if {[clock_port [[$next findITerm CLK] getNet]] ne $clock} {
      lappend problems "[$next getName] on chain $index is not clocked by $clock"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
    incr inversions
  }
  if {$inversions % 2} {
    lappend problems "chain $index inverts"
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    lappend problems "chain $index ends on [$last getName]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] ($name) is on no chain"
    }
  }
}
verdict scan [expr {[dict size $chain_clocks] >= 2 && ![llength $problems]}] \
  "$flops flops, chains of $lengths on [dict values $chain_clocks] [lrange $problems 0 3]"

# Routing layers
set high {}
if {[layer_level $max_layer] > [layer_level M6]} {
  lappend high "setting $max_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level M6]} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_level M6]} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
verdict layers [expr {![llength [lsort -unique $high]]}] \
  "signal layers $min_layer to $max_layer [lrange [lsort -unique $high] 0 3]"

# M6 bands
set layer [$tech findLayer $reserved_layer]
set track_ys [[$block findTrackGrid $layer] getGridY]
set reserved 0
set bands {}
set band_problems {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  lappend bands [list [$box yMin] [$box yMax]]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    lappend band_problems "band at [um [$box yMin]] does not cross the partition"
  }
}
foreach y $track_ys {
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          incr straps
        }
      }
    }
  }
}
set share [expr {double($reserved) / [llength $track_ys]}]
verdict m6-bands [expr {$share >= $reserved_share - 1e-9 && $straps == 0 && ![llength $band_problems]}] \
  [format "%d of %d %s tracks reserved (%.3f) in %d bands, %d straps inside" \
    $reserved [llength $track_ys] $reserved_layer $share [llength $bands] $straps]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
