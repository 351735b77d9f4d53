# Read-back of the hand-off views, and slack at the partition pins
#   CHECK_STEP=top, field or supply   in the layout tool, from make handoff-check
#   CHECK_STEP=ports                  in OpenSTA, from make handoff

set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set step $::env(CHECK_STEP)
set results {}
set srams {fakeram7_256x32 fakeram_256x64 fakeram_256x128}

proc fail {message} {
  error "check_views: $message"
}

proc result {line} {
  lappend ::results $line
  puts "check_views: $line"
}

proc write_results {} {
  set file [open $::env(CHECK_RESULT) w]
  puts $file [join $::results "\n"]
  close $file
}

proc view {level name} {
  set path [file join $::handoff_dir $level $name]
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing or empty view $path"
  }
  return $path
}

proc library_names {} {
  lmap library [get_libs -quiet *] { get_name $library }
}

# The kit's cells of the given corner, LVT and SLVT, and the RVT buffer
# that the top's constraints name as port driver. Returns the names of the
# libraries read.
proc read_cell_libraries {corner {extra {}}} {
  global platform_dir
  set before [library_names]
  foreach vt {L SL} {
    foreach group [list INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                     AO_${vt}VT_${corner}_nldm_211120.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  foreach path $extra {
    read_liberty $path
  }
  set read {}
  foreach name [library_names] {
    if {$name ni $before} {
      lappend read $name
    }
  }
  return $read
}

proc read_cell_lefs {{macros {}}} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach path $macros {
    read_lef $path
  }
}

# Masters that no Liberty cell times must be fill, decap or tap cells,
# without a signal pin, or the link has dropped timing.
proc check_unmodelled_masters {} {
  set seen [dict create]
  set unmodelled {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[llength [get_lib_cells -quiet */$name]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        fail "$name has a signal pin ([$mterm getName]) and no Liberty cell"
      }
    }
    lappend unmodelled $name
  }
  return [llength $unmodelled]
}

# Every driver with a load has parasitics. Unused outputs (a full adder's
# spare carry, SRAM read bits that nothing reads) have no wire, and so none.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unread annotation report: $text"
  }
  if {$partial} {
    fail "$partial drivers with parasitics in part"
  }
  set listed 0
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {$listed != $open} {
    fail "annotation report lists $listed of $open unannotated drivers"
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
  }
  return $open
}

# Periods of clk and ring_clk in the current mode, in ps
proc clock_periods {} {
  lmap clock {clk ring_clk} {
    set found [get_clocks -quiet $clock]
    if {![llength $found]} {
      fail "no clock $clock in mode [sta::cmd_mode_name]"
    }
    format %.1f [get_property $found period]
  }
}

# Each mode's file states its release's clock periods: read as the chip team
# reads it, in a shell without GRADE, and again with GRADE set to either
# grade, in modes and scenes of their own, which must give the same periods.
proc read_clock_periods {level libraries} {
  foreach mode {func shift} {
    set_mode $mode
    lassign [clock_periods] clk ring_clk
    result "clocks ${level}_$mode.sdc: clk $clk ps, ring_clk $ring_clk ps"
  }
  foreach grade {1060 1200} {
    set ::env(GRADE) $grade
    foreach mode {func shift} {
      read_sdc -mode ${mode}_grade$grade [view $level ${level}_$mode.sdc]
      define_scene ${mode}_grade$grade -mode ${mode}_grade$grade -liberty $libraries
      set_mode ${mode}_grade$grade
      lassign [clock_periods] clk ring_clk
      result "clocks ${level}_$mode.sdc with GRADE=$grade: clk $clk ps, ring_clk $ring_clk ps"
    }
    unset ::env(GRADE)
  }
  set_mode func
}

