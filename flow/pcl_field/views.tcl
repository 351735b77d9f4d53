source [file join [file dirname [info script]] setup.tcl]

# One corner a session. With several loaded, every view would get the slow
# clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_platform $corner
read_db $::env(FINAL_DIR)/$design_name.odb

# Constraints without the driving cell, which the model would count into
# every arc from an input
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {!$dropped} {
  error "views: no set_driving_cell in $::env(SDC_FILE)"
}
set sdc $views_dir/${design_name}_[string tolower $corner].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::mode func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

write_timing_model -library_name ${design_name}_[string tolower $corner] -cell_name $design_name \
  $views_dir/${design_name}_[string tolower $corner].lib

# Abstract
# The writer grows each layer's shapes into obstructions, and those on M6
# reach into the reserved bands, where the partition has no metal. Its M6
# obstructions are cut back to the band edges, so that the top can route
# its buses there.
if {$corner ne $slow_corner} {
  return
}
set abstract $views_dir/$design_name.lef
write_abstract_lef $abstract
set bands [lmap band [reserved_bands] { lmap y $band { um $y } }]
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstructions 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\y} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {!$in_obstructions || $layer ne $reserved_layer ||
      ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    lappend kept $line
    continue
  }
  set pieces [list [list $y0 $y1]]
  foreach band $bands {
    lassign $band low high
    set next {}
    foreach piece $pieces {
      lassign $piece bottom top
      if {$top <= $low || $bottom >= $high} {
        lappend next $piece
        continue
      }
      incr cut
      if {$bottom < $low} {
        lappend next [list $bottom $low]
      }
      if {$top > $high} {
        lappend next [list $high $top]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece bottom top
    lappend kept [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $bottom $x1 $top]
  }
}
set file [open $abstract w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: $cut M6 obstructions cut back to the [llength $bands] reserved bands"
