# The spine's west end, supply wiring shown, with the nets that the ECO
# routed again highlighted where a list of them is given

source [file join [file dirname [info script]] setup.tcl]

read_platform_lefs
read_lef $field_lef
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set file [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $file
}

# Highlighting needs the GUI, which runs offscreen.
# Supply wiring alone, up to M7, so that the drops show: M8 and M9 would
# cover them.
save_image -width 1600 -area {0 181 24 190} -display_option {Misc/Instances/Names false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Blockages false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