# Constraints of both modes, each timed in a scene of its own
proc time_modes {level libraries spef} {
  if {[info exists ::env(GRADE)]} {
    fail "GRADE is set to '$::env(GRADE)' in the read-back's environment, where the chip team has none"
  }
  foreach mode {func shift} {
    read_sdc -mode $mode [view $level ${level}_$mode.sdc]
    define_scene $mode -mode $mode -liberty $libraries
  }
  # Before the parasitics, which every scene then takes
  read_clock_periods $level $libraries
  read_spef $spef
  set unused [check_annotation]
  result "[file tail $spef]: every loaded driver annotated, $unused unused outputs without wire"
  set slacks {}
  foreach mode {func shift} {
    lappend slacks $mode [format "setup %.1f ps, hold %.1f ps" [worst_slack -max -scene $mode] [worst_slack -min -scene $mode]]
  }
  return $slacks
}

proc signal_pins_of_master {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $pins
}

proc pins_of_lib_cell {library cell} {
  set pins [dict create]
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  return $pins
}

proc compare_pins {what expected found} {
  set missing {}
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  dict for {name direction} $expected {
    if {[dict get $found $name] ne $direction} {
      fail "$what: $name is [dict get $found $name], not $direction"
    }
  }
}

# Layers on which a supply pin of the master has shapes
proc supply_layers {master name use} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "[$master getName] has no $use pin $name"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lsort -unique $layers
}

proc blocked_layers {master} {
  lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]
}

# Paths through the partition pins that are not clocks, into the
# partitions and out of them. A timing model ends the paths in at its
# input pins.
proc partition_pins {direction} {
  set pins {}
  foreach cell [get_cells g_field*] {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {[get_name $pin] ni {clk ring_clk}} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    fail "no $direction pins on the partition instances"
  }
  return $pins
}

proc worst_through {pins side {end 0}} {
  set points [expr {$end ? [list -to $pins] : [list -through $pins]}]
  set worst ""
  foreach path [find_timing_paths {*}$points -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    fail "no $side path [lindex $points 0] the partition pins"
  }
  return $worst
}

