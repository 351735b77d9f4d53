source [file join [file dirname [info script]] setup.tcl]

read_platform_lefs
read_lef $field_lef
read_def $::env(FINAL_DIR)/$design_name.def

# Signal wiring over the partitions' outlines. The grid, whose M7 to M9
# straps would cover the rest, and the partitions' blockages are left out.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
