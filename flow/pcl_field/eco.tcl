source [file join [file dirname [info script]] setup.tcl]

load_stage 6_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Hand-off
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
