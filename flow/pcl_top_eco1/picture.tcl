source [file join [file dirname [info script]] .. pcl_top setup.tcl]

read_platform_lefs
read_lef $field_lef
read_def $::env(FINAL_DIR)/$design_name.def

# West half of the spine with the ECO's cells highlighted: the key parity
# trees, the flag line, the new ports' hold buffers and repair's cells.
# Highlighting needs the GUI, which runs offscreen.
foreach pattern {eco1_* key_parity_q* u_parity_check.* hold12* rebuffer12* remap12*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -width 1600 -area {0 147 460 191} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
