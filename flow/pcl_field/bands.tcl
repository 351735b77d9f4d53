# Wires of the partition inside the reserved M6 bands

proc reserved_bands {} {
  set layer [[[ord::get_db] getTech] findLayer $::reserved_layer]
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  return $bands
}

# Reads the routed nets of a DEF and lists each piece of metal on the
# reserved layer that reaches into a band: wires, vias that land on it, and
# patches. Supply nets are in SPECIALNETS and not read.
proc band_intrusions {def bands} {
  set layer $::reserved_layer
  set half [dbu 0.016]
  set file [open $def]
  set in_nets 0
  set found {}
  set net ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {![regexp {(?:ROUTED|NEW) (\S+)(.*)$} $line -> current rest]} {
      continue
    }
    set ys {}
    set y ""
    foreach {- x y_token} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
      if {$y_token ne "*"} {
        set y $y_token
      }
      lappend ys $y
    }
    set pieces {}
    if {$current eq $layer && [llength $ys]} {
      lappend pieces [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
    if {[regexp {VIA(56|67)} $rest] && [llength $ys]} {
      lappend pieces [list [lindex $ys end] [lindex $ys end]]
    }
    foreach {low high} [join $pieces] {
      foreach band $bands {
        lassign $band band_low band_high
        if {$high + $half > $band_low && $low - $half < $band_high} {
          lappend found "$net [um $low]-[um $high]"
        }
      }
    }
  }
  close $file
  return $found
}
