source [file join [file dirname [info script]] setup.tcl]

load_top_stage 6_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Fill
# Both flavours are offered, since a gap between SLVT cells needs an SLVT
# filler to keep the implant whole.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Hand-off
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
