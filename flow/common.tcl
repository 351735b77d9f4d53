# Shared procedures of the layout flow

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set design_name $::env(DESIGN_NAME)
set flow_dir [file normalize [file dirname [info script]]]

set_thread_count $::env(NUM_CORES)

# Libraries of the given corners (SS, TT, FF), LVT and SLVT, with the SRAM
# views last. The SRAMs have a typical view only, which serves every corner.
proc read_platform {{corners SS}} {
  global platform_dir
  read_platform_lefs
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach vt {L SL} {
      foreach group [list INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       AO_${vt}VT_${corner}_nldm_211120.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty {*}$scene $platform_dir/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach ram $::sram_masters {
      read_liberty {*}$scene [sram_view $ram [expr {$corner eq [lindex $corners 0] ? "" : $corner}]]
    }
  }
}

proc read_platform_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $::sram_masters {
    read_lef $platform_dir/lef/$ram.lef
  }
}

# The timer refuses a second library of the same name, so every corner after
# the first reads a copy of the SRAM view under a name of its own.
proc sram_view {ram suffix} {
  global platform_dir results_dir
  set path $platform_dir/lib/NLDM/$ram.lib
  if {$suffix eq ""} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub {library\s*\(\s*([^) ]+)\s*\)} $text "library(\\1_$suffix)" text]} {
    error "sram_view: no library name in $path"
  }
  file mkdir $results_dir/sram_views
  set copy $results_dir/sram_views/${ram}_$suffix.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_constraints {{mode func}} {
  global platform_dir
  set ::mode $mode
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
}

proc load_stage {stage {corners SS}} {
  read_platform $corners
  read_db $::results_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  write_verilog $::results_dir/$stage.v
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}
}

# Pipeline stage of every net reached from the given nets. A register or
# an SRAM on the way adds one stage, other cells none. Clock gates are not
# crossed, so clock nets stay out.
proc data_stages {nets {last 64}} {
  set stage [dict create]
  set current $nets
  for {set level 0} {$level <= $last && [llength $current]} {incr level} {
    set next {}
    for {set i 0} {$i < [llength $current]} {incr i} {
      set net [lindex $current $i]
      set name [$net getName]
      if {[dict exists $stage $name]} {
        continue
      }
      dict set stage $name $level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          continue
        }
        set registered [is_register $master]
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
          }
          if {$registered} {
            lappend next [$out getNet]
          } else {
            lappend current [$out getNet]
          }
        }
      }
    }
    set current $next
  }
  return $stage
}

# Nets that reach the given nets through logic alone, register outputs included
proc logic_fanin {nets} {
  set found [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc pin_nets {inst pattern} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# SRAMs in the order in which a key reaches their address pins
proc srams_by_key_stage {masters} {
  set stage [data_stages [port_nets field_data*]]
  set ranked {}
  foreach master $masters {
    foreach inst [insts_of_master $master] {
      set first 1000
      foreach net [pin_nets $inst addr_in*] {
        if {[dict exists $stage [$net getName]]} {
          set first [expr {min($first, [dict get $stage [$net getName]])}]
        }
      }
      lappend ranked [list $first [$inst getName] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] { lindex $entry 2 }
}

# Output ports that an SRAM's read data reaches through one register
proc ports_read_from {inst} {
  set stage [data_stages [pin_nets $inst rd_out*] 1]
  set ports {}
  foreach net [dict keys $stage] {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  lsort -dictionary -unique $ports
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      incr open
    }
  }
  if {$open} {
    error "supply check failed"
  }
}

# The nets of the buffer tree behind a port, and the most loads that one of
# them drives
proc buffer_tree {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets 0
  set widest 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  list $nets $widest
}

# Master and place of every cell, to find later what a repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Signal nets of every cell added, resized or moved since the states
proc nets_of_changed_cells {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Pins are placed before the power grid, so a signal pin can land on or
# beside a supply strap of its own layer. Each such pin moves along its edge
# to the nearest track that clears every strap and pin by two spacings.
proc clear_pins_of_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set clearance [expr {2 * [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          dict set pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set tracks [[$block findTrackGrid $layer] getGridX]
  set moved 0
  dict for {name box} $pins {
    lassign $box x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2}]
    set centre [expr {($x0 + $x1) / 2}]
    set others [dict remove $pins $name]
    set blocked [concat $straps [dict values $others]]
    if {![pin_blocked $centre $half $y0 $y1 $straps $clearance]} {
      continue
    }
    set best ""
    foreach x $tracks {
      if {$best ne "" && abs($x - $centre) >= abs($best - $centre)} {
        continue
      }
      if {![pin_blocked $x $half $y0 $y1 $blocked $clearance]} {
        set best $x
      }
    }
    if {$best eq ""} {
      error "clear_pins_of_straps: no free track for $name"
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [list [um $best] [um [expr {($y0 + $y1) / 2}]]] -pin_size [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    dict set pins $name [list [expr {$best - $half}] $y0 [expr {$best + $half}] $y1]
    incr moved
  }
  puts "pins: $moved pins moved off the $layer_name straps"
}

proc pin_blocked {x half y0 y1 boxes clearance} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x + $half + $clearance > $bx0 && $x - $half - $clearance < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

# Every endpoint timed, every input and output given a delay
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -line {^Warning.*$} $text line]} {
    error "constraint check: $line (see $report)"
  }
}
