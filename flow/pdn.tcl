# supplies, the macro array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails on Metal1, supply pins on TopMetal1
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: Metal5 straps across the periphery band at the pin edge and the
# array band behind it, one grid per orientation
foreach {orient offset} [list R0 $macro_strap_offset_r0 MX $macro_strap_offset_mx] {
  define_pdn_grid -macro -name sram_$orient -orient $orient -cells {RM_IHPSG13_1P_.*} \
    -halo 1.0 -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen
