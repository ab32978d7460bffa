source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/4_pins.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
# Metal5 runs only over the macros. A core strap would lie parallel to the
# rails and join none of them, and it cuts the rail via stacks under the other
# net's TopMetal1 straps (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# the macros carry VDD!, VDDARRAY! and VSS! as upright Metal4 bars, some only
# 39 um long, so Metal5 crosses every macro at a pitch well under that.
define_pdn_grid -name sram -macro -cells [list $history_master $accumulator_master] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width \
  -pitch $macro_metal5_pitch -offset $macro_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/5_pdn.odb
write_def $results_dir/5_pdn.def
