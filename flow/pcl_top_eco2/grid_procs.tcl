# Procedures of ECO 2: supply shapes, wire shapes and their conflicts

# Every supply shape of a net as text: a strap as its layer and box, a via
# as its name and place. The grid's comparison with release 1.1 reads these.
proc supply_shapes {net_name} {
  set shapes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "via [$via getName] [$box xCenter] [$box yCenter]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# Shapes of a supply net on the given layers, as {layer xl yl xh yh}, with
# each via taken apart into its metal and cut boxes
proc supply_boxes {net_name layers} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          set layer [[$part getTechLayer] getName]
          if {$layer in $layers} {
            lappend boxes [list $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Shapes of a net's routing on the given layers, as {layer xl yl xh yh},
# vias taken apart
proc wire_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [[$part getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                           [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Gap between two boxes {layer xl yl xh yh}, 0 where they touch or overlap
proc box_gap {a b} {
  lassign $a - axl ayl axh ayh
  lassign $b - bxl byl bxh byh
  set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
  set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
  expr {hypot($dx, $dy)}
}

# Whether any box of the first list comes closer than the layer's gap (a
# dict, in database units) to a box of the second on the same layer
proc boxes_meet {boxes others gaps} {
  foreach a $boxes {
    set layer [lindex $a 0]
    foreach b $others {
      if {[lindex $b 0] eq $layer && [box_gap $a $b] < [dict get $gaps $layer]} {
        return 1
      }
    }
  }
  return 0
}

# Bounding box of boxes, as {xl yl xh yh}
proc boxes_bbox {boxes} {
  set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
  foreach box $boxes {
    lassign $box - bxl byl bxh byh
    set xl [expr {min($xl, $bxl)}]
    set yl [expr {min($yl, $byl)}]
    set xh [expr {max($xh, $bxh)}]
    set yh [expr {max($yh, $byh)}]
  }
  list $xl $yl $xh $yh
}

proc bbox_near {a b margin} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl - $margin <= $bxh && $bxl - $margin <= $axh && $ayl - $margin <= $byh && $byl - $margin <= $ayh}
}

# Routed nets whose wire bounding box comes within margin of the area, as
# a dict of name to net: clock nets (use CLOCK) or the rest
proc routed_nets_near {area margin clock} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {([$net getSigType] eq "CLOCK") != $clock} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[bbox_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area $margin]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# Minimum spacing of each layer, in database units
proc layer_gaps {layers extra} {
  set gaps [dict create]
  set tech [ord::get_db_tech]
  foreach layer $layers {
    dict set gaps $layer [expr {[[$tech findLayer $layer] getSpacing] + $extra}]
  }
  return $gaps
}
