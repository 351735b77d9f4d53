# ECO 2, step 2: the data nets that the drops meet, routed again in a
# scratch session
#
# The router moves neighbours and clock trunks of any net that it routes
# near, whatever their wire type. So this session reads the grid step's DEF
# and turns every net that no new shape meets, each clock net among them,
# into special wiring with its own shapes, which the router keeps as it is.
# Only the met nets lose their wires and are routed. Their wiring is then
# spliced into the grid step's DEF (splice.py); nothing else is taken from
# this session.

source [file join [file dirname [info script]] setup.tcl]
source [file join $eco2_dir grid_procs.tcl]

set out_dir $::env(ECO2_REROUTE_DIR)
file mkdir $out_dir
read_top_libraries
read_def $::env(ECO2_GRID_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set met [dict create]
set file [open $::env(ECO2_MET_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: met net $name is not in $::env(ECO2_GRID_DEF)"
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "reroute: met net $name is a clock net, which is never routed again"
  }
  dict set met $name $net
}
close $file
if {![dict size $met]} {
  error "reroute: no met nets in $::env(ECO2_MET_NETS)"
}

# Clock keep-outs
# As special wiring a clock net loses its non-default rule, whose spacing
# is twice the layer's. Each shape of such a net on M3 to M7 near the met
# nets therefore gets a routing obstruction grown by the difference, so
# that a routed net keeps the rule's spacing from it as in release 1.1.
set met_area [list 1e12 1e12 -1e12 -1e12]
dict for {name net} $met {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    set met_area [boxes_bbox [list [list - {*}$met_area] [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
  }
}
set keep_out_layers {M3 M4 M5 M6 M7}
set keep_outs {}
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] ne "CLOCK" || $rule eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {![bbox_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $met_area [dbu $keep_out_reach]]} {
    continue
  }
  set grow [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    if {$layer in $keep_out_layers} {
      dict set grow $layer [expr {max(0, [$layer_rule getSpacing] - [[$tech findLayer $layer] getSpacing])}]
    }
  }
  foreach shape [wire_boxes $net $keep_out_layers] {
    lassign $shape layer xl yl xh yh
    if {![dict exists $grow $layer] || ![bbox_near [list $xl $yl $xh $yh] $met_area [dbu $keep_out_reach]]} {
      continue
    }
    set extra [dict get $grow $layer]
    lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$xl - $extra}] [expr {$yl - $extra}] [expr {$xh + $extra}] [expr {$yh + $extra}]]
  }
}
puts "reroute: [llength $keep_outs] keep-outs at the non-default spacing of clock wires"

# Held nets: each wire shape becomes a special shape of the same layer and
# box, each via the same via at the same place.
set held 0
set held_boxes [dict create]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $met [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bbox [$wire getBBox]
  dict set held_boxes [$net getName] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
dict for {name net} $met {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "reroute: $held nets held as special wiring, [dict size $met] to route"

# Violations of the last detailed route, as {type nets}
proc routing_violations {report} {
  set found {}
  set file [open $report]
  set type ""
  foreach line [split [read $file] \n] {
    if {[regexp {violation type: (.*)} $line -> type]} {
      continue
    }
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set nets {}
      set obstruction 0
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        } elseif {[string match obstruction* $source]} {
          set obstruction 1
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> xl yl xh yh layer]} {
      lappend found [list $type $nets [list [dbu $xl] [dbu $yl] [dbu $xh] [dbu $yh]] $layer $obstruction]
    }
  }
  close $file
  return $found
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Rounds: where a held net takes part in a violation, the rules reach it
# further than the grid step's margin. It is routed again too, and the
# routes start from the last round's wires.
for {set round 1} {1} {incr round} {
  global_route -congestion_report_file $out_dir/congestion.rpt
  set violations -1
  for {set call 1} {$call <= $reroute_calls && $violations != 0} {incr call} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
      -output_drc $out_dir/drc.rpt -verbose 0
    # The keep-outs overlap the clock wires that they stand for, and some
    # held nets of release 1.1 lie inside them, so a violation with a
    # keep-out counts only if a routed net is in it. Every violation of a
    # routed net or of a supply net counts.
    set found {}
    foreach violation [routing_violations $out_dir/drc.rpt] {
      lassign $violation type nets box layer obstruction
      set routed_in 0
      set supply_in 0
      foreach name $nets {
        if {[dict exists $met $name]} {
          set routed_in 1
        } elseif {$name in {VDD VSS}} {
          set supply_in 1
        }
      }
      if {$routed_in || ($supply_in && !$obstruction)} {
        lappend found $violation
      }
    }
    set violations [llength $found]
    puts "reroute: round $round, call $call of the router leaves $violations violations"
  }
  if {!$violations} {
    break
  }
  # A held data net in a violation is freed. Where only routed nets, or a
  # routed net and a clock net, clash, the place is too crowded for them:
  # the held data nets with a shape on that layer near the clash are freed
  # too. A clock net is never freed.
  set freed {}
  foreach violation $found {
    lassign $violation type nets box layer obstruction
    set held_in 0
    foreach name $nets {
      if {$name in {VDD VSS} || [dict exists $met $name]} {
        continue
      }
      set net [$block findNet $name]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      set held_in 1
      if {$name ni $freed} {
        lappend freed $name
      }
    }
    if {$held_in} {
      continue
    }
    set area [list {*}$box]
    dict for {name held_box} $held_boxes {
      if {$name in $freed || [dict exists $met $name] || ![bbox_near $held_box $area [dbu $free_margin]]} {
        continue
      }
      set net [$block findNet $name]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set parts [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
          foreach part $parts {
            if {[[$part getTechLayer] getName] eq $layer
                && [bbox_near [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] $area [dbu $free_margin]]} {
              lappend freed $name
              break
            }
          }
          if {$name in $freed} {
            break
          }
        }
        if {$name in $freed} {
          break
        }
      }
    }
  }
  if {$round == $reroute_rounds} {
    error "reroute: $violations routing violations after round $round, see $out_dir/drc.rpt"
  }
  foreach name $freed {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set met $name $net
  }
  puts "reroute: round $round frees [llength $freed] held nets in violations: $freed"
}
# Without the keep-outs, which stand for the clock rule only, the routed
# layout must hold no violation at all.
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
detailed_route -check_only -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $out_dir/drc_check.rpt -verbose 0
set violations [llength [routing_violations $out_dir/drc_check.rpt]]
if {$violations} {
  error "reroute: $violations violations in the routed layout, see $out_dir/drc_check.rpt"
}

set file [open $out_dir/routed_nets.txt w]
puts $file [join [lsort [dict keys $met]] \n]
close $file
write_def $out_dir/reroute.def
puts "reroute: [dict size $met] nets routed in $round rounds, no violation"
