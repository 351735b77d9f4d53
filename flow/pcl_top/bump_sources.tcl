# Supply bumps over the die, and the sign-off power sources at them
#   tclsh bump_sources.tcl ?-pad UM? BUMPS DEF OUTPUT

proc read_bumps {file} {
  set bumps [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set bumps [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach key {pitch first columns landing pad} {
    if {![dict exists $bumps $key]} {
      error "bumps: $file has no $key"
    }
  }
  return $bumps
}

# Every bump whose centre lies on the die, as {net x y}. Columns take the
# nets in turn from the first column on.
proc bump_sites {bumps width height} {
  set pitch [dict get $bumps pitch]
  lassign [dict get $bumps first] x0 y0
  set nets [dict get $bumps columns]
  set sites {}
  for {set column 0} {$x0 + $column * $pitch < $width} {incr column} {
    set net [lindex $nets [expr {$column % [llength $nets]}]]
    for {set row 0} {$y0 + $row * $pitch < $height} {incr row} {
      lappend sites [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $sites
}

# Feed points where a bump's pad lands on the grid: on every strap of the
# bump's net under the pad, at the pad's centre line and near both of its
# ends along the strap. Wires are {net xlow ylow xhigh yhigh} on the
# landing layer.
proc landing_points {bumps sites wires} {
  set half [expr {[dict get $bumps pad] / 2.0}]
  if {$half == 0} {
    return [centre_points $bumps $sites $wires]
  }
  set points {}
  foreach site $sites {
    lassign $site net x y
    set found 0
    foreach wire $wires {
      lassign $wire wire_net xlow ylow xhigh yhigh
      if {$wire_net ne $net || $xhigh < $x - $half || $xlow > $x + $half
          || $yhigh < $y - $half || $ylow > $y + $half} {
        continue
      }
      if {$yhigh - $ylow >= $xhigh - $xlow} {
        set along [expr {$half - ($xhigh - $xlow) / 2}]
        set centre [expr {($xlow + $xhigh) / 2}]
        foreach step [list [expr {-$along}] 0 $along] {
          set at [expr {min(max($y + $step, $ylow), $yhigh)}]
          lappend points [list $net $centre $at]
        }
      } else {
        set along [expr {$half - ($yhigh - $ylow) / 2}]
        set centre [expr {($ylow + $yhigh) / 2}]
        foreach step [list [expr {-$along}] 0 $along] {
          set at [expr {min(max($x + $step, $xlow), $xhigh)}]
          lappend points [list $net $at $centre]
        }
      }
      incr found
    }
    if {!$found} {
      error "bumps: no $net strap under the bump at ($x, $y)"
    }
  }
  lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 [lsort -unique $points]]]
}

# A pad of 0 feeds each bump at one point: on the centre line of the strap
# of its net nearest the bump's centre, level with the centre. Ties go to
# the strap further west, or further south.
proc centre_points {bumps sites wires} {
  set reach [expr {[dict get $bumps pitch] / 2.0}]
  set wires [lsort -real -index 2 [lsort -real -index 1 $wires]]
  set points {}
  foreach site $sites {
    lassign $site net x y
    set nearest {}
    foreach wire $wires {
      lassign $wire wire_net xlow ylow xhigh yhigh
      if {$wire_net ne $net} {
        continue
      }
      set distance [expr {hypot(max($xlow - $x, $x - $xhigh, 0), max($ylow - $y, $y - $yhigh, 0))}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $xlow $ylow $xhigh $yhigh]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $reach} {
      error "bumps: no $net strap within $reach um of the bump at ($x, $y)"
    }
    lassign $nearest distance xlow ylow xhigh yhigh
    if {$yhigh - $ylow >= $xhigh - $xlow} {
      lappend points [list $net [expr {($xlow + $xhigh) / 2}] [expr {min(max($y, $ylow), $yhigh)}]]
    } else {
      lappend points [list $net [expr {min(max($x, $xlow), $xhigh)}] [expr {($ylow + $yhigh) / 2}]]
    }
  }
  lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 [lsort -unique $points]]]
}

# Die size and the supply straps of one layer, from a DEF
proc read_def_grid {def layer} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    error "bumps: no die area in $def"
  }
  set wires {}
  set special [string range $text [string first "\nSPECIALNETS" $text] [string first "\nEND SPECIALNETS" $text]]
  regsub -all {\n\s*- } $special \x01 special
  foreach net_text [lrange [split $special \x01] 1 end] {
    set net [lindex $net_text 0]
    set pattern "(?:ROUTED|NEW) $layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (\\S+) (\\S+) \\)"
    foreach {-> width xa ya xb yb} [regexp -all -inline $pattern $net_text] {
      if {$xb eq "*"} {
        set xb $xa
      }
      if {$yb eq "*"} {
        set yb $ya
      }
      set half [expr {$width / 2}]
      if {$xa == $xb} {
        lappend wires [list $net [expr {double($xa - $half) / $units}] [expr {double(min($ya, $yb)) / $units}] \
          [expr {double($xa + $half) / $units}] [expr {double(max($ya, $yb)) / $units}]]
      } else {
        lappend wires [list $net [expr {double(min($xa, $xb)) / $units}] [expr {double($ya - $half) / $units}] \
          [expr {double(max($xa, $xb)) / $units}] [expr {double($ya + $half) / $units}]]
      }
    }
  }
  list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}] $wires
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  set pad {}
  if {[lindex $argv 0] eq "-pad"} {
    set argv [lassign $argv -> pad]
  }
  if {[llength $argv] != 3} {
    error "usage: tclsh bump_sources.tcl ?-pad UM? BUMPS DEF OUTPUT"
  }
  lassign $argv bump_file def output
  set bumps [read_bumps $bump_file]
  if {$pad ne ""} {
    if {![string is double -strict $pad] || $pad < 0} {
      error "bumps: -pad takes a size in um, not $pad"
    }
    dict set bumps pad $pad
  }
  set layer [dict get $bumps landing]
  lassign [read_def_grid $def $layer] width height wires
  set sites [bump_sites $bumps $width $height]
  set points [dict create]
  foreach point [landing_points $bumps $sites $wires] {
    lassign $point net x y
    dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  set channel [open $output w]
  puts $channel "# Generated by flow/pcl_top/bump_sources.tcl from flow/pcl_top/bumps.txt and the top grid"
  if {$pad ne ""} {
    puts $channel "# Pad of $pad um from the command line, in place of the bump description's"
  }
  puts $channel "\[power\]"
  dict for {net list} $points {
    puts $channel "sources.$net = \[[join $list {, }]\]"
  }
  close $channel
  puts "bumps: [llength $sites] on a $width x $height um die, [llength [landing_points $bumps $sites $wires]] feed points in $output"
}
