# Holds the placed top to its floorplan targets (PLACED_DEF)

source [file join [file dirname [info script]] .. flow pcl_top setup.tcl]

read_platform
read_lef $driver_lef
read_lef $field_lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set passed 0
set failed 0
set slvt_limit 0.35

proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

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

# Partitions
# Column k holds g_field[k] facing north and g_field[k+4] mirrored about the
# x axis above it, and the columns run west to east.
set fields [dict create]
foreach inst [insts_of_master $field_master] {
  if {![regexp {g_field\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  dict set fields $index $inst
}
set wrong {}
if {[dict size $fields] != 8} {
  lappend wrong "[dict size $fields] partitions"
}
set gaps {}
for {set column 0} {$column < 4 && [dict size $fields] == 8} {incr column} {
  set lower [dict get $fields $column]
  set upper [dict get $fields [expr {$column + 4}]]
  if {[$lower getOrient] ne "R0" || [$upper getOrient] ne "MX"} {
    lappend wrong "column $column oriented [$lower getOrient] and [$upper getOrient]"
  }
  if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
    lappend wrong "column $column not aligned"
  }
  if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
    lappend wrong "column $column upper row not above the lower"
  }
  if {$column > 0} {
    foreach row {0 4} {
      set west [dict get $fields [expr {$row + $column - 1}]]
      set east [dict get $fields [expr {$row + $column}]]
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend gaps [format %.3f $gap]
      if {$gap <= 0 || $gap > $channel_limit} {
        lappend wrong "channel of [format %.3f $gap] um before [$east getName]"
      }
    }
  }
}
verdict partitions [expr {![llength $wrong]}] \
  "[dict size $fields] partitions, channels $gaps um, at most $channel_limit [lrange $wrong 0 3]"

if {[dict size $fields] == 8} {
  set upper_box [[dict get $fields 4] getBBox]
  set lower_box [[dict get $fields 0] getBBox]
  set spine [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  verdict spine [expr {$spine > 0}] [format "%.2f um between the rows" $spine]
}

# Pins
# Key, ring, clocks, resets and test ports on the west edge, the result on
# the east edge, all on signal layers up to the top layer.
set wrong {}
set counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [expr {[string match result_* $name] ? "east" : "west"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      if {!$on_edge || [layer_level $layer] > [layer_level $max_layer]} {
        lappend wrong "$name on $layer"
      }
    }
  }
  dict incr counts $side
}
verdict pins [expr {![llength $wrong]}] \
  "[dict get $counts west] ports west, [dict get $counts east] east, [llength $wrong] off their edge or above $max_layer [lrange $wrong 0 4]"

# Threshold mix of the top's own cells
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
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict slvt [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.3f), at most %.2f" $slvt $cells $share $slvt_limit]

# Routing layers of the flow
verdict layers [expr {$max_layer eq "M7" && [layer_level $min_layer] >= 1}] \
  "signals on $min_layer to $max_layer, M8 and M9 for supply"

puts "top floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 2
}
