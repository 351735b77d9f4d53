# Endpoints that each timing exception of one level covers, against the allowed list
#   sta -exit exception_endpoints.tcl       one level and mode, from make exception-endpoints

set level $::env(EXCEPTION_LEVEL)
set mode $::env(EXCEPTION_MODE)
set netlist $::env(EXCEPTION_NETLIST)
set spef $::env(EXCEPTION_SPEF)
set sdc $::env(EXCEPTION_SDC)
set report $::env(EXCEPTION_REPORT)
set allowed_file [file join [file dirname [info script]] exception_endpoints.txt]
if {[info exists ::env(EXCEPTION_ALLOWED)]} {
  set allowed_file $::env(EXCEPTION_ALLOWED)
}
set platform_dir $::env(PLATFORM_DIR)

# The top reads the partition as its timing view, or flat with every copy in
# full when EXCEPTION_FLAT_FIELD_NETLIST and EXCEPTION_FLAT_FIELD_SPEF are
# given.
set flat [expr {$level eq "pcl_top" && [info exists ::env(EXCEPTION_FLAT_FIELD_NETLIST)]}]
set inputs [list $netlist $spef $sdc $allowed_file]
if {$flat} {
  lappend inputs $::env(EXCEPTION_FLAT_FIELD_NETLIST) $::env(EXCEPTION_FLAT_FIELD_SPEF)
} elseif {$level eq "pcl_top"} {
  lappend inputs $::env(FIELD_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

# Allowed endpoints of the level
set file [open $allowed_file]
set text [regsub -all -line {^\s*#.*$} [read $file] {}]
close $file
if {![string is list $text] || [llength $text] % 2 || ![dict exists $text $level]} {
  error "$allowed_file: no list of exceptions for $level"
}
if {[llength [dict get $text $level]] % 2} {
  error "$allowed_file: the entry of $level is not a list of exceptions and patterns"
}
set allowed {}
foreach {name patterns} [dict get $text $level] {
  if {[llength $patterns] == 0 || [llength $patterns] % 2} {
    error "$allowed_file: '$name' needs pairs of a kind and a pattern"
  }
  dict set allowed [lrange $name 0 end] $patterns
}

# Libraries of the slow corner
source [file join [file dirname [info script]] kit_libraries.tcl]
read_kit_libraries $platform_dir SS [file join [file dirname $report] liberty]
if {$level eq "pcl_top" && !$flat} {
  read_liberty $::env(FIELD_LIB)
}

# Netlist and parasitics
read_verilog $netlist
if {$flat} {
  read_verilog $::env(EXCEPTION_FLAT_FIELD_NETLIST)
}
link_design $level
# Fill, decap and tap cells have no timing view. Any other black box would
# hide the paths through it, so it stops the check.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
      && ![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $instance ref_name]]} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no timing view, such as [lindex $unlinked 0]"
}
read_spef $spef
if {$flat} {
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path "g_field\\\[$index\\\].u_field" $::env(EXCEPTION_FLAT_FIELD_SPEF)
  }
}

# Constraints of the mode
# Exceptions are recorded where the constraints set them and left out of
# the timing, so that each one's paths can be found on their own. read_sdc
# keeps the line that it is at in sta::include_line.
set exceptions {}
proc record_exception {command args} {
  lappend ::exceptions [dict create command $command words $args \
                          file [file tail [info script]] line $::sta::include_line]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
  rename ::$command {}
  interp alias {} ::$command {} record_exception $command
}

set ::mode $mode
set ::clock_tree_built 1
sta::set_recovery_removal_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength $exceptions]} {
  error "$sdc sets no timing exception in mode $mode"
}

# Each exception's name, the path delays that it covers and its -from,
# -through and -to as the path search takes them
proc object_names {key value} {
  if {[string match *through $key]} {
    sta::parse_inst_port_pin_net_arg $value instances pins nets
    set objects [concat $instances $pins $nets]
  } else {
    sta::parse_clk_inst_port_pin_arg $value clocks instances pins
    set objects [concat $clocks $instances $pins]
  }
  if {![llength $objects]} {
    error "no object matches $key [list $value]"
  }
  set names [lsort -unique [lmap object $objects { get_full_name $object }]]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : [list $names]}]
}

proc describe {exception} {
  set command [dict get $exception command]
  set words [dict get $exception words]
  set where "[dict get $exception file] line [dict get $exception line]"
  if {$command eq "set_clock_groups"} {
    error "$where: set_clock_groups is not counted by this check"
  }
  set name $command
  set delays [dict get {set_max_delay max set_min_delay min set_false_path {max min} set_multicycle_path max} $command]
  set search {}
  set values 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        set value [lindex $words [incr index]]
        append name " $word [object_names $word $value]"
        lappend search $word $value
      }
      {^-setup$} {
        set delays max
        append name " -setup"
      }
      {^-hold$} {
        set delays min
        append name " -hold"
      }
      {^-(ignore_clock_latency|start|end)$} {}
      {^-comment$} {
        incr index
      }
      {^-} {
        error "$where: $command $word is not counted by this check"
      }
      default {
        incr values
      }
    }
  }
  if {$values != ($command eq "set_false_path" ? 0 : 1)} {
    error "$where: can't read the arguments of $command $words"
  }
  if {![llength $search]} {
    error "$where: $command has no -from, -through or -to"
  }
  return [dict create name [lrange $name 0 end] delays $delays search $search where $where]
}

