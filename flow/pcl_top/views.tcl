source [file join [file dirname [info script]] setup.tcl]

# One corner a session, with the partition's view of the same corner
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
dict set field_libs $corner $::env(VIEW_FIELD_LIB)
read_top_libraries $corner
read_db $::env(FINAL_DIR)/$design_name.odb

# Constraints without the driving cell, which the model would count into
# every arc from an input
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {!$dropped} {
  error "views: no set_driving_cell in $::env(SDC_FILE)"
}
set name ${design_name}_[string tolower $corner]
set sdc $views_dir/$name.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::mode func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

write_timing_model -library_name $name -cell_name $design_name $views_dir/$name.lib

# Abstract
if {$corner ne $slow_corner} {
  return
}

# The database's supply pins are slivers at the die edge, where the grid's
# straps end. The chip lands on the M8 and M9 straps, so these become the
# supply pins here, in memory only.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layers {M8 M9}
set straps [dict create]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} {
        continue
      }
      set layer [$box getTechLayer]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $bpin setPlacementStatus FIRM
}
foreach layer $pin_layers {
  if {![dict exists $straps $layer]} {
    error "views: no supply straps on $layer"
  }
}

set abstract $views_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Every layer is blocked whole. On M8 and M9 the blockage leaves the straps
# clear, so that the chip's vias land on the pins and not in a blockage.
# Each strap crosses the die, so what is left is a set of strips.
proc free_strips {boxes low high axis} {
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend spans [expr {$axis eq "x" ? [list $x0 $x1] : [list $y0 $y1]}]
  }
  set strips {}
  set reached $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $reached} {
      lappend strips [list $reached $start]
    }
    set reached [expr {max($reached, $end)}]
  }
  if {$reached < $high} {
    lappend strips [list $reached $high]
  }
  return $strips
}

if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views: the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]
set blockages [dict create]
dict for {layer boxes} $straps {
  set directions {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= 0 && $y1 >= $height} {
      lappend directions vertical
    } elseif {$x0 <= 0 && $x1 >= $width} {
      lappend directions horizontal
    } else {
      error "views: a $layer strap at ($x0 $y0 $x1 $y1) does not cross the die"
    }
  }
  if {[llength [lsort -unique $directions]] != 1} {
    error "views: the $layer straps run both ways"
  }
  set rects {}
  if {[lindex $directions 0] eq "vertical"} {
    foreach strip [free_strips $boxes 0 $width x] {
      lassign $strip low high
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $low] 0 [um $high] [um $height]]
    }
  } else {
    foreach strip [free_strips $boxes 0 $height y] {
      lassign $strip low high
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 [um $low] [um $width] [um $high]]
    }
  }
  dict set blockages $layer $rects
}

set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstructions 0
set layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && [dict exists $blockages $layer]} {
    lappend kept $line {*}[dict get $blockages $layer]
    lappend replaced $layer
    continue
  }
  if {$in_obstructions && [dict exists $blockages $layer] && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend kept $line
}
if {[lsort $replaced] ne [lsort $pin_layers]} {
  error "views: the abstract blocks [lsort $replaced] of $pin_layers"
}
set file [open $abstract w]
puts -nonewline $file [join $kept "\n"]
close $file
dict for {layer boxes} $straps {
  puts "views: $layer has [llength $boxes] supply straps and [llength [dict get $blockages $layer]] blocked strips"
}
