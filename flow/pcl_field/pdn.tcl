source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, a mesh of M5 and M6 over them. The M6 straps are the
# partition's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins $reserved_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 straps
# The rails are thin (28 ohm/um for M1 and M2 together), so a clock or SRAM
# buffer at a channel edge would drop millivolts on the rail alone. A pair
# therefore stands m5_row_inset inside every row end beside a macro, and
# the rest are spread evenly at most m5_pitch apart. Every channel edge is
# an SRAM pin edge, and the inset leaves the wires to those pins room to
# change M4 tracks after the last via stack. Row ends of two channels that
# lie within 0.6 um of each other share one pair, inside both.
set die_width [um [[$block getDieArea] xMax]]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set row_starts {}
set row_ends {}
foreach row [$block getRows] {
  set x0 [um [[$row getBBox] xMin]]
  set x1 [um [[$row getBBox] xMax]]
  if {$x0 > 1.0} {
    lappend row_starts $x0
  }
  if {$x1 < $die_width - 1.0} {
    lappend row_ends $x1
  }
}
set edge_pairs {}
set previous ""
foreach x [lsort -real -unique $row_starts] {
  set left [expr {$x + $m5_row_inset}]
  if {$previous ne "" && $x - $previous < 0.6} {
    set edge_pairs [lreplace $edge_pairs end end $left]
  } else {
    lappend edge_pairs $left
  }
  set previous $x
}
set previous ""
foreach x [lsort -real -unique $row_ends] {
  if {$previous eq "" || $x - $previous >= 0.6} {
    lappend edge_pairs [expr {$x - $m5_row_inset - $pair_width}]
  }
  set previous $x
}
set anchors [concat [list $m5_die_inset] [lsort -real $edge_pairs] \
  [list [expr {$die_width - $m5_die_inset - $pair_width}]]]
set m5_pairs [list [lindex $anchors 0]]
foreach previous [lrange $anchors 0 end-1] next [lrange $anchors 1 end] {
  if {$next - $previous < 2 * $pair_width} {
    error "pdn: M5 pairs at $previous and $next um would touch"
  }
  set count [expr {int(ceil(($next - $previous) / $m5_pitch - 1e-6))}]
  for {set i 1} {$i <= $count} {incr i} {
    lappend m5_pairs [expr {$previous + $i * ($next - $previous) / $count}]
  }
}
foreach left $m5_pairs {
  set centre [expr {round(($left + $m5_width / 2) * 1000) / 1000.0}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $centre -number_of_straps 1
}
puts [format "pdn: %d M5 pairs, %d of them at row ends beside macros" \
  [llength $m5_pairs] [llength $edge_pairs]]

# M6 straps
# Inside a band only the M5 straps carry the current, from the M6 straps on
# either side. The outer pairs of each free region stand m6_band_gap from a
# band (23 tracks, where wires that cross the band on M5 turn onto M6),
# m6_die_gap from the south edge and m6_pin_gap from the north edge. Each
# region keeps the count of pairs that m6_pitch gives it, except the one
# above the last band, which keeps m6_north_pairs. The rule vector crosses
# the rule SRAMs there on M6, the only free horizontal layer over them, and
# a third pair overflowed global routing.
set height [um [[$block getDieArea] yMax]]
set low 0.0
set low_gap $m6_die_gap
foreach band [concat [reserved_bands] [list [list [dbu $height] [dbu $height]]]] {
  lassign [lmap y $band { um $y }] high next
  set high_gap [expr {$high >= $height ? $m6_pin_gap : $m6_band_gap}]
  set first [expr {$low + $low_gap + $m6_width / 2}]
  set last [expr {$high - $high_gap - 1.5 * $m6_width - $m6_spacing}]
  set count [expr {max(2, round(($high - $low) / $m6_pitch))}]
  if {$high >= $height} {
    set count $m6_north_pairs
  }
  for {set i 0} {$i < $count} {incr i} {
    set centre [expr {round(($first + $i * ($last - $first) / ($count - 1)) * 1000) / 1000.0}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
      -offset $centre -number_of_straps 1
  }
  puts [format "pdn: %d M6 pairs from %.3f to %.3f um" $count $low $high]
  set low $next
  set low_gap $m6_band_gap
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Extra M5 straps across each SRAM's M4 supply bars, which run the full
# width of the macro.
define_pdn_grid -name sram -macro -cells "^([join $sram_masters |])\$" -halo 0
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_strap_pitch \
  -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The grid also makes pins where rails and M5 straps reach the edge. The top
# joins the partition on M6 alone, so the pins keep only their M6 shapes.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $reserved_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

check_supplies

save_stage 3_pdn
