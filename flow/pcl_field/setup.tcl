# Field-lookup partition settings

set sram_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

# Floorplan
set utilization 0.50
set aspect_ratio 1.3
set site asap7sc7p5t
set macro_halo 0.5
set row_min_width 14.0
# A row piece must keep 14 um after it is cut to whole sites, so a channel
# gets 0.2 um more than two halos and the row.
set channel_min [expr {$row_min_width + 2 * $macro_halo + 0.2}]
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set min_layer M2
set max_layer M6
set pin_layer M5
set reserved_layer M6
set reserved_bands 3
set reserved_share [expr {1.0 / 3}]

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set macro_strap_pitch 2.7

# Placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}

# Floorplan check
set utilization_window {0.48 0.55}
set aspect_window {1.2 1.45}
set slvt_share 0.35
