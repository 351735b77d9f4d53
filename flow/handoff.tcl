# One level's netlists, parasitics and constraints of one mode, from its final database

set mode $::env(HANDOFF_MODE)
set level_dir $::env(HANDOFF_LEVEL_DIR)
source [file join [file dirname [info script]] $::env(DESIGN_NAME) setup.tcl]
file mkdir $level_dir

if {[info procs read_top_libraries] ne ""} {
  read_top_libraries $slow_corner
} else {
  read_platform $slow_corner
}
read_db $::env(FINAL_DIR)/$design_name.odb

# Netlists, with and without supply pins
if {$mode eq "func"} {
  write_verilog $level_dir/$design_name.v
  write_verilog -include_pwr_gnd $level_dir/${design_name}_pg.v
}

# Parasitics
# The kit's rules hold a single extraction corner, which serves SS, TT and
# FF. The couplings stay in the file. The session of the first mode writes
# it, and each session times with it.
set spef $level_dir/$design_name.spef
if {$mode eq "func"} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Constraints of the mode
set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The committed constraints refer every port delay to the register nearest
# the mean clock arrival, which a procedure of the sign-off command finds in
# the layout, and which propagates the clocks on the way. The chip team has
# no such procedure, so the file that defines it gives way to a plain
# set_propagated_clock, and each call to the register that it found here.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
if {![regsub -line {^\s*source\s+\S+/sdc\.tcl\s*$} $text "set_propagated_clock \[all_clocks\]" text]} {
  error "handoff: $::env(SDC_FILE) sources no clock arrival procedure"
}
set references {}
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff: no register found at the mean arrival of $clock"
  }
  set pin [get_full_name [lindex $words $at+1]]
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $pin]
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $text] < 0} {
    error "handoff: $::env(SDC_FILE) does not call at_mean_arrival $clock"
  }
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
  lappend references "$clock at $pin"
}
if {[string first at_mean_arrival $text] >= 0} {
  error "handoff: a call of at_mean_arrival is left in the $mode constraints"
}

# The committed constraints take the grade from the flow's GRADE variable in
# the environment. The hand-off states the grade that this build was laid
# out and timed at in its place, so that the file gives the release's clk
# period in any shell.
set periods {1060 943 1200 833}
if {![info exists ::grade] || ![dict exists $periods $::grade]} {
  error "handoff: $::env(SDC_FILE) set no known grade"
}
set lookup {\n# Grade\n(?:#[^\n]*\n)*set grade 1060\nif \{\[info exists ::env\(GRADE\)\] && \$::env\(GRADE\) ne ""\} \{\n  set grade \$::env\(GRADE\)\n\}\n}
set stated "\n# Grade\n# This release times clk at [dict get $periods $::grade] ps in mode func.\nset grade $::grade\n"
if {[regsub -all $lookup $text $stated text] != 1} {
  error "handoff: $::env(SDC_FILE) has no single grade lookup to state"
}
if {[string first GRADE $text] >= 0} {
  error "handoff: the $mode constraints still name GRADE"
}

set sdc $level_dir/${design_name}_$mode.sdc
set file [open $sdc w]
puts $file "# $design_name constraints in mode $mode, from $::env(SDC_FILE)"
puts $file "# Port delays are referred to the clock pin of the register nearest the"
puts $file "# mean clock arrival of the routed layout at $slow_corner:"
foreach reference $references {
  puts $file "#   $reference"
}
puts $file "set mode $mode"
puts -nonewline $file $text
close $file
puts "handoff: $sdc, [join $references {, }]"
