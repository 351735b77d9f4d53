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
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> xl yl xh yh layer]} {
      lappend found [list $type $nets [list [dbu $xl] [dbu $yl] [dbu $xh] [dbu $yh]] $layer]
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
    set found [routing_violations $out_dir/drc.rpt]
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
    lassign $violation type nets box layer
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
set file [open $out_dir/routed_nets.txt w]
puts $file [join [lsort [dict keys $met]] \n]
close $file
write_def $out_dir/reroute.def
puts "reroute: [dict size $met] nets routed in $round rounds, no violation"
