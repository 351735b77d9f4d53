# Scan insertion on the database: flop swap, clock gate test enables, stitching

# ASAP7 has scan twins only for the QN flops. SDFH stores the complement of
# the selected input, as DFFHQN does, so the function is unchanged.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  if {$net eq "NULL"} {
    error "scan: port scan_en has no net"
  }
  return $net
}

proc remove_unloaded_ties {} {
  foreach inst [insts_of_master TIE*] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}

# Synthesis drives a tied output port through a buffer. Once the port has
# a chain, the buffers and ties left without a load go.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF} $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "scan: [$inst getName] ($master_name) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }

  # Synthesis ties the test enable of the clock gates that it infers
  set gates 0
  foreach inst [insts_of_master ICG*] {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $enable
    incr gates
  }
  remove_unloaded_ties
  puts "scan: $swapped flops swapped, $gates clock gate test enables on scan_en"
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Order of a chain: stripes of rows, walked east and west in turn
proc scan_order {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int([um $y] / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set order [lmap entry $sorted { lindex $entry 3 }]

  # A chain must not end on the first stage of a synchronizer, which would
  # capture the shifted data asynchronously at the chain's end.
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *stage1_q* [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: every flop of the chain is a synchronizer's first stage"
  }
  set last [lindex $order $i]
  lappend order $last
  return [lreplace $order $i $i]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# One chain from scan_in[index] through the flops to scan_out[index]
proc stitch_chain {index clock flops file} {
  set block [ord::get_db_block]
  set order [scan_order $flops 10.0]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  puts $file "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    # Each SDFH inverts, so even positions hold the complement of the bit
    # that entered the chain.
    puts $file "  $position [expr {$position % 2 ? "same" : "inverted"}] [$inst getName]"
    incr position
  }

  # An odd chain gets an inverter at its end, so that every chain passes
  # scan_in to scan_out unchanged.
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_out_inv_$index"]
    lassign [[lindex $order end] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    # The net must not share the inverter's name, which a netlist can't hold.
    set previous [odb::dbNet_create $block "scan_out_end_$index"]
    [$inverter findITerm Y] connect $previous
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_drivers $tied
  puts $file "end $index [expr {[llength $order] % 2 ? "with inverter" : "direct"}]"
}

# Scan flops by the clock port that reaches them
proc scan_flops_by_clock {} {
  set domain {}
  foreach inst [insts_of_master SDF*] {
    dict lappend domain [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
  return $domain
}

proc scan_stitch {chains report} {
  set domain [scan_flops_by_clock]
  set file [open $report w]
  foreach {index clock} $chains {
    if {![dict exists $domain $clock]} {
      error "scan: no scan flop is clocked by $clock"
    }
    stitch_chain $index $clock [dict get $domain $clock] $file
  }
  close $file
  remove_unloaded_ties
}