# Kind of an endpoint outside the allowed list
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  set port [regsub {\[\d+\]$} [get_name $pin] {}]
  if {[get_property [$instance liberty_cell] is_memory]} {
    return "SRAM $port pin"
  }
  if {[dict exists $::registers [get_full_name $instance]]} {
    if {[string match *stage1_q* [get_full_name $instance]]} {
      return "synchronizer first stage, $port pin"
    }
    return "register $port pin"
  }
  if {[string match ICG* $cell]} {
    return "clock gate $port pin"
  }
  return "$cell $port pin"
}

# Brackets in a pattern are literal, as in the names of bus bits.
proc name_matches {pattern name} {
  string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name
}

# Endpoints of every exception
set limit 1000000
set results {}
set failures {}
set named {}
set total 0
foreach exception $exceptions {
  set description [describe $exception]
  set name [dict get $description name]
  dict set named $name 1
  if {![dict exists $allowed $name]} {
    lappend failures "no allowed endpoints are listed for '$name' ([dict get $description where])"
    set patterns {}
  } else {
    set patterns [dict get $allowed $name]
  }

  set endpoints {}
  foreach delay [dict get $description delays] {
    set ends [find_timing_paths {*}[dict get $description search] -path_delay $delay \
                -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] >= $limit} {
      error "'$name' reaches $limit endpoints or more, which this check does not list"
    }
    foreach end $ends {
      dict set endpoints [get_full_name [$end pin]] [$end pin]
    }
  }

  set kinds {}
  dict for {pin_name pin} $endpoints {
    set kind ""
    foreach {label pattern} $patterns {
      if {[name_matches $pattern $pin_name]} {
        set kind $label
        break
      }
    }
    set verdict allowed
    if {$kind eq ""} {
      set kind [endpoint_kind $pin]
      set verdict "not allowed"
    }
    dict lappend kinds [list $kind $verdict] $pin_name
  }
  set outside 0
  dict for {key pins} $kinds {
    if {[lindex $key 1] ne "allowed"} {
      incr outside [llength $pins]
    }
  }
  if {[dict size $endpoints] == 0} {
    lappend failures "'$name' ([dict get $description where]) covers no endpoint"
  }
  if {$outside} {
    lappend failures "'$name' ([dict get $description where]) covers [expr {$outside == 1 ? "1 endpoint" : "$outside endpoints"}] that it is not written for"
  }
  incr total [dict size $endpoints]
  lappend results [dict merge $description [dict create patterns $patterns kinds $kinds \
                                              count [dict size $endpoints] outside $outside]]
}
foreach name [dict keys $allowed] {
  if {![dict exists $named $name]} {
    lappend failures "'$name' is listed as allowed but $sdc sets no such exception in mode $mode"
  }
}

# Table and endpoint list
set file [open $report w]
puts $file "Timing exceptions of $level in mode $mode at the slow corner"
puts $file "netlist      $netlist"
puts $file "parasitics   $spef"
if {$flat} {
  puts $file "partition    $::env(EXCEPTION_FLAT_FIELD_NETLIST) and $::env(EXCEPTION_FLAT_FIELD_SPEF), every copy flat"
} elseif {$level eq "pcl_top"} {
  puts $file "partition    $::env(FIELD_LIB)"
}
puts $file "constraints  $sdc"
puts $file "allowed      $allowed_file"
set list [open [file rootname $report].endpoints w]
set number 0
foreach result $results {
  incr number
  set delays [string map {max setup min hold} [dict get $result delays]]
  puts $file ""
  puts $file "$number. [dict get $result name]"
  puts $file "   [dict get $result where], [join $delays { and }] paths"
  # Allowed kinds in the order of the list, then the others
  set keys {}
  foreach {kind pattern} [dict get $result patterns] {
    if {[dict exists $result kinds [list $kind allowed]] && [list $kind allowed] ni $keys} {
      lappend keys [list $kind allowed]
    }
  }
  foreach key [lsort -dictionary -index 0 [dict keys [dict get $result kinds]]] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  foreach key $keys {
    lassign $key kind verdict
    set pins [dict get $result kinds $key]
    set row [format "%8d  %s" [llength $pins] $kind]
    if {$verdict ne "allowed"} {
      set row [format "%-50s NOT ALLOWED" $row]
    }
    puts $file $row
    foreach pin [lsort -dictionary $pins] {
      puts $list "$number\t$verdict\t$kind\t$pin"
    }
  }
  puts $file [format "%8d  in all, %d not allowed" [dict get $result count] [dict get $result outside]]
}
close $list

puts $file ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $file "exception endpoints: FAIL $level $mode: $failure"
    puts "exception endpoints: FAIL $level $mode: $failure"
  }
  close $file
  exit 1
}
set summary "exception endpoints: $level $mode pass, [llength $results] exceptions, $total endpoints, all allowed"
puts $file $summary
close $file
puts $summary
