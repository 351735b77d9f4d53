source [file join [file dirname [info script]] setup.tcl]

read_platform_lefs
read_def $::env(FINAL_DIR)/$design_name.def

# Signal wiring, macros and the M6 bands, without the power grid
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(PICTURE)
