# ECO 2, step 1: release 1.2's supply grid on release 1.1's routed top
#
# The whole supply grid is drawn again by the grid generator with release
# 1.1's spine settings and the ECO's M8, M9 and drops, and checked to keep
# every shape of release 1.1 below M7. Cells, signal and clock wiring are
# not touched here: the data nets that a new shape meets are listed for
# the reroute, and a drop's stack that would meet a clock wire is left out.

source [file join [file dirname [info script]] setup.tcl]
source [file join $top_dir bump_sources.tcl]
source [file join $eco2_dir grid_procs.tcl]

read_db $::env(START_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set out_dir $::env(ECO2_GRID_DIR)
file mkdir $out_dir
set report [open $out_dir/grid.txt w]

# Drop sites: net, x, and the lowest and highest row centre to take a
# stack, in um
set sites {}
set file [open $::env(DROP_SITES)]
foreach line [split [read $file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS}} {
    error "grid: unreadable drop site '$line' in $::env(DROP_SITES)"
  }
  lappend sites $line
}
close $file
if {![llength $sites]} {
  error "grid: no drop sites in $::env(DROP_SITES)"
}

set released [dict create VDD [supply_shapes VDD] VSS [supply_shapes VSS]]

# Clock wiring near the drops
set half_drop [expr {[dbu $drop_width] / 2}]
set spine_yl [$core yMin]
set spine_yh [$core yMax]
set drop_area [list [dbu 0] $spine_yl [dbu 0] $spine_yh]
foreach site $sites {
  lassign $site net x
  set drop_area [list [expr {min([lindex $drop_area 0], [dbu $x] - $half_drop)}] $spine_yl \
                   [expr {max([lindex $drop_area 2], [dbu $x] + $half_drop)}] $spine_yh]
}
set clearance [dbu $clock_margin]
set clock_nets [routed_nets_near $drop_area [dbu 1.0] 1]
set clock_boxes {}
dict for {name net} $clock_nets {
  lappend clock_boxes {*}[wire_boxes $net [concat $drop_layers $drop_cut_layers]]
}
puts $report "clock nets near the drops: [dict size $clock_nets], [llength $clock_boxes] shapes"

# Each drop strap moves by whole M7 tracks, at most four, until it clears
# every clock wire on M7 over the spine's height by the spacing and margin.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_track [$m7 getPitch]
set clock_gap [layer_gaps M7 $clearance]
set placed_sites {}
foreach site $sites {
  lassign $site net x low high
  set found ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set centre [expr {[dbu $x] + $step * $m7_track}]
    set strap [list M7 [expr {$centre - $half_drop}] $spine_yl [expr {$centre + $half_drop}] $spine_yh]
    if {![boxes_meet [list $strap] $clock_boxes $clock_gap]} {
      set found $centre
      break
    }
  }
  if {$found eq ""} {
    puts $report "drop $net at $x um left out: a clock wire on M7 within four tracks"
    continue
  }
  lappend placed_sites [list $net $found [dbu $low] [dbu $high]]
  puts $report [format "drop %s at %.3f um (asked %.3f), rows %.3f to %.3f um" $net [um $found] $x $low $high]
}

# The grid
# Every supply wire and pin of release 1.1 goes, and the generator draws
# the whole grid again.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M3 -width 0.09 -spacing 2.61 -pitch $spine_m3_pitch -offset 1.35
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch $spine_m6_pitch -offset 2.0
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M3}
add_pdn_connect -grid spine -layers {M3 M6}

# Drops come before the upper grid, which ties them to M6 and M8 (a grid
# connects its own shapes and those of the grids before it).
define_pdn_grid -name drops -voltage_domains CORE
foreach site $placed_sites {
  lassign $site net centre
  add_pdn_stripe -grid drops -layer M7 -width $drop_width -pitch $m7_pitch -number_of_straps 1 \
    -offset [um [expr {$centre - [$core xMin]}]] -nets $net
}
add_pdn_connect -grid drops -layers {M2 M7} -cut_pitch 0.078