switch $step {
  top {
    # The top linked against the partition's abstract and Liberty, both modes
    set corner $::env(CHECK_CORNER)
    set suffix [string tolower $corner]
    read_cell_lefs [list [view pcl_field pcl_field.lef]]
    set libraries [read_cell_libraries $corner [list [view pcl_field pcl_field_$suffix.lib]]]
    read_verilog [view pcl_top pcl_top.v]
    link_design pcl_top
    set unmodelled [check_unmodelled_masters]
    set block [ord::get_db_block]
    result "top $corner: [llength [$block getInsts]] instances, $unmodelled fill, decap and tap masters without Liberty"

    # The partition's abstract: pins as in its Liberty view, supply pins on
    # M6 and the three reserved M6 bands free
    set field [[ord::get_db] findMaster pcl_field]
    compare_pins "pcl_field.lef against pcl_field_$suffix.lib" [signal_pins_of_master $field] \
      [pins_of_lib_cell pcl_field_$suffix pcl_field]
    foreach {name use} {VDD POWER VSS GROUND} {
      if {"M6" ni [supply_layers $field $name $use]} {
        fail "pcl_field.lef has no $name shapes on M6"
      }
    }
    set spans {}
    foreach box [$field getObstructions] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
    set least_band [expr {10 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set bands 0
    set reached 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low - $reached > $least_band} {
        incr bands
      }
      set reached [expr {max($reached, $high)}]
    }
    if {$bands != 3} {
      fail "pcl_field.lef leaves $bands M6 bands free, not 3"
    }
    result "top $corner: pcl_field.lef pins match pcl_field_$suffix.lib, VDD and VSS on M6, 3 M6 bands free"

    # The top's own abstract and Liberty against its netlist
    set ports [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
      }
    }
    read_lef [view pcl_top pcl_top.lef]
    set top [[ord::get_db] findMaster pcl_top]
    if {$top eq "NULL" || [$top getType] ne "BLOCK"} {
      fail "pcl_top.lef holds no block pcl_top"
    }
    compare_pins "pcl_top.lef against pcl_top.v" $ports [signal_pins_of_master $top]
    read_liberty [view pcl_top pcl_top_$suffix.lib]
    compare_pins "pcl_top_$suffix.lib against pcl_top.v" $ports [pins_of_lib_cell pcl_top_$suffix pcl_top]
    foreach {name use} {VDD POWER VSS GROUND} {
      set layers [supply_layers $top $name $use]
      if {"M8" ni $layers || "M9" ni $layers} {
        fail "pcl_top.lef has $name on $layers, not on M8 and M9"
      }
    }
    set blocked [blocked_layers $top]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $blocked} {
        fail "pcl_top.lef has no blockage on $layer"
      }
    }
    result "top $corner: pcl_top.lef and pcl_top_$suffix.lib match the [dict size $ports] ports of pcl_top.v,\
      VDD and VSS on M8 and M9, blockages on M1 to M9"

    foreach {mode slacks} [time_modes pcl_top $libraries [view pcl_top pcl_top.spef]] {
      result "top $corner $mode: $slacks"
    }
  }

  field {
    # The partition alone, with its own SRAM views, at the slow corner
    set rams [lmap ram $srams { file join $platform_dir lef $ram.lef }]
    read_cell_lefs $rams
    set libraries [read_cell_libraries SS [lmap ram $srams { file join $platform_dir lib NLDM $ram.lib }]]
    read_verilog [view pcl_field pcl_field.v]
    link_design pcl_field
    set unmodelled [check_unmodelled_masters]
    result "field SS: [llength [[ord::get_db_block] getInsts]] instances, $unmodelled fill, decap and tap masters without Liberty"
    foreach {mode slacks} [time_modes pcl_field $libraries [view pcl_field pcl_field.spef]] {
      result "field SS $mode: $slacks"
    }
  }

  supply {
    # A netlist with supply pins: every cell and partition on VDD and VSS
    set level $::env(CHECK_LEVEL)
    if {$level eq "pcl_field"} {
      read_cell_lefs [lmap ram $srams { file join $platform_dir lef $ram.lef }]
      read_cell_libraries SS [lmap ram $srams { file join $platform_dir lib NLDM $ram.lib }]
    } else {
      read_cell_lefs [list [view pcl_field pcl_field.lef]]
      read_cell_libraries SS [list [view pcl_field pcl_field_ss.lib]]
    }
    read_verilog [view $level ${level}_pg.v]
    link_design $level
    check_unmodelled_masters
    set block [ord::get_db_block]
    set open 0
    set pins 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$use eq "POWER" ? "VDD" : "VSS"}]} {
          incr open
        }
      }
    }
    if {$open || !$pins} {
      fail "${level}_pg.v: $open of $pins supply pins not on VDD or VSS"
    }
    result "$level supply: [llength [$block getInsts]] instances, all $pins supply pins on VDD or VSS"
  }

  ports {
    # Worst slack through the partition pins, either on the partition's
    # Liberty view or flat with every copy in full
    set corner $::env(CHECK_CORNER)
    if {$::env(CHECK_TIMING) eq "flat"} {
      source [file join [file dirname [info script]] flat_timing.tcl]
      check_annotation
      set model 0
    } else {
      read_cell_libraries $corner [list [view pcl_field pcl_field_[string tolower $corner].lib]]
      read_verilog [view pcl_top pcl_top.v]
      link_design pcl_top
      read_spef [view pcl_top pcl_top.spef]
      check_annotation
      read_sdc [view pcl_top pcl_top_func.sdc]
      set model 1
    }
    set inputs [partition_pins input]
    set outputs [partition_pins output]
    foreach side {max min} check {setup hold} {
      lassign [worst_through $inputs $side $model] into into_from into_to
      lassign [worst_through $outputs $side] out out_from out_to
      result [format "ports %s %s %s in %.1f out %.1f" $::env(CHECK_TIMING) $corner $check $into $out]
      result "path $::env(CHECK_TIMING) $corner $check in $into_from $into_to"
      result "path $::env(CHECK_TIMING) $corner $check out $out_from $out_to"
    }
  }

  default {
    fail "unknown step $step"
  }
}

write_results
