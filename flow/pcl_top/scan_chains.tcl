# Scan chains of the top
#
# The RTL wires the partitions' chains to the top's ports: partition p's clk
# chain is chain p, and the ring_clk chains run in ring order as chains 8
# and 9, four partitions each. The top's own flops get the remaining chains
# here, five on clk in slices from west to east and one on ring_clk.

# The block instance that a net drives
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Follow a chain that the RTL wires through the partitions, from its
# scan_in port to its scan_out port
proc trace_field_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set fields {}
  while {[set iterm [chain_load $net]] ne ""} {
    if {[llength $fields] > 8} {
      error "scan: chain $index passes more than eight partitions"
    }
    set inst [$iterm getInst]
    if {![regexp {scan_in\[(\d)\]} [[$iterm getMTerm] getName] -> bit]} {
      error "scan: chain $index enters [$inst getName] at [[$iterm getMTerm] getName]"
    }
    lappend fields "[$inst getName] $bit"
    set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
  }
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if {$ports ne [list "scan_out\[$index\]"] || ![llength $fields]} {
    error "scan: chain $index does not run from scan_in\[$index\] through the partitions to scan_out\[$index\]"
  }
  return $fields
}

# Whether a scan port is free for a chain of the top: the netlist must drive
# it from a tie cell, directly or through buffers.
proc chain_free {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc stitch_top_chains {field_chains clk_chains ring_chains report_file} {
  set domain [scan_flops_by_clock]
  foreach clock {clk ring_clk} {
    if {![dict exists $domain $clock]} {
      error "scan: no scan flop of the top is clocked by $clock"
    }
  }
  dict for {clock flops} $domain {
    if {$clock ni {clk ring_clk}} {
      error "scan: [llength $flops] flops are clocked by '$clock', which no chain takes"
    }
  }
  set report [open $report_file w]

  # Chains through the partitions
  foreach index $field_chains {
    set fields [trace_field_chain $index]
    set clocks [lsort -unique [lmap field $fields { lindex $field 1 }]]
    if {[llength $clocks] != 1} {
      error "scan: chain $index mixes the partitions' chains [join $clocks {, }]"
    }
    set clock [expr {$clocks == 0 ? "clk" : "ring_clk"}]
    puts $report "chain $index clock $clock partitions [join [lmap field $fields { lindex $field 0 }] { }]"
  }

  # The top's own clk flops, in equal slices from west to east
  foreach index [concat $clk_chains $ring_chains] {
    if {![chain_free $index]} {
      error "scan: scan_out\[$index\] is driven in the netlist, so chain $index is not free"
    }
  }
  set keyed {}
  foreach inst [dict get $domain clk] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set count [llength $keyed]
  set slices [llength $clk_chains]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set group [lrange $keyed [expr {$slice * $count / $slices}] [expr {($slice + 1) * $count / $slices - 1}]]
    stitch_chain [lindex $clk_chains $slice] clk [lmap entry $group { lindex $entry 2 }] $report
  }

  # The top's own ring_clk flops
  if {[llength $ring_chains] != 1} {
    error "scan: the top's ring_clk flops need exactly one chain"
  }
  stitch_chain [lindex $ring_chains 0] ring_clk [dict get $domain ring_clk] $report
  close $report
  remove_unloaded_ties
}
