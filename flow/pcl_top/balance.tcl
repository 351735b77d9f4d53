# Clock arrival at the top's registers against the partitions' own registers

# The partition's clock insertion from its timing model: the least and the
# most latency of its registers behind a clock pin, at the given input slew
proc field_insertion {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file

  set templates [dict create]
  foreach {-> name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split $index ,]
  }

  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "balance: no pin $pin in $library"
  }
  set depth 0
  for {set end [string first \{ $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set block [string range $text $start $end]

  set found [dict create]
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $side]
    if {![regexp $pattern $block -> template values]} {
      error "balance: no ${side}_clock_tree_path on $pin in $library"
    }
    dict set found $side [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return $found
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Early and late arrival of a rising clock edge at a pin, at one corner
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\w+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "balance: no rising arrival at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# For every corner and clock: the top registers' mean arrival, and each
# partition's pin arrival plus the mean of its insertion. Returns the worst
# gap in ps and writes a table to the report.
proc clock_balance {report} {
  set file [open $report a]
  set worst 0.0
  foreach corner $::corners {
    set library [dict get $::field_libs $corner]
    foreach clock {clk ring_clk} {
      set top [mean_clock_arrival $clock $corner]
      puts $file [format "%s %s: top registers %.1f ps" $corner $clock $top]
      foreach inst [lsort -dictionary [lmap inst [insts_of_master $::field_master] { $inst getName }]] {
        set pin [get_pins $inst/$clock]
        lassign [rising_arrival $pin $corner] early late
        set arrival [expr {($early + $late) / 2.0}]
        set insertion [field_insertion $library $clock [get_property $pin slew_max_rise]]
        set inside [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
        set gap [expr {$arrival + $inside - $top}]
        if {abs($gap) > abs($worst)} {
          set worst $gap
        }
        puts $file [format "  %-24s pin %6.1f  insertion %5.1f to %5.1f  registers %6.1f  gap %+6.1f" \
          $inst $arrival [dict get $insertion min] [dict get $insertion max] [expr {$arrival + $inside}] $gap]
      }
    }
  }
  close $file
  return $worst
}