define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M7 -width 0.544 -spacing 4.856 -pitch $m7_pitch -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid upper -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$m8_first - [um [$core yMin]]}] -allow_out_of_core -extend_to_boundary
set bumps [read_bumps $bump_file]
set bump_pitch [dict get $bumps pitch]
set bump_nets [dict get $bumps columns]
set column_pitch [expr {$bump_pitch * [llength $bump_nets]}]
set first_x [lindex [dict get $bumps first] 0]
for {set column 0} {$column < [llength $bump_nets]} {incr column} {
  set centre [expr {$first_x + $column * $bump_pitch - [um [$core xMin]]}]
  for {set strap 0} {$strap < $m9_straps} {incr strap} {
    set offset [expr {$centre + ($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch}]
    add_pdn_stripe -grid upper -layer M9 -width $m9_width -pitch $column_pitch -offset $offset \
      -nets [lindex $bump_nets $column] -allow_out_of_core -extend_to_boundary
  }
}
add_pdn_connect -grid upper -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells "^${field_master}\$" -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Drops: each strap keeps only the rows asked for, reaching at least one
# M8 strap of its net, and loses every stack that meets a clock wire. The
# generator's shapes on a drop's centre line are its strap and, at each
# height, a stack to a rail (vias from M2 up, with their patches) or a tie
# to an M6 or M8 strap.
proc drop_parts {net_name centre} {
  set straps {}
  set groups [dict create]
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xCenter] != $centre} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDX] == [dbu $::drop_width]} {
        lappend straps $box
      } else {
        dict lappend groups [$box yCenter] $box
      }
    }
  }
  list $straps $groups
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}

proc group_bottom {parts} {
  set bottom ""
  foreach part $parts {
    if {[$part isVia]} {
      set layer [via_bottom $part]
      if {$bottom eq "" || [string range $layer 1 end] < [string range $bottom 1 end]} {
        set bottom $layer
      }
    }
  }
  return $bottom
}

proc part_boxes {parts} {
  set boxes {}
  foreach part $parts {
    if {[$part isVia]} {
      foreach box [$part getViaBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } else {
      lappend boxes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
  }
  return $boxes
}

set clock_gaps [layer_gaps [concat $drop_layers $drop_cut_layers] $clearance]
# Places of release 1.1's vias, where a stack's own via would stand twice
set released_vias [dict create]
foreach net_name {VDD VSS} {
  foreach shape [dict get $released $net_name] {
    if {[lindex $shape 0] eq "via"} {
      dict set released_vias "$net_name [lindex $shape 2] [lindex $shape 3]" 1
    }
  }
}
set stacks_kept 0
set stacks_left_out 0
set drop_records {}
foreach site $placed_sites {
  lassign $site net centre low high
  lassign [drop_parts $net $centre] straps groups
  if {[llength $straps] != 1} {
    error "grid: [llength $straps] drop straps of $net at [um $centre] um, not one"
  }
  # The strap spans the rows asked for and the nearest M8 tie of its net.
  set ties {}
  dict for {y parts} $groups {
    if {[group_bottom $parts] eq "M7"} {
      lappend ties $y
    }
  }
  set span_low $low
  set span_high $high
  set within 0
  foreach tie $ties {
    if {$tie >= $low && $tie <= $high} {
      set within 1
    }
  }
  if {!$within} {
    set nearest ""
    foreach tie $ties {
      set gap [expr {$tie < $low ? $low - $tie : $tie - $high}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $tie
        set nearest_gap $gap
      }
    }
    if {$nearest eq ""} {
      error "grid: the drop of $net at [um $centre] um crosses no M8 strap of its net"
    }
    set span_low [expr {min($low, $nearest)}]
    set span_high [expr {max($high, $nearest)}]
  }
  set strap [lindex $straps 0]
  set strap_low [expr {max([$strap yMin], $span_low - [dbu 0.3])}]
  set strap_high [expr {min([$strap yMax], $span_high + [dbu 0.3])}]
  odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] [$strap xMin] $strap_low [$strap xMax] $strap_high STRIPE
  odb::dbSBox_destroy $strap

  set kept 0
  dict for {y parts} $groups {
    set bottom [group_bottom $parts]
    set stack [expr {$bottom ni {M6 M7}}]
    if {$y < $span_low || $y > $span_high || ($stack && ($y < $low || $y > $high))} {
      set reason ""
    } elseif {[boxes_meet [part_boxes $parts] $clock_boxes $clock_gaps]} {
      set reason "a clock wire"
    } else {
      if {$stack} {
        incr kept
        foreach part $parts {
          if {[$part isVia] && [dict exists $released_vias "$net [$part xCenter] [$part yCenter]"]} {
            odb::dbSBox_destroy $part
          }
        }
      }
      continue
    }
    foreach part $parts {
      odb::dbSBox_destroy $part
    }
    if {$reason ne ""} {
      incr stacks_left_out
      puts $report [format "  %s of %s at (%.3f, %.3f) left out: %s" [expr {$stack ? "stack" : "tie"}] \
                      $net [um $centre] [um $y] $reason]
    }
  }
  incr stacks_kept $kept
  lappend drop_records [list $net $centre $strap_low $strap_high $kept]
  puts $report [format "drop %s at %.3f um: M7 from %.3f to %.3f um, %d stacks to the rails" \
                  $net [um $centre] [um $strap_low] [um $strap_high] $kept]
}
puts $report "stacks: $stacks_kept drawn, $stacks_left_out left out at clock wires"

# The generator stretches the spine's M6 straps to the drops west of them.
# Each goes back to release 1.1's length, and the drops tie to M8 and the
# rails alone.
foreach net_name {VDD VSS} {
  set before [dict get $released $net_name]
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [dbu 100]} {
        continue
      }
      set shape "M6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[lsearch -sorted -exact $before $shape] >= 0} {
        continue
      }
      set restored 0
      foreach old $before {
        lassign $old layer xl yl xh yh
        if {$layer eq "M6" && $yl == [$box yMin] && $yh == [$box yMax] && $xl >= [$box xMin] && $xh <= [$box xMax]} {
          odb::dbSBox_create $swire [$box getTechLayer] $xl $yl $xh $yh STRIPE
          odb::dbSBox_destroy $box
          puts $report [format "M6 strap of %s at %.3f um back to release 1.1's %.3f to %.3f um" \
                          $net_name [um [expr {($yl + $yh) / 2}]] [um $xl] [um $xh]]
          set restored 1
          break
        }
      }
      if {!$restored} {
        error "grid: new M6 strap of $net_name ($shape) has no counterpart in release 1.1"
      }
    }
  }
}

