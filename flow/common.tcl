# Shared procedures of the layout flow

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set design_name $::env(DESIGN_NAME)
set flow_dir [file normalize [file dirname [info script]]]

set_thread_count $::env(NUM_CORES)

# Libraries at the slow corner, LVT and SLVT, with the SRAM views last
proc read_platform {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $::sram_masters {
    read_lef $platform_dir/lef/$ram.lef
  }
  foreach vt {L SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                     SEQ_${vt}VT_SS_nldm_220123.lib] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach ram $::sram_masters {
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
}

proc read_constraints {{mode func}} {
  global platform_dir
  set ::mode $mode
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
}

proc load_stage {stage} {
  read_platform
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
