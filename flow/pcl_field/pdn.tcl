source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, a mesh of M5 and M6 over them. The M6 straps are the
# partition's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins $reserved_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Extra M5 straps across each SRAM's M4 supply bars, which run the full
# width of the macro.
define_pdn_grid -name sram -macro -cells "^([join $sram_masters |])\$" -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The grid also makes pins where rails and M5 straps reach the edge. The top
# joins the partition on M6 alone, so the pins keep only their M6 shapes.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $reserved_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

check_supplies

save_stage 3_pdn
