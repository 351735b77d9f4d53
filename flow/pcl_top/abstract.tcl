# The partition's abstract as the top's layout reads it
#   tclsh abstract.tcl ABSTRACT OUTPUT
#
# The abstract writer gives each layer the partition's own shapes, grown by
# a spacing. The top's router then runs wires through the gaps between them
# on M1 to M6, and a grown shape that covers a pin shorts every wire that
# lands there (770 router violations along the partitions' edges in a
# first route). The
# router reaches a pin inside a blockage that covers the whole layer, so M1
# to M5 are blocked whole and M6 outside the reserved bands, which the top
# may use. The supply pins on M6 are left out of the blockage, so that the
# top's M7 vias land on them clear of it.

lassign $argv abstract output
set blocked {M1 M2 M3 M4 M5 M6}
set band_layer M6
set least_band 10.0

set file [open $abstract]
set lines [split [read $file] \n]
close $file
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [join $lines \n] -> width height]} {
  error "abstract: no size in $abstract"
}

# Supply pins
set holes [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set layer ""
    set supply 0
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set supply 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend holes $layer [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}

# Reserved bands: the gaps in the partition's M6 shapes taller than
# least_band
set spans {}
set in_obstructions 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstructions && $layer eq $band_layer && [regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]} {
    lappend spans [list $y0 $y1]
  }
}
set bands {}
set reached 0.0
foreach span [lsort -real -index 0 $spans] {
  lassign $span y0 y1
  if {$y0 - $reached > $least_band} {
    lappend bands [list $reached $y0]
  }
  set reached [expr {max($reached, $y1)}]
}
if {[llength $bands] != 3} {
  error "abstract: [llength $bands] reserved bands found on $band_layer, not 3"
}

proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $low $hx0 $high]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $low $x1 $high]
  }
  return $pieces
}

# Blockages
set blockages {}
foreach layer $blocked {
  set rects [list [list 0.0 0.0 $width $height]]
  if {$layer eq $band_layer} {
    set rects {}
    set low 0.0
    foreach band $bands {
      lappend rects [list 0.0 $low $width [lindex $band 0]]
      set low [lindex $band 1]
    }
    lappend rects [list 0.0 $low $width $height]
  }
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] {
      set next {}
      foreach rect $rects {
        lappend next {*}[subtract $rect $hole]
      }
      set rects $next
    }
  }
  lappend blockages "    LAYER $layer ;"
  foreach rect $rects {
    lappend blockages [format "      RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
  }
}

# The new blockages take the place of the routing layers' own. Those on
# other layers (implants) stay.
set kept {}
set in_obstructions 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    lappend kept $line {*}$blockages
    continue
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstructions && $layer in $blocked} {
    continue
  }
  lappend kept $line
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $kept \n]
close $file
puts "abstract: M1 to M6 blocked but in [llength $bands] bands\
  ([join [lmap band $bands { format %.2f-%.2f {*}$band }] {, }] um)"
