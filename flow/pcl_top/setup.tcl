# Classifier top settings

set sram_masters {}
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl
set top_dir [file join $flow_dir pcl_top]

# Partition views
set field_master pcl_field
set field_lef $::env(FIELD_LEF)
set field_lib $::env(FIELD_LIB)

# The port driver of the specification is an RVT buffer, which the
# libraries of the flow leave out. RVT cells are never used in the design.
set driver_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set driver_lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

proc read_top_libraries {} {
  read_platform
  read_lef $::driver_lef
  read_lef $::field_lef
  read_liberty $::driver_lib
  read_liberty $::field_lib
}

proc load_top_stage {stage} {
  read_top_libraries
  read_db $::results_dir/$stage.odb
  read_constraints
}

# Floorplan
set site asap7sc7p5t
set channel_limit 10.0
set spine_height 40.0
set edge_gap 2.16
set spine_margin_rows 1
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set min_layer M2
set max_layer M7
set pin_layers {M4 M6}

# Power grid
set bump_file [file join $top_dir bumps.txt]
set spine_m3_pitch 5.4
set spine_m6_pitch 10.0
set m7_pitch 10.8
set m8_pitch 5.2
set m9_straps 3
set m9_strap_pitch 5.6

# Placement
set place_density 0.40
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* *_ASAP7_75t_R}

# Static drop estimate at the slow corner's supply
set field_peak_mw 30.0
set supply_volts 0.63