# Release 1.1's shapes below M7 must all stay: every one that differs must
# be a drop's.
set lower {M1 M2 M3 M4 M5 M6}
set drop_centres {}
foreach site $placed_sites {
  lappend drop_centres [lindex $site 1]
}
foreach net_name {VDD VSS} {
  set now [supply_shapes $net_name]
  set before [dict get $released $net_name]
  set lost {}
  foreach shape $before {
    if {[lsearch -sorted -exact $now $shape] < 0} {
      lappend lost $shape
    }
  }
  set lower_lost 0
  foreach shape $lost {
    if {[lindex $shape 0] in $lower} {
      incr lower_lost
      puts $report "  lost: $net_name $shape"
    } elseif {[lindex $shape 0] eq "via"} {
      set name [lindex $shape 1]
      if {![regexp -nocase {^via([6-8])} $name] && ![regexp {^VIA[6-8]} $name]} {
        incr lower_lost
        puts $report "  lost: $net_name $shape"
      }
    }
  }
  puts $report "$net_name: [llength $before] shapes in release 1.1, [llength $now] now, [llength $lost] gone, $lower_lost of them below M7"
  if {$lower_lost} {
    error "grid: $lower_lost shapes of $net_name below M7 differ from release 1.1's; see $out_dir/grid.txt"
  }
}

# Data nets that a new shape meets: a drop strap, a stack or their vias on
# M2 to M7, within the layer's spacing and a margin, so that the router has
# room to move them clear of the rules that hold at line ends and corners
set new_boxes {}
foreach net_name {VDD VSS} {
  set before [dict get $released $net_name]
  foreach record $drop_records {
    lassign $record drop_net centre
    if {$drop_net ne $net_name} {
      continue
    }
    foreach box [supply_boxes $net_name [concat $drop_layers $drop_cut_layers]] {
      lassign $box layer xl yl xh yh
      if {$xl >= $centre - $half_drop && $xh <= $centre + $half_drop} {
        lappend new_boxes $box
      }
    }
  }
}
set area [boxes_bbox $new_boxes]
set gaps [layer_gaps [concat $drop_layers $drop_cut_layers] [dbu $met_margin]]
set met [open $out_dir/met_nets.txt w]
set met_count 0
dict for {name net} [routed_nets_near $area [dbu 0.2] 0] {
  if {[boxes_meet [wire_boxes $net [concat $drop_layers $drop_cut_layers]] $new_boxes $gaps]} {
    puts $met $name
    incr met_count
  }
}
close $met
set clock_met 0
dict for {name net} $clock_nets {
  if {[boxes_meet [wire_boxes $net [concat $drop_layers $drop_cut_layers]] $new_boxes $gaps]} {
    puts $report "  clock net met: $name"
    incr clock_met
  }
}
puts $report "data nets met by the drops: $met_count; clock nets met: $clock_met"
close $report
if {$clock_met} {
  error "grid: $clock_met clock nets meet a drop; see $out_dir/grid.txt"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/grid.odb
write_def $out_dir/grid.def
puts "grid: [llength $placed_sites] drops, $stacks_kept stacks, $met_count data nets to route again"
