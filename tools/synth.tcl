# Synthesis of one level: gatesyn synth.tcl TOP RTL_DIR SDC OUT_DIR THREADS [BLACKBOX..]

lassign $argv top rtl_dir sdc out_dir threads
set blackboxes [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# Libraries
# The first file sets the units (ps, fF), so a standard-cell library comes
# first and the SRAM views, which are in ns and pF, come last.
set cell_libs {}
foreach vt {L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
# The top's port driver is an RVT buffer: its library is read for timing
# alone and its cells are barred below.
lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty {*}$cell_libs
read_liberty {*}[lmap ram {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  string cat $platform/lib/NLDM/$ram.lib
}]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells
# Every flop must have a scan twin for the swap after the floorplan
# (DFFHQN to SDFH), so the Q-output and asynchronous flops are barred.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Design
set rtl_files [lsort [glob -directory $rtl_dir *.v *.sv]]
set rtl_options [list -top $top -include $rtl_dir]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$rtl_files

set ::mode func
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
